source [file dirname [info script]]/../lib/flow.tcl
source [file dirname [info script]]/setup.tcl

open_stage 3_place
set_routing_layers -signal $signal_layers -clock $clock_layers

# array clock pins
# the tree builder would give the arrays a short tree of their own, about 80 ps ahead of the flops,
# so they are taken off and later hung one buffer above the nearest flops (about 30 ps ahead)
set block [ord::get_db_block]
set array_pins {}
foreach name [concat [array_instances tag] [array_instances time]] {
    set pin [[$block findInst $name] findITerm clk]
    dict set array_pins $name [list $pin [$pin getNet]]
    $pin disconnect
}

proc ungated_net {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
        set net [[$inst findITerm A] getNet]
    }
    return [expr {[llength [$net getBTerms]] > 0}]
}

# clock tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable

foreach {name entry} $array_pins {
    lassign $entry pin root_net
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance inf
    foreach flop [scan_flops] {
        set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} continue
        if {![ungated_net [[[$driver getInst] findITerm A] getNet]]} continue
        lassign [$flop getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $driver
        }
    }
    set upper [[[$best getInst] findITerm A] getNet]
    $pin connect $upper
    puts "clock: $name hangs on [$upper getName]"
}
set_propagated_clock [all_clocks]

# port budgets follow the built tree, so the constraints are read again
set clock_tree_built 1
load_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
connect_supplies

# repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 4_cts
report_clock_skew > $build_dir/reports/4_cts.skew
report_worst_paths 4_cts 50
save_stage 4_cts
