source [file dirname [info script]]/setup.tcl

open_netlist $build_dir/1_synth.v boyle_dir

set block [ord::get_db_block]
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc snap {value step} {
    return [expr {int(floor(double($value) / $step)) * $step}]
}

# partition grid
# Columns step by one partition and one vertical channel, rows by one partition and one horizontal
# channel, snapped down to the site and the row, so that no channel grows past its width.
set banks [partitions]
set master [[lindex $banks 0] getMaster]
set bank_width [$master getWidth]
set bank_height [$master getHeight]
set channel [ord::microns_to_dbu $channel_width]
set column_channel [ord::microns_to_dbu $column_channel_width]
set spine [ord::microns_to_dbu $spine_width]

set column_x [list [snap $spine $site_width]]
for {set column 1} {$column < 4} {incr column} {
    lappend column_x [snap [expr {[lindex $column_x end] + $bank_width + $column_channel}] $site_width]
}
set row_y [list [snap $channel $row_height]]
for {set row 1} {$row < 3} {incr row} {
    lappend row_y [snap [expr {[lindex $row_y end] + $bank_height + $channel}] $row_height]
}

# outline
# The data array takes the north-east corner above the south row and east of the second column's channel.
set die_width [expr {[lindex $column_x 3] + $bank_width}]
set die_height [expr {[lindex $row_y 2] + $bank_height}]
set notch_x [lindex $column_x 2]
set notch_y [lindex $row_y 1]
proc polygon {low_x low_y high_x high_y corner_x corner_y} {
    return [lmap value [list $low_x $low_y $high_x $low_y $high_x $corner_y $corner_x $corner_y \
        $corner_x $high_y $low_x $high_y] { ord::dbu_to_microns $value }]
}

# The rows stand two rows back from every edge, so that the rails and their vias keep clear of the die
# edge and of the notch obstruction below.
set margin [expr {$row_margin * $row_height}]
set outline [polygon 0 0 $die_width $die_height $notch_x $notch_y]
set core [polygon $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}] \
    [expr {$notch_x - $margin}] [expr {$notch_y - $margin}]]
initialize_floorplan -die_area $outline -core_area $core -site asap7sc7p5t
source $kit_dir/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# notch keep-out
# The rows already stop at the notch, but the router and the grid see only the bounding box, so every
# metal is obstructed there as well. The obstruction stands 0.1 um back from the notch edges, since pins
# that touch it cannot be reached.
odb::dbBlockage_create $block $notch_x $notch_y $die_width $die_height
set clearance [ord::microns_to_dbu 0.1]
foreach layer [routing_layers] {
    odb::dbObstruction_create $block $layer [expr {$notch_x + $clearance}] [expr {$notch_y + $clearance}] \
        $die_width $die_height
}

# partitions
# Each bank's links leave through the channel that the settings give it, and the bank takes whichever
# of the four orientations brings the centre of its signal pins nearest the point where its links meet
# the top logic. For a bank on the spine that is the point of its west edge nearest the middle channel,
# where the crossbar pins and the logic between them sit. For the others it is the corner of the slot
# that faces the spine on their channel's side. The pins are read from the abstract, so a new pin band
# turns the banks without an edit here.
set channel_rows {south 0 middle 1 north 2}
set logic_y [expr {[lindex $row_y 1] - $channel / 2}]

proc pin_centre {inst} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_track_offset [lindex $m4_tracks 0]
set m4_track_pitch [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]

foreach bank $banks {
    lassign [dict get $bank_slots [$bank getName]] column row route
    set x [lindex $column_x $column]
    set y [lindex $row_y $row]
    set target_y $y
    if {$route eq "spine"} {
        set target_y [expr {min(max($logic_y, $y), $y + $bank_height)}]
    } elseif {[dict get $channel_rows $route] > $row} {
        set target_y [expr {$y + $bank_height}]
    }
    set best ""
    set best_distance inf
    foreach orient {MY R180 MX R0} {
        $bank setOrient $orient
        $bank setLocation $x $y
        lassign [pin_centre $bank] pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $target_y)}]
        if {$distance < $best_distance} {
            set best $orient
            set best_distance $distance
        }
    }
    $bank setOrient $best
    $bank setLocation $x $y

    # The partition's pins lie on its own M4 tracks, but a turned partition keeps them on the top's
    # tracks only at some heights, and the detailed router cannot reach a pin between tracks. The
    # partition is lowered until its pins meet the top's M4 tracks.
    set pin_box [[lindex [lmap iterm [$bank getITerms] { expr {[$iterm getSigType] in {POWER GROUND} ? [continue] : $iterm} }] 0] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set shift [expr {($pin_y - $m4_track_offset) % $m4_track_pitch}]
    $bank setLocation $x [expr {$y - $shift}]
    $bank setPlacementStatus FIRM
    puts "floorplan: [$bank getName] $best at [microns $x] [microns [expr {$y - $shift}]], links through the $route"
}

# pins on the notch edges
# Slot 0 of the command and the handshake leave on the notch's west edge, slot 1 on its south edge,
# both from the notch corner, where the command register sits. Each pin is put on a track of its layer.
# The pins end on the notch edge, where the data array's pins abut them, and the notch keep-out stands
# clear of them. They are 0.3 um long, so that a south pin under an M7 strap keeps clear of the strap's
# via stack on the last rail.
proc on_track {value offset pitch} {
    return [expr {$offset + round(double($value - $offset) / $pitch) * $pitch}]
}

set pin_length [ord::microns_to_dbu 0.3]
set pin_step [ord::microns_to_dbu 0.96]
set corner_gap [ord::microns_to_dbu 2.0]

set west_pins {dac_valid dac_ready}
for {set bit 0} {$bit < 20} {incr bit} { lappend west_pins "dac_data\[$bit\]" }
set y [expr {$notch_y + $corner_gap}]
foreach pin $west_pins {
    set center [on_track $y 12 48]
    place_pin -pin_name $pin -layer M4 -pin_size {0.3 0.024} \
        -location [list [ord::dbu_to_microns [expr {$notch_x - $pin_length / 2}]] [ord::dbu_to_microns $center]]
    incr y $pin_step
}

set south_pins {}
for {set bit 20} {$bit < 40} {incr bit} { lappend south_pins "dac_data\[$bit\]" }
set x [expr {$notch_x + $corner_gap}]
foreach pin $south_pins {
    set center [on_track $x 12 48]
    place_pin -pin_name $pin -layer M5 -pin_size {0.024 0.3} \
        -location [list [ord::dbu_to_microns $center] [ord::dbu_to_microns [expr {$notch_y - $pin_length / 2}]]]
    incr x $pin_step
}

# notch edge at the pins
# The outline brings an obstruction of its own on every layer, right on the notch edges, and the
# detailed router marks a pin that touches it. On the pins' layers it is cut away over each notch pin
# by the spacing that the layer asks of wide metal, so that the pins can be reached while every other
# wire keeps that spacing from the data array's edge, as sign-off, which reads the whole outline,
# requires.
set die [$block getDieArea]
set holes {}
foreach pin [concat $west_pins $south_pins] {
    foreach bpin [[$block findBTerm $pin] getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$box xMax] == $notch_x} {
                set space [$layer getSpacing [$die dx] [$box dx]]
                dict lappend holes [$layer getName] [list $notch_x [expr {[$box yMin] - $space}] \
                    [expr {$notch_x + $space}] [expr {[$box yMax] + $space}]]
            } else {
                set space [$layer getSpacing [$die dx] [$box dy]]
                dict lappend holes [$layer getName] [list [expr {[$box xMin] - $space}] $notch_y \
                    [expr {[$box xMax] + $space}] [expr {$notch_y + $space}]]
            }
        }
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {![$obstruction isSystemReserved] || ![dict exists $holes [$layer getName]]} continue
    set pieces [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    foreach hole [dict get $holes [$layer getName]] {
        set pieces [concat {*}[lmap piece $pieces { box_minus $piece $hole }]]
    }
    odb::dbObstruction_destroy $obstruction
    foreach piece $pieces {
        odb::dbObstruction_create $block $layer {*}$piece
    }
    puts "floorplan: [$layer getName] outline obstruction cut over [llength [dict get $holes [$layer getName]]] notch pins"
}

# clock pins
# The trunk to each bank runs along the spine to the bank's channel and then east, so core_clk enters
# at the height that makes the longest of these routes shortest. Both clocks come in on M6 to start the
# tree on a low-resistance layer.
set half_channel [expr {$channel / 2}]
set routes {}
foreach bank $banks {
    set route [lindex [dict get $bank_slots [$bank getName]] 2]
    lassign [[$bank findITerm core_clk] getAvgXY] found pin_x pin_y
    if {$route eq "spine"} {
        lappend routes [list $pin_y $pin_x]
    } else {
        set turn [expr {[lindex $row_y [dict get $channel_rows $route]] - $half_channel}]
        lappend routes [list $turn [expr {$pin_x + abs($pin_y - $turn)}]]
    }
}
set root_y 0
set shortest inf
for {set y [lindex $row_y 0]} {$y < [lindex $row_y 2]} {incr y $row_height} {
    set longest 0
    foreach entry $routes {
        lassign $entry turn across
        set longest [expr {max($longest, abs($y - $turn) + $across)}]
    }
    if {$longest < $shortest} {
        set shortest $longest
        set root_y $y
    }
}
puts "floorplan: core_clk at y [microns $root_y], [microns $shortest] um to the farthest bank clock port"
place_pin -pin_name core_clk -layer M6 -pin_size {0.4 0.032} \
    -location [list 0.2 [ord::dbu_to_microns [on_track $root_y 16 64]]]
set middle_channel $logic_y
place_pin -pin_name hclk -layer M6 -pin_size {0.4 0.032} \
    -location [list 0.2 [ord::dbu_to_microns [on_track [expr {$channel / 2}] 16 64]]]

# recall and register pins under the spine
# The owner-recall and register ports belong on the south edge. They stand three M5 tracks apart
# where the spine meets that edge, so their wires go straight up the spine and never take the south
# channel, which the links of banks 2 and 3 fill.
set spine_south_pins [concat [lsort -dictionary [lmap port [get_ports {orc_* slice_id*}] {get_name $port}]] hresetn \
    [lsort -dictionary [lmap port [get_ports {ahb_*}] {get_name $port}]]]
set x [ord::microns_to_dbu 1.0]
foreach pin $spine_south_pins {
    set center [on_track $x 12 48]
    place_pin -pin_name $pin -layer M5 -pin_size {0.024 0.3} -location [list [ord::dbu_to_microns $center] 0.15]
    incr x 144
}
puts "floorplan: [llength $spine_south_pins] recall and register pins on the south edge up to [ord::dbu_to_microns $x] um"

# pins by edge
# Crossbar channels take the west edge on either side of the middle channel, requests below and
# responses above, so the spine logic sits halfway between the north and south links and neither end
# of the spine carries more than its share of wires. The south edge also holds the test pins.
set middle [ord::dbu_to_microns $middle_channel]
set_io_pin_constraint -region left:[expr {$middle - 6}]-[expr {$middle + 6}] -pin_names {core_rst_n}
foreach {channel_ports low high} {xrq0_* -100 -6 xrq1_* -100 -6 xrs0_* 6 100 xrs1_* 6 100} {
    set_io_pin_constraint -region left:[expr {$middle + $low}]-[expr {$middle + $high}] -group -order \
        -pin_names [get_ports $channel_ports]
}
set_io_pin_constraint -region bottom:100-176 -pin_names [get_ports {scan_en test_mode scan_in* scan_out*}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance $pin_spacing

# taps
insert_taps $tap_distance $tap_halo $tap_halo

# power grid
source [file dirname [info script]]/pdn.tcl

# scan flops
swap_scan_flops scan_en
connect_supplies
finish_checks

save_stage 2_floorplan
report_stage 2_floorplan
