source [file dirname [info script]]/setup.tcl
open_stage 2_floorplan

# global placement
# Only the spine and the channels have rows, and the notch carries a hard blockage, so the top logic
# cannot land over a partition or in the notch.
global_placement -timing_driven -density $place_density

# repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 3_place
report_worst_paths 3_place 50
save_stage 3_place

# channel congestion
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -allow_congestion -congestion_report_file $build_dir/reports/3_place.congestion.rpt

# first column crossings
# Every net whose route guides cross the middle of the west partition column on a horizontal layer is
# counted, by channel, against the usable tracks there.
set block [ord::get_db_block]
set first_column [lindex [partitions] 0]
set box [$first_column getBBox]
set cut [expr {([$box xMin] + [$box xMax]) / 2}]
set crossings {}
foreach net [$block getNets] {
    set channels {}
    foreach guide [$net getGuides] {
        set area [$guide getBox]
        if {[$area xMin] > $cut || [$area xMax] < $cut} continue
        if {[[$guide getLayer] getDirection] ne "HORIZONTAL"} continue
        dict set channels [expr {round([microns [$area yMin]] / 10) * 10}] 1
    }
    foreach channel [dict keys $channels] { dict incr crossings $channel }
}
set file [open $build_dir/reports/3_place.crossings w]
foreach channel [lsort -integer [dict keys $crossings]] {
    puts $file "y $channel um: [dict get $crossings $channel] nets"
}
close $file
