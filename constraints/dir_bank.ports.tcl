source /opt/signoff/sdc.tcl

set request_inputs [get_ports {req_valid req_data[*] res_credit recall_credit rst_n}]
set result_outputs [get_ports {res_valid res_data[*] req_credit wb_credit}]

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# fakeram_256x128 has a typical view only, so it carries the wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# test
# scan_en is held at the mode's value, 0 for functional timing and 1 for shift
set_case_analysis $scan_enable [get_ports scan_en]

# loads seen from the top
set_load 5 [all_outputs]
set_max_transition 100 [all_outputs]

set outside [at_mean_arrival core_clk]

# request link from the top's hash register
set_input_delay {*}$outside -max [expr {$request_share * $core_period}] $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs

# result link to the top's return register
set_output_delay {*}$outside -max [expr {$result_share * $core_period}] $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# scan chain ends
set_input_delay {*}$outside -max [expr {$scan_share * $core_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {$scan_share * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
