set corner $::env(TIMING_CORNER)
set level $::env(CHECK_LEVEL)
set kit_dir $::env(KIT_DIR)
set slew_file $::env(SLEW_FILE)
set report_file $::env(CHECK_REPORT)
set extra_libs [split [string trim $::env(EXTRA_LIBS)]]

file mkdir [file dirname $report_file]
set report [open $report_file w]

proc stop {message} {
    puts "FAIL partition inputs $::level $::corner: $message"
    puts $::report "FAIL partition inputs $::level $::corner: $message"
    close $::report
    exit 1
}

proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

# sign-off's set-up of the level at this corner
if {$level eq "boyle_dir"} { file delete $slew_file }
foreach file [concat [list $::env(LAYOUT_DB) $::env(SPEF) $::env(SDC_FILE)] $extra_libs] {
    if {![file readable $file]} { stop "$file is missing" }
}
set libs [lsort [glob -nocomplain $kit_dir/lib/$corner/asap7sc7p5t_*.lib]]
if {![llength $libs]} { stop "no cell library in $kit_dir/lib/$corner" }
foreach lib $libs { read_liberty $lib }
foreach lib $extra_libs { read_liberty $lib }
read_liberty $kit_dir/lib/$corner/fakeram_256x128.lib
read_db $::env(LAYOUT_DB)

# The port budgets take their reference pin from the arrivals while the constraints are read, so the
# parasitics are read ahead of them as well as after.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(SPEF)

# slews that the top delivers at the partition's data inputs
if {$level eq "boyle_dir"} {
    set worst 0.0
    set least ""
    set count 0
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "dir_bank"} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            set pin [get_pins -quiet [escaped $name]]
            if {$pin eq ""} { stop "no pin $name" }
            if {[sta::is_clock $pin]} continue
            set slew [get_property $pin slew_max]
            set early [get_property $pin slew_min]
            if {![string is double -strict $slew] || ![string is double -strict $early]} { stop "$name has no slew" }
            set group [regsub {\[\d+\]$} [[$iterm getMTerm] getName] {}]
            if {![dict exists $groups $group]} { dict set groups $group [list $name $slew $early] }
            lassign [dict get $groups $group] group_pin group_slew group_early
            if {$slew > $group_slew} { lassign [list $name $slew] group_pin group_slew }
            dict set groups $group [list $group_pin $group_slew [expr {min($group_early, $early)}]]
            if {$least eq "" || $early < $least} {
                set least $early
                set least_pin $name
            }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin $name
            }
            incr count
        }
    }
    if {!$count} { stop "no data input pin of a dir_bank instance in the layout" }

    puts $report [format "%-16s %-28s %8s %8s" port "slowest pin" "max ps" "min ps"]
    foreach group [lsort [dict keys $groups]] {
        lassign [dict get $groups $group] name slew early
        puts $report [format "%-16s %-28s %8.1f %8.1f" $group $name $slew $early]
    }
    set file [open $slew_file w]
    puts $file [format "%.1f %s %.1f %s" $worst $worst_pin $least $least_pin]
    close $file
    set line [format "PASS partition inputs %s %s: %d data input pins of the partitions, largest slew %.1f ps at %s, least %.1f ps at %s" \
        $level $corner $count $worst $worst_pin $least $least_pin]
    puts $report $line
    puts $line
    close $report
    exit 0
}

# the partition with sign-off's driving cell, then with each delivered edge
if {![file readable $slew_file]} { stop "$slew_file is missing, the top was not read" }
set file [open $slew_file]
lassign [gets $file] delivered delivered_pin sharpest sharpest_pin
close $file
foreach slew [list $delivered $sharpest] {
    if {![string is double -strict $slew] || $slew <= 0} { stop "$slew_file holds no slew" }
}
set sides [expr {$corner eq "ss" ? {setup hold} : {hold}}]
set edges [list delivered $delivered $sides]
if {[string trim $::env(PLAN_SLEW)] ne ""} {
    if {![string is double -strict $::env(PLAN_SLEW)]} { stop "plan slew '$::env(PLAN_SLEW)' is not a number" }
    lappend edges plan $::env(PLAN_SLEW) $sides
}

# The sharpest edge that the top delivers bears on hold alone.
lappend edges sharpest $sharpest hold

set inputs [all_inputs -no_clocks]
if {![llength $inputs]} { stop "no data input port" }
set input_slew 0.0
set input_port ""
foreach port $inputs {
    set slew [get_property $port slew_max]
    if {[string is double -strict $slew] && $slew > $input_slew} {
        set input_slew $slew
        set input_port [get_full_name $port]
    }
}

proc worst_path {side args} {
    set worst ""
    foreach path [find_timing_paths -path_delay [dict get {setup max hold min} $side] {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    if {$worst eq ""} { stop "no $side path [join $args]" }
    return $worst
}

proc measure {edge slew sides} {
    foreach side $sides {
        dict set ::results $side $edge [list $slew [worst_path $side] [worst_path $side -from $::inputs]]
    }
}

set results {}
measure sign-off $input_slew $sides

# The driving cell hides set_input_transition, so the slew is assigned at the ports. The cell's delay stays,
# and only the edge changes.
suppress_message STA 3643
foreach {edge slew edge_sides} $edges {
    set_assigned_transition $slew $inputs
    measure $edge $slew $edge_sides
}

puts $report "[llength $inputs] data inputs, slowest under the driving cell $input_port, largest delivered slew at $delivered_pin, least at $sharpest_pin"
puts $report [format "%-6s %-5s %-9s %7s %9s %7s %9s %7s" corner check edge "slew" "worst" change "inputs" change]
set failures 0
set lines {}
set paths {}
foreach side $sides {
    lassign [dict get $results $side sign-off] - base base_inputs
    foreach edge [dict keys [dict get $results $side]] {
        lassign [dict get $results $side $edge] slew worst from_inputs
        set change [expr {[lindex $worst 0] - [lindex $base 0]}]
        set input_change [expr {[lindex $from_inputs 0] - [lindex $base_inputs 0]}]
        puts $report [format "%-6s %-5s %-9s %7.1f %9.1f %7.1f %9.1f %7.1f" \
            $corner $side $edge $slew [lindex $worst 0] $change [lindex $from_inputs 0] $input_change]
        lappend paths "$side $edge worst: [lindex $worst 1] -> [lindex $worst 2]"
        lappend paths "$side $edge from the inputs: [lindex $from_inputs 1] -> [lindex $from_inputs 2]"
        if {$edge eq "sign-off"} continue
        set verdict PASS
        if {[lindex $worst 0] < 0} {
            set verdict FAIL
            incr failures
        }
        lappend lines [format "%s partition inputs %s %s %s %s at %.1f ps: worst %.1f ps (%+.1f), from the inputs %.1f ps (%+.1f)" \
            $verdict $level $corner $side $edge $slew [lindex $worst 0] $change [lindex $from_inputs 0] $input_change]
    }
}
foreach line $paths {
    puts $report $line
}
foreach line $lines {
    puts $report $line
    puts $line
}
close $report
exit [expr {$failures ? 1 : 0}]
