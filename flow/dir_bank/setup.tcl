# floorplan
set die_width 77.976
set die_height 172.0
set core_margin_x 0.216
set core_margin_y 0.27
set array_halo_x 1.0
set array_halo_y 2.0
set column_width 17.0
set pin_layer M4
set pin_tracks 3
set pin_band_bottom 2.0
set pin_size {0.4 0.024}
set tap_distance 25
set signal_layers M2-M6
set clock_layers M5-M6

# placement
set place_density 0.62
set scan_chains 6
set scan_max_length 800
set scan_stripe_width 9.0
set scan_enable_fanout 24

# clock tree
# SLVT buffers keep the insertion near 195 ps at SS from the clock pin at the foot of the east edge,
# where LVT buffers of the same sizes gave 226 ps and RVT 330 ps under the same skew limit
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_max_skew 20
set array_tap_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set array_lead 35.0
set array_flops 24
set array_tap_gap 2.0
set setup_margin 0
set hold_margin 10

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

# a trial layout's own settings, for runs judged in a build folder of their own
if {[info exists ::env(LAYOUT_TRIAL)] && $::env(LAYOUT_TRIAL) ne ""} {
    source $::env(LAYOUT_TRIAL)
}
