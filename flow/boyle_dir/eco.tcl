source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/wire_plan.tcl
open_stage 5_route

# The port budgets count from the built tree only when the constraints are read after it.
set ::clock_tree_built 1
load_sdc
set_propagated_clock [all_clocks]
plan_edges

# parasitics of the routed layout
# The kit has one set of extraction rules, so both corners read the same parasitics.
extract_parasitics
write_spef $build_dir/6_eco_before.spef
foreach corner [kit_corners] {
    read_spef -corner $corner $build_dir/6_eco_before.spef
}

# repair round
# Only cells that the repair adds or resizes may move, so the rest is locked around the legalizer.
global_route -start_incremental
set fixed {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
    }
}
# Design repair on the extracted wires mends the few slews that routing left over the limit, with the
# test trees freed as in the routing stage. The case analysis is put back by hand, since reading the
# constraints again would time the ports wrongly until the parasitics were read again.
hold_test_trees 0
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
hold_test_trees 1

# planned links over the plan's slew
# Every other net is held while the limit is lowered, so that repair mends the links alone. It may
# size the plan's repeaters up or add LVT buffers of their size and more, since the smallest buffers
# that it would pick cost a link 100 ps each. Sign-off's extraction read a repeater input up to 53 ps
# slower than the flow's (trial h, median 0), so the links aim at a fifth under the plan's slew.
set plan_slew_margin 20
set link_repair_cells {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set held {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [planned_link $net]} continue
    $net setDoNotTouch 1
    lappend held $net
}
set repeaters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match repeater_u_bank* [$inst getName]]} {
        $inst setDoNotTouch 0
        lappend repeaters $inst
    }
}
set_max_transition $plan_slew [current_design]
set_dont_use [get_lib_cells {*/BUF* */INV*}]
unset_dont_use [get_lib_cells [lmap cell $link_repair_cells { string cat */ $cell }]]
repair_design -slew_margin $plan_slew_margin
unset_dont_use [get_lib_cells {*/BUF* */INV*}]
kit_dont_use
foreach net $held {
    $net setDoNotTouch 0
}
foreach inst $repeaters {
    $inst setDoNotTouch 1
}
repair_timing -setup -skip_pin_swap

# a grade's own port repairs, from its settings
if {[llength [info procs repair_ports]]} {
    repair_ports
}
hold_cells 1
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_limits]
hold_cells 0
detailed_placement
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental

# reroute the touched nets
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/reports/6_eco.drc
connect_supplies
check_placement -verbose
estimate_parasitics -global_routing

report_stage 6_eco
save_stage 6_eco
