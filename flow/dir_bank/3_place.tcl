source [file dirname [info script]]/../lib/flow.tcl
source [file dirname [info script]]/setup.tcl

open_stage 2_floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers

# first placement, for stitching
global_placement -density $place_density -skip_initial_place
stitch_scan_chains scan_in scan_out $scan_stripe_width $scan_max_length

# placement
global_placement -density $place_density -timing_driven -routability_driven

# repair
# scan_en reaches every flop, so its fanout bound builds the tree that shift needs
set_max_fanout $scan_enable_fanout [current_design]
buffer_ports -inputs
estimate_parasitics -placement
repair_design_free scan_en
repair_timing -setup -setup_margin $setup_margin
connect_supplies

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_stage 3_place
report_worst_paths 3_place 50
save_stage 3_place
