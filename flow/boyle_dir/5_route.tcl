source [file dirname [info script]]/setup.tcl
open_stage 4_cts

# The port budgets count from the built tree only when the constraints are read after it.
set ::clock_tree_built 1
load_sdc
set_propagated_clock [all_clocks]
plan_edges

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -verbose -congestion_report_file $build_dir/reports/5_route.congestion.rpt
report_channels 5_route
estimate_parasitics -global_routing

# repair on routed estimates
# Hold goes first, because its buffers can stand far out on a long wire (one stage took 340 ps), and
# the setup round that follows rebuffers such wires.
# Slew is repaired on the routed estimates with a margin, since wires that the router detours
# through the spine outgrow the placement estimates. Repair on the extracted layout instead buffered
# 4,600 nets and cost 150 ps. The test trees take part with their case analysis lifted.
global_route -start_incremental
hold_test_trees 0
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin
load_sdc
set_propagated_clock [all_clocks]
hold_test_trees 1
hold_cells 1
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_limits]
hold_cells 0
repair_timing -setup -skip_pin_swap
detailed_placement
global_route -end_incremental

# detailed route
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/reports/5_route.drc
connect_supplies
check_placement -verbose
estimate_parasitics -global_routing

report_stage 5_route
save_stage 5_route
