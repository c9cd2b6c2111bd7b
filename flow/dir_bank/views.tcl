source [file dirname [info script]]/../lib/flow.tcl

set corner [kit_corners]
set view_dir $build_dir/views
file mkdir $view_dir

open_stage $::env(VIEW_FROM)
if {$::env(VIEW_FROM) ni {2_floorplan 3_place}} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $view_dir/dir_bank.lef
write_timing_model -library_name dir_bank_$corner -cell_name dir_bank $view_dir/dir_bank_$corner.lib
