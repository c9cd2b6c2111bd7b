set core_period 1111
set scan_enable 0
set request_share 0.60
set result_share 0.65
set scan_share 0.50

# no driving cell, so the written arcs do not carry a driver delay on the clock port
source constraints/dir_bank.ports.tcl
