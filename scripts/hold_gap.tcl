set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set kit_dir $::env(KIT_DIR)
set signoff_table $::env(SIGNOFF_TABLE)
set report_file $::env(CHECK_REPORT)
set count 50

file mkdir [file dirname $report_file]
set report [open $report_file w]

proc stop {message} {
    puts "FAIL hold gap $::mode $::corner: $message"
    puts $::report "FAIL hold gap $::mode $::corner: $message"
    close $::report
    exit 1
}

# sign-off's hold slack at each endpoint
if {![file readable $signoff_table]} { stop "$signoff_table is missing" }
set file [open $signoff_table]
set signoff {}
set line_number 0
while {[gets $file line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lrange $fields 1 2] ne {min hold}} continue
    if {[llength $fields] < 6 || ![string is double -strict [lindex $fields 4]]} {
        close $file
        stop "$signoff_table line $line_number is not a hold slack: $line"
    }
    set endpoint [lindex $fields 5]
    set slack [expr {[lindex $fields 4] * 1000.0}]
    if {![dict exists $signoff $endpoint] || $slack < [dict get $signoff $endpoint]} {
        dict set signoff $endpoint $slack
    }
}
close $file
if {[dict size $signoff] < $count} { stop "$signoff_table holds [dict size $signoff] hold endpoints, fewer than $count" }
set worst [lrange [lsort -real -stride 2 -index 1 $signoff] 0 [expr {2 * $count - 1}]]

# the flow's own parasitics on the same layout
foreach lib [lsort [glob -nocomplain $kit_dir/lib/$corner/asap7sc7p5t_*.lib]] { read_liberty $lib }
foreach lib [split [string trim $::env(EXTRA_LIBS)]] { read_liberty $lib }
read_liberty $kit_dir/lib/$corner/fakeram_256x128.lib
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

set gaps {}
puts $report [format "%-60s %9s %9s %7s" endpoint signoff flow gap]
foreach {endpoint slack} $worst {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $endpoint]]
    if {$pin eq ""} { set pin [get_ports -quiet [string map {[ \\[ ] \\]} $endpoint]] }
    if {$pin eq ""} { stop "no pin or port $endpoint in the layout" }
    set flow [get_property $pin slack_min]
    if {![string is double -strict $flow]} { stop "$endpoint has no hold slack in the flow's timing" }
    set flow [expr {$flow * 1.0}]
    set gap [expr {$flow - $slack}]
    lappend gaps $gap
    puts $report [format "%-60s %9.1f %9.1f %7.1f" $endpoint $slack $flow $gap]
}
set sorted [lsort -real $gaps]
set mean [expr {[tcl::mathop::+ {*}$gaps] / [llength $gaps]}]
set line [format "PASS hold gap %s %s: %d worst sign-off endpoints, gap min %.1f median %.1f mean %.1f p90 %.1f max %.1f ps" \
    $mode $corner $count [lindex $sorted 0] [lindex $sorted [expr {$count / 2}]] $mean \
    [lindex $sorted [expr {int(0.9 * $count) - 1}]] [lindex $sorted end]]
puts $report $line
puts $line
close $report
