# Setup misses of a routed level, or of the top and its partitions flat, sorted by the class of path
# that they belong to. It times one corner with extracted parasitics and the constraints in SDC_FILE,
# and writes a table of classes (endpoints that miss, worst slack, total) with the worst path of each.
#
# Environment: TIMING_CORNER, KIT_DIR, SDC_FILE, CLASS_TOP (dir_bank or boyle_dir), TOP_NETLIST,
# TOP_SPEF, for a flat run also BANK_NETLIST and BANK_SPEF, for a top alone CLASS_LIBS, and CLASS_REPORT.
set corner $::env(TIMING_CORNER)
set kit_dir $::env(KIT_DIR)
set top $::env(CLASS_TOP)
set report_file $::env(CLASS_REPORT)
set flat [expr {[info exists ::env(BANK_NETLIST)] && $::env(BANK_NETLIST) ne ""}]

proc fail {message} {
    puts "FAIL timing classes: $message"
    exit 1
}

set inputs [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(SDC_FILE)]
if {$flat} { lappend inputs $::env(BANK_NETLIST) $::env(BANK_SPEF) }
foreach file $inputs {
    if {![file readable $file]} { fail "$file is missing" }
}
set libraries [lsort [glob -nocomplain $kit_dir/lib/$corner/asap7sc7p5t_*.lib]]
if {[llength $libraries] == 0} { fail "no Liberty in $kit_dir/lib/$corner" }
foreach library $libraries { read_liberty $library }
read_liberty $kit_dir/lib/$corner/fakeram_256x128.lib
# a top timed alone reads its partitions' timing views from CLASS_LIBS
foreach library [expr {[info exists ::env(CLASS_LIBS)] ? $::env(CLASS_LIBS) : ""}] { read_liberty $library }
if {$flat} { read_verilog $::env(BANK_NETLIST) }
read_verilog $::env(TOP_NETLIST)
link_design $top
read_spef $::env(TOP_SPEF)
if {$flat} {
    foreach bank [get_cells u_bank*] {
        read_spef -path [get_full_name $bank] $::env(BANK_SPEF)
    }
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# A path's class follows the first rule whose start and end patterns both match. Names are those of
# the flat netlist, with a partition's cells under u_bankN/ when the top is timed flat.
proc strip {name} {
    regsub {^u_bank\d+/} [string map {\\ {}} $name] {} name
    return $name
}

proc bank_of {name} {
    if {[regexp {^u_bank(\d+)/} [string map {\\ {}} $name] -> bank]} { return $bank }
    return ""
}

proc ref_of {pin} {
    if {[string first / [get_full_name $pin]] < 0} { return port }
    return [get_property [get_cells -of_objects $pin] ref_name]
}

proc classify {start end} {
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set start_ref [ref_of $start]
    set end_ref [ref_of $end]
    set start_local [strip $start_name]
    set end_local [strip $end_name]
    set start_bank [bank_of $start_name]
    set end_bank [bank_of $end_name]
    if {$start_ref eq "port" || $end_ref eq "port"} {
        if {$::top eq "dir_bank"} { return "partition port" }
        return "top port"
    }
    if {$end_ref eq "dir_bank"} { return "partition link, request, [get_full_name [get_cells -of_objects $end]]" }
    if {$start_ref eq "dir_bank"} { return "partition link, result, [get_full_name [get_cells -of_objects $start]]" }
    if {$::flat && $start_bank ne $end_bank} {
        set bank [expr {$start_bank ne "" ? $start_bank : $end_bank}]
        set way [expr {$start_bank eq "" ? "request" : "result"}]
        return "partition link, $way, u_bank$bank"
    }
    if {$start_ref eq "fakeram_256x128" && $end_ref eq "fakeram_256x128"} { return "lookup SRAM to SRAM" }
    if {[string match *u_walk* $start_local] || [string match *u_walk* $end_local]} { return "rebase walk" }
    if {[string match ICG* $end_ref]} { return "clock-gate enable" }
    if {$start_ref eq "fakeram_256x128"} { return "SRAM read to register" }
    if {$end_ref eq "fakeram_256x128"} { return "register to SRAM" }
    if {$start_bank ne ""} { return "inside partition, other" }
    return [expr {$::top eq "dir_bank" ? "other" : "top, other"}]
}

# CLASS_SLACK_MAX (ps) widens the table from the misses to every endpoint below that slack
set slack_max [expr {[info exists ::env(CLASS_SLACK_MAX)] ? $::env(CLASS_SLACK_MAX) : 0.0}]
set ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
    -slack_max $slack_max -sort_by_slack]
set classes [dict create]
foreach path_end $ends {
    set class [classify [get_property $path_end startpoint] [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $classes $class]} {
        dict set classes $class [dict create count 0 worst $slack total 0.0 path $path_end]
    }
    dict with classes $class {
        incr count
        if {$slack < 0} { set total [expr {$total + $slack}] }
        if {$slack < $worst} {
            set worst $slack
            set path $path_end
        }
    }
}

file mkdir [file dirname $report_file]
set report [open $report_file w]
set worst_all [worst_slack -max]
puts $report "setup at $corner, [llength $ends] endpoints with slack below [format %.1f $slack_max] ps, WNS [format %.1f $worst_all] ps"
puts $report [format "%-40s %9s %10s %12s  %s" class endpoints "worst ps" "TNS ps" "worst path"]
set order [lsort -real -index 1 [lmap {class data} $classes { list $class [dict get $data worst] }]]
foreach entry $order {
    set class [lindex $entry 0]
    set data [dict get $classes $class]
    set path_end [dict get $data path]
    set from [get_full_name [get_property $path_end startpoint]]
    set to [get_full_name [get_property $path_end endpoint]]
    puts $report [format "%-40s %9d %10.1f %12.1f  %s -> %s" $class [dict get $data count] \
        [dict get $data worst] [dict get $data total] [string map {\\ {}} $from] [string map {\\ {}} $to]]
}
close $report
set paths_file [file rootname $report_file].paths
file delete -force $paths_file
foreach entry $order {
    set path_end [dict get [dict get $classes [lindex $entry 0]] path]
    report_checks -path_delay max -from [get_property $path_end startpoint] -to [get_property $path_end endpoint] \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths_file
}
puts "wrote $report_file"
