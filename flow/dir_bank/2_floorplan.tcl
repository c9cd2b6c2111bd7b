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
    set x0 [ord::microns_to_dbu [expr {$x - $array_halo_x}]]
    set x1 [ord::microns_to_dbu [expr {$x + $array_width + $array_halo_x}]]
    set y0 [ord::microns_to_dbu [expr {$lower_y + $array_height}]]
    set y1 [ord::microns_to_dbu $upper_y]
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# pins
set middle [expr {$die_height / 2}]
set request_ports {req_valid req_data[*] res_ready recall_credit scan_in[*]}
set result_ports {res_valid res_data[*] req_credit wb_credit scan_out[*]}
set_io_pin_constraint -region right:[expr {$middle - 2}]-$middle -pin_names {rst_n scan_en}
set_io_pin_constraint -region right:2-[expr {$middle - 3}] -group -order \
    -pin_names [get_ports $request_ports]
set_io_pin_constraint -region right:[expr {$middle + 3}]-[expr {$die_height - 2}] -group -order \
    -pin_names [get_ports $result_ports]
place_pin -pin_name core_clk -layer $pin_layer -location [list $die_width [expr {$middle + 1}]] \
    -force_to_die_boundary
place_pins -hor_layers $pin_layer -ver_layers M5 -min_distance 0.192

# taps
insert_taps $tap_distance $array_halo_x $array_halo_y

# power grid
source [file dirname [info script]]/pdn.tcl

# scan flops
swap_scan_flops scan_en
connect_supplies

report_stage 2_floorplan
save_stage 2_floorplan
