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
