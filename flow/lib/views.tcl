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
