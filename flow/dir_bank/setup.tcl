# floorplan
set die_width 69.66
set die_height 172.0
set core_margin_x 0.216
set core_margin_y 0.27
set array_halo_x 1.0
set array_halo_y 2.0
set column_width 17.0
set pin_layer M4
set tap_distance 25
set signal_layers M2-M6
set clock_layers M4-M6

# placement
set place_density 0.62
set scan_chains 6
set scan_max_length 800
set scan_stripe_width 9.0
set scan_enable_fanout 24

# clock tree
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set setup_margin 0
set hold_margin 5

# routing
set routing_adjustment 0.25

proc array_instances {kind} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
        if {[string match -nocase "*${kind}*" [$inst getName]]} { lappend found [$inst getName] }
    }
    return [lsort -dictionary $found]
}
