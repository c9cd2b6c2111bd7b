source [file dirname [info script]]/../../flow/boyle_dir/setup.tcl
source [file dirname [info script]]/../../flow/boyle_dir/wire_plan.tcl
set ::eco_prefix eco2_
source [file dirname [info script]]/../edit.tcl

load_kit
read_db $::env(ECO_START)
set ::clock_tree_built 1
load_sdc
load_rc
kit_dont_use
set_propagated_clock [all_clocks]
plan_edges

set block [ord::get_db_block]
set released {}
set masters {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] [$inst getLocation]
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# hold of ECO 1 on its own extraction, to compare after the change
foreach corner [kit_corners] {
    read_spef -corner $corner [file rootname $::env(ECO_START)]_$corner.spef
}
set hold_limit 40
set released_hold [hold_slacks $hold_limit]
remove_fillers

global_route -start_incremental

# new cones from the resynthesized netlist
source $::env(ECO_CONES)
lassign [create_cones $eco_cells $eco_registers $eco_changed $eco_reused $eco_inverter] added registers
set removed [move_register_inputs $eco_changed $added]
puts "eco: [llength $added] gates and [llength $registers] registers added, [llength $removed] gates removed"

# new cells near their pins, every released cell locked
place_near_pins [concat $added $registers]
set held [lock_released $released]
detailed_placement
unlock $held

# clock and scan
join_clock_leaves $registers hclk 4
stitch_into_chain $registers hclk

# route what changed
destroy_wires [touched_nets [concat $added $registers] $eco_changed]
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/reports/7_eco_route.drc
connect_supplies

# repair of the new and changed paths on the extracted layout
extract_parasitics
write_spef $build_dir/7_eco_before.spef
foreach corner [kit_corners] {
    read_spef -corner $corner $build_dir/7_eco_before.spef
}
# released endpoints that lost hold to the change
hold_cells 1
set mended [mend_hold_losses $released_hold $released 25 0.3 100 HB1xp67_ASAP7_75t_R]
hold_cells 0
set free [concat $added $registers [changed_registers $eco_changed] $mended]
set held_nets [hold_all_but $free]
global_route -start_incremental
set held [lock_released $released]
# The case analysis is lifted for design repair, so that nets which only shift mode exercises are
# repaired too, and put back by hand, since reading the constraints again would time the ports wrongly.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
# the new paths keep the margin of ECO 1's
repair_timing -setup -skip_pin_swap -setup_margin 70
hold_cells 1
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_limits]
hold_cells 0
detailed_placement
unlock $held
release_nets $held_nets
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/reports/7_eco_repair.drc

connect_supplies
check_placement -verbose
report_changes $released $masters $build_dir/reports/7_eco.changes
report_stage 7_eco
save_stage 7_eco
