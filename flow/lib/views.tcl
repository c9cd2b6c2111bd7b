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
# L. A hard blockage that reaches the die's north-east corner is the notch.
proc notch_pieces {box notch} {
    lassign $box x0 y0 x1 y1
    lassign $notch nx ny
    set pieces {}
    if {$y0 < $ny} { lappend pieces [list $x0 $y0 $x1 [expr {min($y1, $ny)}]] }
    if {$y1 > $ny && $x0 < $nx} { lappend pieces [list $x0 [expr {max($y0, $ny)}] [expr {min($x1, $nx)}] $y1] }
    return $pieces
}

set block [ord::get_db_block]
set die [$block getDieArea]
set notch {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set notch [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    }
}
if {[llength $notch]} {
    set file [open $view_dir/$level.lef]
    set lines [split [read $file] \n]
    close $file
    set inside 0
    set cut 0
    set text {}
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} { set inside 1 }
        if {$inside && [regexp {^\s*END\s*$} $line]} { set inside 0 }
        if {$inside && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
            foreach piece [notch_pieces [list $x0 $y0 $x1 $y1] $notch] {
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
    puts "views: $cut obstructions cut back to the notch at $notch"
}
