source [file dirname [info script]]/../lib/flow.tcl

# floorplan
# each bank's column, row and the way its links take to the spine
set bank_master dir_bank
set bank_slots {
    u_bank0 {0 0 spine} u_bank1 {1 0 middle} u_bank2 {2 0 south} u_bank3 {3 0 south}
    u_bank4 {0 1 spine} u_bank5 {1 1 middle}
    u_bank6 {0 2 spine} u_bank7 {1 2 north}
}
set spine_width 12.0
set channel_width 12.0
set row_margin 2
set pin_spacing 0.384
set tap_distance 25
set tap_halo 1.0
set signal_layers M2-M7
set clock_layers M5-M7

# placement
set place_density 0.55
set link_region_reach 25.0
set link_logic_depth 3
set scan_stripe_width 12.0
set scan_max_length 800
set scan_clock_chains {hclk 1}
set scan_enable_fanout 24

# clock tree
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx12_ASAP7_75t_R}
set clock_max_skew 30
set clock_cluster_size 24
set clock_cluster_diameter 50
set clock_stage_length 130.0
set clock_stage_delay 28.0
set clock_pad_rounds 3
set output_clock_advance 50.0
set hold_margin 5

# routing
set routing_adjustment 0.3

proc partitions {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::bank_master} { lappend found [list [$inst getName] $inst] }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc routing_layers {} {
    set layers {}
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [string match M* [$layer getName]]} { lappend layers $layer }
    }
    return $layers
}

# the notch is the one hard placement blockage that the floorplan leaves
proc notch_box {} {
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    error "the floorplan has no notch blockage"
}
