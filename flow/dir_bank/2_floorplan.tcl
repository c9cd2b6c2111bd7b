source [file dirname [info script]]/../lib/flow.tcl
source [file dirname [info script]]/setup.tcl

open_netlist $build_dir/1_synth.v dir_bank

# outline
set core_top [expr {$die_height - $core_margin_y}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] $core_top]
source $kit_dir/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# arrays
# fakeram pins sit on the west edge, so the tag arrays are mirrored to face the datapath column
set row 0.27
set array_height 84.0
set array_width 16.72
set lower_y $core_margin_y
set upper_y [expr {floor(($core_top - $array_height) / $row) * $row}]
set tag_x $core_margin_x
set time_x [expr {$tag_x + $array_width + 2 * $array_halo_x + $column_width}]

lassign [array_instances tag] tag_lower tag_upper
lassign [array_instances time] time_lower time_upper
place_macro -macro_name $tag_lower -location [list $tag_x $lower_y] -orientation MY
place_macro -macro_name $tag_upper -location [list $tag_x $upper_y] -orientation MY
place_macro -macro_name $time_lower -location [list $time_x $lower_y] -orientation R0
place_macro -macro_name $time_upper -location [list $time_x $upper_y] -orientation R0

# keep-outs
# the strip between two stacked arrays is too short for a tapped row, so it is blocked whole
set block [ord::get_db_block]
foreach x [list $tag_x $time_x] {
    set x0 [ord::microns_to_dbu [expr {max($x - $array_halo_x, $core_margin_x)}]]
    set x1 [ord::microns_to_dbu [expr {$x + $array_width + $array_halo_x}]]
    set y0 [ord::microns_to_dbu [expr {$lower_y + $array_height}]]
    set y1 [ord::microns_to_dbu $upper_y]
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# pins
# Every signal pin stands on an M4 track in one band at the foot of the east edge, so that the top can
# turn each partition towards a channel and run straight into the pins. Requests come first from the
# bottom, results last.
set pin_order {req_valid req_data[*] res_credit recall_credit scan_in[*] rst_n scan_en core_clk
    res_valid res_data[*] req_credit wb_credit scan_out[*]}
set pin_names {}
foreach pattern $pin_order {
    lappend pin_names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
}
# a port that the order leaves out would stay unplaced, so the stage stops on it
set unordered [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $pin_names ? [continue] : [$bterm getName]}
}]
if {[llength $unordered]} {
    error "ports outside the pin order: [lrange $unordered 0 9]"
}

set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]] getGridY]
set band_bottom [ord::microns_to_dbu $pin_band_bottom]
set track 0
while {[lindex $tracks $track] < $band_bottom} { incr track }
foreach name $pin_names {
    set y [ord::dbu_to_microns [lindex $tracks $track]]
    place_pin -pin_name $name -layer $pin_layer -location [list $die_width $y] -pin_size $pin_size \
        -force_to_die_boundary
    incr track $pin_tracks
}
puts "pins: [llength $pin_names] from $pin_band_bottom to [format %.3f $y] um"

# taps
insert_taps $tap_distance $array_halo_x $array_halo_y

# power grid
source [file dirname [info script]]/pdn.tcl

# scan flops
swap_scan_flops scan_en
connect_supplies

report_stage 2_floorplan
save_stage 2_floorplan
