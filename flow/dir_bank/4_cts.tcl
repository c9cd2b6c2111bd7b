source [file dirname [info script]]/../lib/flow.tcl
source [file dirname [info script]]/setup.tcl

open_stage 3_place
set_routing_layers -signal $signal_layers -clock $clock_layers

# clock tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable
set_propagated_clock [all_clocks]

# port budgets follow the built tree, so the constraints are read again
set clock_tree_built 1
load_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
connect_supplies

# repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 4_cts
report_clock_skew > $build_dir/reports/4_cts.skew
report_worst_paths 4_cts 50
save_stage 4_cts
