# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# fabric clock
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 40 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# register port crossing
# The two clocks are asynchronous, and the register port crosses by a request and acknowledge handshake
# through two-flop synchronizers. The held data must settle within one core period in either direction,
# before the synchronized request can reach it, and hold across the crossing has no meaning.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test
# Scan is off, and the reset synchronizers follow their inputs.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
# The timing views are written without the driving cell, so that their arcs carry no driver delay on
# the clock ports.
if {![info exists without_driving_cell]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival hclk]

# resets
# Both resets are asserted asynchronously and released through their own synchronizers, so they are
# bounded into registers instead of timed against a clock. Assertion that ripples on to an output
# through a synchronizer's clear is left untimed, since the far side is in reset with it.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n hresetn}] -to [all_registers]
set_false_path -hold -from [get_ports {core_rst_n hresetn}]

# slice number strap
# slice_id is wired on the die and changes only while core_rst_n is asserted, so it is bounded like the
# resets and never timed against a clock edge.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {slice_id[*]}] -to [all_registers]
set_false_path -hold -from [get_ports {slice_id[*]}]

# partition links
# The request link must reach each partition pin within request_link ps of its register's edge, which is
# the share that the partition's own input budget leaves to the top. The partition's view would accept it
# later, so the bound replaces the cycle check at those pins, without clock latency on either side.
set link_inputs [get_pins {u_bank*/req_valid u_bank*/req_data[*] u_bank*/res_credit u_bank*/recall_credit u_bank*/rst_n}]
set_max_delay -ignore_clock_latency $request_link -to $link_inputs

# The result link leaves each partition pin with result_link ps to its return register, less the setup
# uncertainty. Paths are cut at the pin and timed from there, since the partition's own budget covers
# the part before it.
set link_outputs [get_pins {u_bank*/res_valid u_bank*/res_data[*] u_bank*/req_credit u_bank*/wb_credit}]
set_max_delay -ignore_clock_latency [expr {$result_link - 40}] -from $link_outputs

# crossbar requests
set request_inputs [get_ports {xrq0_valid xrq0_data[*] xrq1_valid xrq1_data[*]}]
set request_outputs [get_ports {xrq0_ready xrq1_ready}]
set_input_delay {*}$core -max 680 $request_inputs
set_input_delay {*}$core -min 0 $request_inputs
set_output_delay {*}$core -max 625 $request_outputs
set_output_delay {*}$core -min 0 $request_outputs

# crossbar responses
set response_inputs [get_ports {xrs0_ready xrs1_ready}]
set response_outputs [get_ports {xrs0_valid xrs0_data[*] xrs1_valid xrs1_data[*]}]
set_input_delay {*}$core -max 680 $response_inputs
set_input_delay {*}$core -min 0 $response_inputs
set_output_delay {*}$core -max 625 $response_outputs
set_output_delay {*}$core -min 0 $response_outputs

# data-array commands
set_input_delay {*}$core -max 440 [get_ports dac_ready]
set_input_delay {*}$core -min 0 [get_ports dac_ready]
set_output_delay {*}$core -max 440 [get_ports {dac_valid dac_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {dac_valid dac_data[*]}]

# owner recall
set_input_delay {*}$core -max 560 [get_ports orc_ready]
set_input_delay {*}$core -min 0 [get_ports orc_ready]
set_output_delay {*}$core -max 560 [get_ports {orc_valid orc_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {orc_valid orc_data[*]}]

# register port
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 2000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 2000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan chain ends
# The chain ends carry nothing in functional mode, and the banks' own chain ends run straight to the
# south edge from as far as the north row, so they keep all but a tenth of the cycle.
set_input_delay {*}$core -max 125 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 125 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
