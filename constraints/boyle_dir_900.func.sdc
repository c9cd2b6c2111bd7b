set core_period 1111
set fabric_period 5000
set request_link 666.6
set result_link 722.15

source constraints/boyle_dir.ports.tcl
