set core_period 1111
set scan_enable 0
set request_share 0.60
set result_share 0.65
set scan_share 0.50

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source constraints/dir_bank.ports.tcl
