proc report_stage {stage} {
    set base $::build_dir/reports/$stage
    set block [ord::get_db_block]

    with_output_to_variable setup {check_setup -verbose}
    set file [open $base.checks w]
    puts $file $setup
    close $file
    report_checks -unconstrained -path_delay max -format end > $base.unconstrained

    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $base.setup
    report_checks -path_delay min -group_path_count 5 -digits 1 > $base.hold
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $base.drv
    report_design_area > $base.area

    set cell_area 0.0
    set cells 0
    set slvt 0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
            if {[string match *_SL [$master getName]]} { incr slvt }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set utilization [expr {100.0 * $cell_area / max([row_area], 1e-9)}]

    set file [open $base.metrics w]
    puts $file "stage $stage"
    puts $file "wns_ps [format %.1f [worst_slack -max]]"
    puts $file "tns_ps [format %.1f [total_negative_slack -max]]"
    puts $file "hold_ps [format %.1f [worst_slack -min]]"
    puts $file "cells $cells"
    puts $file "slvt_pct [format %.1f [expr {$cells ? 100.0 * $slvt / $cells : 0}]]"
    puts $file "cell_area_um2 [format %.1f $cell_area]"
    puts $file "macro_area_um2 [format %.1f $macro_area]"
    puts $file "core_area_um2 [format %.1f $core_area]"
    puts $file "row_area_um2 [format %.1f [row_area]]"
    puts $file "utilization_pct [format %.1f $utilization]"
    close $file
}

proc report_worst_paths {stage count} {
    report_checks -path_delay max -group_path_count $count -format end > $::build_dir/reports/$stage.endpoints
}

# placeable area, as the rows less what hard blockages cover of them
proc row_area {} {
    set block [ord::get_db_block]
    set blockages [lmap blockage [$block getBlockages] { expr {[$blockage isSoft] ? [continue] : [$blockage getBBox]} }]
    set area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set free [expr {double([$box dx]) * [$box dy]}]
        foreach blocked $blockages {
            set dx [expr {min([$box xMax], [$blocked xMax]) - max([$box xMin], [$blocked xMin])}]
            set dy [expr {min([$box yMax], [$blocked yMax]) - max([$box yMin], [$blocked yMin])}]
            if {$dx > 0 && $dy > 0} { set free [expr {$free - double($dx) * $dy}] }
        }
        set area [expr {$area + $free}]
    }
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {$area / $micron / $micron}]
}
