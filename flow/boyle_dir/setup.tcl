source [file dirname [info script]]/../lib/flow.tcl

# floorplan
# each bank's column, row and the way its links take to the spine
set bank_master dir_bank
set bank_slots {
    u_bank0 {0 0 spine} u_bank1 {1 0 middle} u_bank2 {2 0 south} u_bank3 {3 0 south}
    u_bank4 {0 1 spine} u_bank5 {1 1 north}
    u_bank6 {0 2 spine} u_bank7 {1 2 north}
}
# The spine holds the ports and the top logic. At 12 um none of the placements tried routed on M2 to
# M7, so it stays at 24 um and the vertical channels between partitions give up 4 um each to keep the
# outline within its area.
set spine_width 24.0
set channel_width 12.0
set column_channel_width 8.0
set row_margin 2
set pin_spacing 0.384
set tap_distance 25
set tap_halo 1.0
set signal_layers M2-M7
set clock_layers M5-M7

# placement
set place_density 0.45

# wire plan of the bank links, by bank: layers, repeater and its spacing in um at SS
# The far bank of each channel and bank 1 keep to M4 to M7, with the spacing that their packed wires
# allow. The near banks and the banks against the spine may use every layer, so that each channel
# keeps M2 for them, and their spacing allows for M2 and M3.
set wire_plan {
    u_bank0 {M2-M7 BUFx4f_ASAP7_75t_L 125} u_bank1 {M4-M7 BUFx4f_ASAP7_75t_L 150}
    u_bank2 {M2-M7 BUFx4f_ASAP7_75t_L 125} u_bank3 {M4-M7 BUFx4f_ASAP7_75t_L 150}
    u_bank4 {M2-M7 BUFx4f_ASAP7_75t_L 125} u_bank5 {M2-M7 BUFx4f_ASAP7_75t_L 125}
    u_bank6 {M2-M7 BUFx4f_ASAP7_75t_L 125} u_bank7 {M4-M7 BUFx4f_ASAP7_75t_L 150}
}
# longest wire left to a link's own driver
set driver_reach 35
# slew that the repair round holds the planned links to (Top floorplan, Wire plan)
set plan_slew 150

set scan_stripe_width 12.0
set scan_max_length 800
set scan_clock_chains {hclk 1}
set scan_enable_fanout 24

# clock tree
# SLVT stages every 80 um carry the trunk at about 0.4 ps/um at SS, where RVT BUFx12 stages every
# 130 um took 0.7 ps/um
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_max_skew 30
set clock_cluster_size 24
set clock_cluster_diameter 50
set gate_band_height 60.0
set gate_split_length 60.0
set gate_split_min 12
set clock_stage_length 80.0
set clock_stage_delay 15.0
set clock_pad_rounds 3
set output_clock_advance 25.0
set head_gate_copies 0
# The margin is release 1.2's sign-off hold at FF (10.5 ps) plus the gap within which sign-off's
# extraction reads nine in ten of its 50 worst endpoints below the flow on release 1.3 (1.8 ps),
# rounded up (Top floorplan, Hold margin).
set hold_margin 13

# Hold repair may use the kit's delay cells, which the platform bars everywhere else, since one of
# them holds a path as long as several buffers.
proc hold_cells {free} {
    if {$free} {
        unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    } else {
        kit_dont_use
    }
}
set slew_margin 10

# routing
# The partition keeps a quarter of each layer for pin access. The top's rows are about a tenth full, so
# a fifth is held back, which leaves the spine's through wires the tracks that they need.
set routing_adjustment 0.2

# a trial layout's own settings, for runs judged in a build folder of their own
if {[info exists ::env(LAYOUT_TRIAL)] && $::env(LAYOUT_TRIAL) ne ""} {
    source $::env(LAYOUT_TRIAL)
}

proc partitions {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::bank_master} { lappend found [list [$inst getName] $inst] }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

# Timing repair sees no slew on the scan_en and test_mode trees under the case analysis and may take
# their buffers back out, so the buffers and inverters from both ports and their nets are dont_touch
# except while design repair works on them.
proc hold_test_trees {held} {
    set block [ord::get_db_block]
    set queue [lmap port {scan_en test_mode} { [$block findBTerm $port] getNet }]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        $net setDoNotTouch $held
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
            $inst setDoNotTouch $held
            lappend queue [[$inst findITerm Y] getNet]
        }
    }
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

# Lowest bottom and highest top of each partition row. Banks of one row differ by a few nanometres,
# since each is lowered onto the M4 tracks by its own orientation.
proc row_edges {edge} {
    set found {}
    foreach bank [partitions] {
        set row [lindex [dict get $::bank_slots [$bank getName]] 1]
        set box [$bank getBBox]
        set value [expr {$edge eq "bottom" ? [$box yMin] : [$box yMax]}]
        if {![dict exists $found $row]} {
            dict set found $row $value
        } elseif {$edge eq "bottom"} {
            dict set found $row [expr {min([dict get $found $row], $value)}]
        } else {
            dict set found $row [expr {max([dict get $found $row], $value)}]
        }
    }
    return [lmap row [lsort -integer [dict keys $found]] { dict get $found $row }]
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

# The die is cut into the spine, the three horizontal channels, the vertical channels and the
# partitions, and each gcell that the router reports over capacity is counted in the part that holds
# its centre. Nets that cross the middle of the west column are counted by channel against the
# horizontal tracks there.
# A net is a link if it reaches a partition pin through repeaters alone, a port net if it reaches a
# port so, and otherwise the top logic's own.
proc net_class {net} {
    set class logic
    set seen [list [$net getId]]
    set queue [list $net]
    while {[llength $queue] && $class ne "link"} {
        set queue [lassign $queue current]
        if {[llength [$current getBTerms]]} { set class port }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master eq $::bank_master} {
                set class link
                break
            }
            if {![regexp {^(BUF|INV|CKINV|HB)} $master]} continue
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next eq "NULL" || [$other getSigType] in {POWER GROUND} || [$next getId] in $seen} continue
                lappend seen [$next getId]
                lappend queue $next
            }
        }
    }
    return $class
}

proc report_channels {stage} {
    set block [ord::get_db_block]
    set banks [partitions]
    set spine_x [[[lindex $banks 0] getBBox] xMin]
    set bottoms [row_edges bottom]
    set tops [row_edges top]
    set channels [list south 0 [lindex $bottoms 0] middle [lindex $tops 0] [lindex $bottoms 1] \
        north [lindex $tops 1] [lindex $bottoms 2]]

    set parts {spine south middle north vertical partitions}
    foreach part $parts {
        dict set over $part 0
        dict set excess $part 0
        dict set worst $part 0.0
    }
    set file [open $::build_dir/reports/$stage.congestion.rpt]
    while {[gets $file line] >= 0} {
        if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} continue
        if {![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} continue
        if {$usage <= $capacity} continue
        set x [ord::microns_to_dbu [expr {($x0 + $x1) / 2}]]
        set y [ord::microns_to_dbu [expr {($y0 + $y1) / 2}]]
        set part vertical
        if {$x < $spine_x} {
            set part spine
        } else {
            foreach {name low high} $channels {
                if {$y >= $low && $y < $high} { set part $name }
            }
            foreach bank $banks {
                set box [$bank getBBox]
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    set part partitions
                }
            }
        }
        dict incr over $part
        dict incr excess $part [expr {$usage - $capacity}]
        dict set worst $part [expr {max([dict get $worst $part], 100.0 * $usage / max($capacity, 1))}]
    }
    close $file

    # crossings of the west column and the horizontal tracks beside them
    set box [[lindex $banks 0] getBBox]
    set cut [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach {name low high} $channels {
        dict set crossings $name 0
        set tracks 0
        foreach grid [$block getTrackGrids] {
            set layer [$grid getTechLayer]
            if {[$layer getDirection] ne "HORIZONTAL" || [$layer getName] ni {M2 M4 M6}} continue
            foreach y [$grid getGridY] {
                if {$y > $low && $y < $high} { incr tracks }
            }
        }
        dict set track_count $name $tracks
    }
    foreach net [$block getNets] {
        set found {}
        foreach guide [$net getGuides] {
            set area [$guide getBox]
            if {[$area xMin] > $cut || [$area xMax] < $cut} continue
            if {[[$guide getLayer] getDirection] ne "HORIZONTAL"} continue
            set y [expr {([$area yMin] + [$area yMax]) / 2}]
            foreach {name low high} $channels {
                if {$y >= $low && $y < $high} { dict set found $name 1 }
            }
        }
        foreach name [dict keys $found] { dict incr crossings $name }
    }

    # exits of the spine logic
    # The top logic sits between the crossbar pins, so the spine's north and south exits are cut at the
    # ends of their span, and every vertical guide that crosses a cut inside the spine counts.
    set crossbar_y [lmap pin [get_ports {xrq* xrs*}] {
        lassign [[$block findBTerm [get_name $pin]] getFirstPinLocation] found x y
        expr {$y}
    }]
    set exits [list north [tcl::mathfunc::max {*}$crossbar_y] south [tcl::mathfunc::min {*}$crossbar_y]]
    foreach {name cut_y} $exits {
        dict set exit_crossings $name 0
        set tracks 0
        foreach grid [$block getTrackGrids] {
            if {[[$grid getTechLayer] getName] ni {M3 M5 M7}} continue
            foreach x [$grid getGridX] {
                if {$x > 0 && $x < $spine_x} { incr tracks }
            }
        }
        dict set exit_tracks $name $tracks
    }
    foreach net [$block getNets] {
        foreach {name cut_y} $exits {
            foreach guide [$net getGuides] {
                set area [$guide getBox]
                if {[$area xMin] >= $spine_x || [$area yMin] > $cut_y || [$area yMax] < $cut_y} continue
                if {[[$guide getLayer] getDirection] ne "VERTICAL"} continue
                dict incr exit_crossings $name
                dict incr exit_class "$name [net_class $net]"
                break
            }
        }
    }

    set file [open $::build_dir/reports/$stage.channels w]
    foreach {name cut_y} $exits {
        set classes [lmap class {link port logic} {
            expr {[dict exists $exit_class "$name $class"] ? "[dict get $exit_class "$name $class"] $class" : "0 $class"}
        }]
        puts $file [format "spine %s exit at y %.1f: %d nets (%s) cross %d vertical tracks" $name [microns $cut_y] \
            [dict get $exit_crossings $name] [join $classes ", "] [dict get $exit_tracks $name]]
    }
    puts $file [format "%-11s %8s %9s %9s %10s %7s" part gcells overflow worst crossings tracks]
    foreach part $parts {
        set crossing [expr {[dict exists $crossings $part] ? [dict get $crossings $part] : "-"}]
        set tracks [expr {[dict exists $track_count $part] ? [dict get $track_count $part] : "-"}]
        puts $file [format "%-11s %8d %9d %8.0f%% %10s %7s" $part [dict get $over $part] \
            [dict get $excess $part] [dict get $worst $part] $crossing $tracks]
    }
    close $file
}
