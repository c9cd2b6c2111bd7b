set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set kit_dir $::env(KIT_DIR)
set top_netlist $::env(TOP_NETLIST)
set bank_netlist $::env(BANK_NETLIST)
set top_spef $::env(TOP_SPEF)
set bank_spef $::env(BANK_SPEF)
set report_file $::env(CHECK_REPORT)
set arrival_file $::env(ARRIVAL_CSV)

file mkdir [file dirname $report_file]
file delete -force $arrival_file
set report [open $report_file w]
set failures 0
set items 0

proc result {verdict item detail} {
    incr ::items
    if {$verdict eq "FAIL"} { incr ::failures }
    set label [expr {$::mode eq "func" ? "$item $::corner" : "$item $::mode $::corner"}]
    set line [format "%-4s %-22s %s" $verdict $label $detail]
    puts $line
    puts $::report $line
}

proc finish {} {
    set verdict [expr {$::failures ? "FAIL" : "PASS"}]
    set line "$verdict flat timing $::mode $::corner: $::failures of $::items items failed"
    puts $line
    puts $::report $line
    close $::report
    exit [expr {$::failures ? 1 : 0}]
}

proc ps {value} {
    return [format %.1f $value]
}

# inputs
foreach file [list $top_netlist $bank_netlist $::env(SDC_FILE)] {
    if {![file readable $file]} {
        result FAIL input "$file is missing"
        finish
    }
}
set libraries [lsort [glob -nocomplain $kit_dir/lib/$corner/asap7sc7p5t_*.lib]]
if {[llength $libraries] == 0} {
    result FAIL input "no Liberty in $kit_dir/lib/$corner"
    finish
}

# design at one corner
foreach library $libraries {
    read_liberty $library
}
read_liberty $kit_dir/lib/$corner/fakeram_256x128.lib
read_verilog $bank_netlist
read_verilog $top_netlist
link_design boyle_dir

# parasitics
# Every copy of the partition takes the same extracted SPEF under its own instance path.
set banks [get_cells u_bank*]
set missing {}
if {[file readable $top_spef]} {
    read_spef $top_spef
} else {
    lappend missing top
}
if {[file readable $bank_spef]} {
    foreach bank $banks {
        read_spef -path [get_full_name $bank] $bank_spef
    }
} else {
    lappend missing partition
}
if {[llength $missing]} {
    result FAIL parasitics "no SPEF for [join $missing { and }], so those wires count as zero"
} else {
    result PASS parasitics "top and [llength $banks] partition copies extracted"
}

# constraints after the parasitics
# The port budgets count from the mean clock arrival only once the tree is marked built and the
# wires are loaded, so the constraints are read here and not straight after linking.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set period [get_property [get_clocks core_clk] period]
set expected [expr {$mode eq "func" ? double($::env(CORE_PERIOD_PS)) : 10000.0}]
if {abs($period - $expected) > 0.01} {
    result FAIL input "core_clk period reads $period, $expected ps expected"
    finish
}

# setup and hold across both levels
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 20 -digits 1 > [file rootname $report_file].setup
report_checks -path_delay min -group_path_count 20 -digits 1 > [file rootname $report_file].hold
result [expr {$setup_wns >= 0 ? "PASS" : "FAIL"}] setup "WNS [ps $setup_wns] ps, TNS [ps $setup_tns] ps"
result [expr {$hold_wns >= 0 ? "PASS" : "FAIL"}] hold "WNS [ps $hold_wns] ps, TNS [ps $hold_tns] ps"

# clock sinks
# Partition ports are timed at the partition's own first load, since a hierarchical pin has no arrival.
proc clean {name} {
    return [string map {\\ {}} $name]
}

proc flop_group {pin} {
    set path [clean [get_full_name [get_cells -of_objects $pin]]]
    set level top
    if {[regexp {^(u_bank\d+)/(.*)$} $path -> level path]} {}
    set parts [split $path .]
    set scope {}
    foreach part [lrange $parts 0 end-1] {
        lappend scope $part
        if {[string match u_* $part]} break
    }
    if {[llength $scope] == 0} { set scope [list "(own)"] }
    return [list $level [join $scope .]]
}

set sinks {}
foreach bank $banks {
    set name [get_full_name $bank]
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name/core_clk]] {
        if {[string match $name/* [get_full_name $pin]]} { lappend sinks [list port core_clk $name core_clk $pin] }
    }
}
foreach clock {core_clk hclk} {
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x128"} continue
        lassign [flop_group $pin] level group
        lappend sinks [list flops $clock $level $group $pin]
    }
}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] {
    set name [clean [get_full_name $cell]]
    set level top
    regexp {^(u_bank\d+)/(.*)$} $name -> level name
    lappend sinks [list sram core_clk $level $name [get_pins [get_full_name $cell]/clk]]
}

# insertion, with the derate of the constraints
set late {}
set worst_late 0
set worst_pin ""
set over 0
set core_sinks 0
foreach sink $sinks {
    lassign $sink kind clock level group pin
    if {$kind eq "port" || $clock ne "core_clk"} continue
    incr core_sinks
    set value [get_property $pin arrival_max_rise]
    if {$value > $worst_late} {
        set worst_late $value
        set worst_pin [clean [get_full_name $pin]]
    }
    if {$value > 595.0} { incr over }
}
if {$core_sinks == 0} {
    result FAIL insertion "no core_clk flop or SRAM clock pin found"
} else {
    result [expr {$over == 0 ? "PASS" : "FAIL"}] insertion \
        "latest [ps $worst_late] ps at $worst_pin, $over of $core_sinks sinks over 595 ps"
}

# arrival without derate, which enters the checks and not this spread
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set csv [open $arrival_file w]
puts $csv "corner,clock,kind,level,group,count,min_ps,max_ps,mean_ps"
set groups {}
foreach sink $sinks {
    lassign $sink kind clock level group pin
    set value [get_property $pin arrival_max_rise]
    dict lappend groups [list $kind $clock $level $group] $value
}
set earliest inf
set latest -inf
dict for {key values} $groups {
    lassign $key kind clock level group
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $csv [join [list $corner $clock $kind $level "\"$group\"" [llength $values] [ps $low] [ps $high] [ps $mean]] ,]
    if {$kind ne "port" && $clock eq "core_clk"} {
        set earliest [expr {min($earliest, $low)}]
        set latest [expr {max($latest, $high)}]
    }
}
close $csv
if {$core_sinks > 0} {
    set skew [expr {$latest - $earliest}]
    result [expr {$skew <= 100.0 ? "PASS" : "FAIL"}] skew \
        "[ps $skew] ps from [ps $earliest] to [ps $latest] ps over both levels, limit 100 ps"
}

finish
