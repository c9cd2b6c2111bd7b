set shift_period 10000

# core clock
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# fabric clock
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 40 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# register port crossing
# Chains never mix the clocks, so no shift path crosses. The functional crossing stays asynchronous and
# only reaches the synchronizers' first stages, which are off the chains, so it keeps its bound without
# a hold check.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test
# Every scan flop shifts, and test_mode holds both reset synchronizers released.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival hclk]

# resets
# The resets stay asynchronous in shift and are bounded into registers like in functional mode.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports {core_rst_n hresetn}] -to [all_registers]
set_false_path -hold -from [get_ports {core_rst_n hresetn}]

# slice number strap
# slice_id is wired on the die and changes only while core_rst_n is asserted.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports {slice_id[*]}] -to [all_registers]
set_false_path -hold -from [get_ports {slice_id[*]}]

# scan chain ends
# A top chain may run on either clock, so its ends are timed against both, and the pairing with the other
# clock falls under the crossing bound above.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core -max 2000 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_input_delay {*}$fabric -max 2000 -add_delay $scan_inputs
set_input_delay {*}$fabric -min 0 -add_delay $scan_inputs
set_output_delay {*}$core -max 2000 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
set_output_delay {*}$fabric -max 2000 -add_delay $scan_outputs
set_output_delay {*}$fabric -min 0 -add_delay $scan_outputs

# functional ports
# Shift holds every functional input away from the registers, and the outputs follow the flops that
# shift past them, so all of them get the tester's plain budget.
set core_inputs [get_ports {xrq*_valid xrq*_data[*] xrs*_ready dac_ready orc_ready}]
set core_outputs [get_ports {xrq*_ready xrs*_valid xrs*_data[*] dac_valid dac_data[*] orc_valid orc_data[*]}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 2000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 2000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs
