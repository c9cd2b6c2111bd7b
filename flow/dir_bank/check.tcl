source [file dirname [info script]]/../lib/flow.tcl

open_stage 3_place

check_constrained
check_macros
check_supplies {VDD VSS}
if {[catch {check_placement -verbose} message]} {
    fail_check "placement: $message"
}

finish_checks
