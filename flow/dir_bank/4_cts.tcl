source [file dirname [info script]]/../lib/flow.tcl
source [file dirname [info script]]/setup.tcl

open_stage 3_place
set_routing_layers -signal $signal_layers -clock $clock_layers

# array clock pins
# The tree builder would give the arrays a short tree of their own, about 80 ps ahead of the flops,
# so they are taken off here and given buffers of their own once the tree stands.
set block [ord::get_db_block]
set array_pins {}
foreach name [concat [array_instances tag] [array_instances time]] {
    set pin [[$block findInst $name] findITerm clk]
    dict set array_pins $name $pin
    $pin disconnect
}

# clock tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    {*}[clock_tree_limits $clock_max_skew]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# array taps
# Each array gets a buffer of its own, of the size and on the level of the tree above its nearest
# ungated flop that bring the array closest to array_lead ahead of its array_flops nearest flops.
# Hung straight on a tree net, the 25 fF array pin would slow that whole branch. The lead is judged
# without derates, which come back with the constraints below.
unset_timing_derate
set index 0
foreach {name pin} $array_pins {
    lassign [$pin getAvgXY] - x y
    set nearest ""
    set nearest_distance inf
    set distances {}
    foreach flop [scan_flops] {
        set net [[$flop findITerm CLK] getNet]
        lassign [$flop getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        lappend distances [list $distance [$flop findITerm CLK]]
        if {$distance < $nearest_distance && [ungated_net $net]} {
            set nearest_distance $distance
            set nearest $net
        }
    }
    set beside [lmap entry [lrange [lsort -integer -index 0 $distances] 0 [expr {$array_flops - 1}]] { lindex $entry 1 }]

    set levels {}
    set net $nearest
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set net [[[$driver getInst] findITerm A] getNet]
        lappend levels $net
    }

    set tap [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $array_tap_buffers 0]] clock_array_$index]
    set tap_net [odb::dbNet_create $block clock_array_net_$index]
    $tap_net setSigType CLOCK
    [$tap findITerm Y] connect $tap_net
    $pin connect $tap_net
    set box [[$block findInst $name] getBBox]
    set outward [expr {2 * $x > [$box xMin] + [$box xMax] ? 1 : -1}]
    $tap setLocation [expr {$x + $outward * [ord::microns_to_dbu $array_tap_gap]}] $y
    $tap setPlacementStatus PLACED

    set best {}
    set best_error inf
    foreach level $levels {
        [$tap findITerm A] connect $level
        set leads {}
        foreach master $array_tap_buffers {
            $tap swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            set lead [expr {[mean [lmap item $beside { iterm_arrival $item }]] - [iterm_arrival $pin]}]
            lappend leads $lead
            if {abs($lead - $array_lead) < $best_error} {
                set best_error [expr {abs($lead - $array_lead)}]
                set best [list $level $master $lead]
            }
        }
        puts [format "clock: %s on %s leads %d flops by %s ps" $name [$level getName] [llength $beside] \
            [join [lmap lead $leads { format %.1f $lead }] /]]
        [$tap findITerm A] disconnect
        if {[tcl::mathfunc::min {*}$leads] > $array_lead} break
    }
    lassign $best level master lead
    $tap swapMaster [[ord::get_db] findMaster $master]
    [$tap findITerm A] connect $level
    puts [format "clock: %s taps %s through %s, %.1f ps ahead" $name [$level getName] $master $lead]
    incr index
}
estimate_parasitics -placement

# budgets against the built tree
# The port budgets count from the mean register arrival, so the constraints are read again once the
# tree stands and before any repair.
set ::clock_tree_built 1
load_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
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
