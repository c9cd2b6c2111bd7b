set kit_dir $::env(KIT_DIR)
set report_file $::env(CHECK_REPORT)
set limit $::env(SLEW_LIMIT)
set planned_inputs {req_valid req_data res_credit recall_credit rst_n}

file mkdir [file dirname $report_file]
set report [open $report_file w]

proc stop {message} {
    puts "FAIL wire plan: $message"
    puts $::report "FAIL wire plan: $message"
    close $::report
    exit 1
}

foreach file [list $::env(LAYOUT_DB) $::env(SPEF) $::env(SDC_FILE)] {
    if {![file readable $file]} { stop "$file is missing" }
}
foreach lib [lsort [glob -nocomplain $kit_dir/lib/ss/asap7sc7p5t_*.lib]] { read_liberty $lib }
foreach lib [split [string trim $::env(EXTRA_LIBS)]] { read_liberty $lib }
read_liberty $kit_dir/lib/ss/fakeram_256x128.lib
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# pins of the planned links: partition inputs, repeater inputs and the loads that repeaters drive
set block [ord::get_db_block]
set pins {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "dir_bank"} {
        foreach iterm [$inst getITerms] {
            if {[regsub {\[\d+\]$} [[$iterm getMTerm] getName] {}] in $planned_inputs && [$iterm getNet] ne "NULL"} {
                dict lappend pins $name "$name/[[$iterm getMTerm] getName]"
            }
        }
    } elseif {[regexp {^repeater_(u_bank\d+)_} $name -> bank]} {
        dict lappend pins $bank "$name/A"
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} { dict lappend pins $bank "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
        }
    }
}
if {![dict size $pins]} { stop "no partition link pin or planned repeater in the layout" }

set failures 0
set missed {}
puts $report [format "%-8s %6s %10s %6s" bank pins "worst ps" over]
foreach bank [lsort -dictionary [dict keys $pins]] {
    set worst 0.0
    set over 0
    set count 0
    foreach name [lsort -unique [dict get $pins $bank]] {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {$pin eq ""} { stop "no pin $name" }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} { stop "$name has no slew" }
        set worst [expr {max($worst, $slew)}]
        if {$slew > $limit} {
            incr over
            lappend missed "$name [format %.1f $slew] ps"
        }
        incr count
    }
    incr failures $over
    puts $report [format "%-8s %6d %10.1f %6d" $bank $count $worst $over]
}
foreach line $missed {
    puts $report "link over: $line"
}

# every load pin of the top
set worst 0.0
set over 0
set count 0
foreach pin [get_pins -quiet *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} continue
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
        incr over
        if {$over <= 20} { puts $report "other over: [get_full_name $pin] [format %.1f $slew] ps" }
    }
    incr count
}
if {!$count} { stop "no load pin has a slew" }
puts $report [format "%-8s %6d %10.1f %6d" all $count $worst $over]

# The plan bounds the links alone, so the other load pins are counted but not judged.
set verdict [expr {$failures ? "FAIL" : "PASS"}]
set line "$verdict wire plan: $failures pins of the planned links over $limit ps at SS ($over of all $count load pins, worst [format %.1f $worst] ps)"
puts $report $line
puts $line
close $report
exit [expr {$failures ? 1 : 0}]
