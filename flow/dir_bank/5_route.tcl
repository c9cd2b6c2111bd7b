source [file dirname [info script]]/../lib/flow.tcl
source [file dirname [info script]]/setup.tcl

open_stage 4_cts
set ::clock_tree_built 1
load_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $build_dir/reports/5_route.congestion
estimate_parasitics -global_routing

# repair on routed estimates
global_route -start_incremental
repair_design_free scan_en
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
connect_supplies

# detailed route
detailed_route -output_drc $build_dir/reports/5_route.drc -droute_end_iter 20
check_placement -verbose
estimate_parasitics -global_routing

report_stage 5_route
save_stage 5_route
