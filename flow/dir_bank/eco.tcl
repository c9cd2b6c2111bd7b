source [file dirname [info script]]/../lib/flow.tcl
source [file dirname [info script]]/setup.tcl

open_stage 5_route
set ::clock_tree_built 1
load_sdc
set_propagated_clock [all_clocks]

# parasitics of the routed layout
extract_parasitics
write_spef $build_dir/6_eco_before.spef
read_spef $build_dir/6_eco_before.spef

# repair round
# Only the cells that repair adds or resizes may move, so every placed cell is locked around the legalizer.
global_route -start_incremental
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental
connect_supplies

# reroute the touched nets
detailed_route -output_drc $build_dir/reports/6_eco.drc -droute_end_iter 20
check_placement -verbose
estimate_parasitics -global_routing

report_stage 6_eco
save_stage 6_eco
