proc open_netlist {netlist top} {
    load_kit
    read_verilog $netlist
    link_design $top
    load_sdc
    load_rc
    kit_dont_use
}

proc open_stage {stage} {
    load_kit
    read_db $::build_dir/$stage.odb
    load_sdc
    load_rc
    kit_dont_use
}

proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
    write_verilog -remove_cells [concat [tap_master] [fill_masters]] $::build_dir/$stage.v
}

# A port held by case analysis (scan_en) leaves its net out of design repair, so its slew and fanout
# would go unrepaired for shift mode. It is freed for the repair and the constraints are read again.
proc repair_design_free {ports} {
    unset_case_analysis [get_ports $ports]
    repair_design
    load_sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}
