source [file dirname [info script]]/setup.tcl
open_stage 3_place

# clock tree
# The trunk leaves core_clk at the middle channel, and the partitions' clock ports are its far sinks.
# Clock wires go on M5 to M7, the only layers where BUFx12 stages can span a channel's length.
set_routing_layers -signal $signal_layers -clock $clock_layers
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
    -balance_levels
set_propagated_clock [all_clocks]
repair_clock_nets

# budgets against the built tree
# The port budgets count from the mean register arrival, so the constraints are read again once the tree
# exists and before any repair.
set ::clock_tree_built 1
load_sdc
estimate_parasitics -placement

# repair
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 4_cts
report_worst_paths 4_cts 50
save_stage 4_cts
