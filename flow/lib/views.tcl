source [file dirname [info script]]/flow.tcl

set corner [kit_corners]
set stage $::env(VIEW_FROM)
set view_dir $build_dir/views
file mkdir $view_dir

open_stage $stage
if {$stage ni {2_floorplan 3_place}} {
    set ::clock_tree_built 1
    load_sdc
    set_propagated_clock [all_clocks]
}

# parasitics
set spef $build_dir/${stage}_$corner.spef
if {$stage in {2_floorplan 3_place 4_cts}} {
    estimate_parasitics -placement
} elseif {[file exists $spef]} {
    read_spef $spef
} else {
    extract_parasitics
    write_spef $spef
    read_spef $spef
}

# views
write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib
report_clock_arrivals $build_dir/reports/${stage}_$corner.clock

# notch
# The data array takes the top's north-east notch, so the abstract's obstructions are cut back to the
# L. A hard blockage that reaches the die's north-east corner is the notch. The notch pins end on its
# edges inside the obstruction of their layer, which is cut away over each of them so that the array's
# router reaches them from the notch. The cut reaches to either side of the pin by the spacing that the
# layer asks of a wide shape (0.072 um on M4 and M5), because the router takes the obstruction for wide
# metal, and a cut of the minimum spacing left a marker beside every pin.

set block [ord::get_db_block]
set die [$block getDieArea]
set notch {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set notch [list [$box xMin] [$box yMin]]
    }
}
if {[llength $notch]} {
    lassign $notch notch_x notch_y
    set holes {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set layer [$box getTechLayer]
                if {[$box xMax] == $notch_x && [$box yMin] >= $notch_y} {
                    set space [$layer getSpacing [$die dx] [$box dx]]
                    set hole [list [$box xMin] [expr {[$box yMin] - $space}] [$box xMax] [expr {[$box yMax] + $space}]]
                } elseif {[$box yMax] == $notch_y && [$box xMin] >= $notch_x} {
                    set space [$layer getSpacing [$die dx] [$box dy]]
                    set hole [list [expr {[$box xMin] - $space}] [$box yMin] [expr {[$box xMax] + $space}] [$box yMax]]
                } else {
                    continue
                }
                dict lappend holes [$layer getName] [lmap value $hole { ord::dbu_to_microns $value }]
            }
        }
    }
    set notch_hole [list [ord::dbu_to_microns $notch_x] [ord::dbu_to_microns $notch_y] \
        [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

    set file [open $view_dir/$level.lef]
    set lines [split [read $file] \n]
    close $file
    set inside 0
    set layer ""
    set cut 0
    set text {}
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} { set inside 1 }
        if {$inside && [regexp {^\s*END\s*$} $line]} { set inside 0 }
        if {$inside} { regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer }
        if {$inside && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
            set pieces [box_minus [list $x0 $y0 $x1 $y1] $notch_hole]
            if {[dict exists $holes $layer]} {
                foreach hole [dict get $holes $layer] {
                    set pieces [concat {*}[lmap piece $pieces { box_minus $piece $hole }]]
                }
            }
            foreach piece $pieces {
                lappend text "${indent}RECT [join [lmap value $piece { format %.4f $value }]] ;"
            }
            incr cut
            continue
        }
        lappend text $line
    }
    if {!$cut} { error "$view_dir/$level.lef: no obstruction to cut back to the notch" }
    set file [open $view_dir/$level.lef w]
    puts -nonewline $file [join $text \n]
    close $file
    set pin_holes [llength [concat {*}[dict values $holes]]]
    puts "views: $cut obstructions cut back to the notch at [lrange $notch_hole 0 1], $pin_holes cut over its pins"
}
