set core_period 1250
set fabric_period 5000
set request_link 750
set result_link 812.5

source constraints/boyle_dir.ports.tcl
