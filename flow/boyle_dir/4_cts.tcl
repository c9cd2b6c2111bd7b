source [file dirname [info script]]/setup.tcl
open_stage 3_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster $clock_root_buffer]

# The padding stages ahead of a clock gate stand beside it, up to twelve abutting in one row, and on
# run boyle_dir-r21 nine of them and the gate drew the VSS rail 13.5 mV (2.14%) down at one spot of
# the spine. Every trunk buffer keeps half its width free on either side when legalized.
set_placement_padding -masters $clock_root_buffer -left 11 -right 11

proc clock_buffer {input x y name} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $::trunk_master $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
    return $output
}

# The first stage stands at the start of the path, so that the root drives short wires only, and the
# rest are spread evenly along it.
proc clock_route {input points stages name} {
    set lengths {}
    set total 0.0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        lappend lengths $length
        set total [expr {$total + $length}]
    }
    set net $input
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set distance [expr {$total * ($stage - 1) / $stages}]
        set leg 0
        while {$leg < [llength $lengths] - 1 && $distance > [lindex $lengths $leg]} {
            set distance [expr {$distance - [lindex $lengths $leg]}]
            incr leg
        }
        lassign [lindex $points $leg] x0 y0
        lassign [lindex $points [expr {$leg + 1}]] x1 y1
        set share [expr {[lindex $lengths $leg] > 0 ? $distance / [lindex $lengths $leg] : 0.0}]
        set net [clock_buffer $net [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}] \
            ${name}_$stage]
    }
    return $net
}

# one more stage between a net's driver and all of its loads
proc pad_clock_net {net name} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    lassign [[$net getFirstOutput] getAvgXY] found x y
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $::trunk_master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
}

proc clock_arrival {pin {corner ss}} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# partition insertion
# The partition's own tree is read from its views, the slow one for matching and the fast one to
# report the groups at both corners.
set insertion {ss 0.0 ff 0.0}
foreach corner {ss ff} {
    foreach lib [env_words EXTRA_LIBS_[string toupper $corner]] {
        set file [open $lib]
        set text [read $file]
        close $file
        if {[regexp {timing_type : max_clock_tree_path;.*?cell_rise\([^)]*\) \{.*?values\("([\d.]+)[,"]} $text -> value]} {
            dict set insertion $corner $value
        }
    }
}
puts "clock: partition insertion [dict get $insertion ss] ps at SS, [dict get $insertion ff] ps at FF"

# trunk points
# The trunk runs up and down the middle of the spine and turns east along a horizontal channel,
# then along the vertical channel west of the bank to its clock port.
set banks [partitions]
set spine_x [expr {([[$block getCoreArea] xMin] + [[[lindex $banks 0] getBBox] xMin]) / 2}]
set half_channel [expr {[ord::microns_to_dbu $channel_width] / 2}]
set half_column [expr {[ord::microns_to_dbu $column_channel_width] / 2}]
set row_bottoms [row_edges bottom]
set channel_y {}
foreach channel {south middle north} bottom $row_bottoms {
    dict set channel_y $channel [expr {$bottom - $half_channel}]
}
set root_port [$block findBTerm core_clk]
set root_y [expr {([[$root_port getBBox] yMin] + [[$root_port getBBox] yMax]) / 2}]
set root_net [$root_port getNet]

# gate splitting
# A gate whose registers spread along the spine drives a deep tree of its own, which arrived up to 90 ps
# after the rest of the top. Its registers are cut into stretches of gate_split_length along the
# spine, and every stretch after the first takes a copy of the gate beside it, with the same clock,
# enable and test enable. A stretch of fewer than gate_split_min registers joins its neighbour.
proc split_gate {gate} {
    set block [ord::get_db_block]
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} { return 0 }
    set loads {}
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $y $x $iterm]
    }
    if {![llength $loads]} { return 0 }
    set limit [ord::microns_to_dbu $::gate_split_length]
    set clusters {}
    set current {}
    foreach load [lsort -integer -index 0 $loads] {
        if {[llength $current] && [lindex $load 0] - [lindex $current 0 0] > $limit} {
            lappend clusters $current
            set current {}
        }
        lappend current $load
    }
    lappend clusters $current
    set merged {}
    foreach cluster $clusters {
        if {[llength $merged] && ([llength $cluster] < $::gate_split_min || [llength [lindex $merged end]] < $::gate_split_min)} {
            lset merged end [concat [lindex $merged end] $cluster]
        } else {
            lappend merged $cluster
        }
    }

    move_to_centre $gate [lindex $merged 0]
    reconnect_test_enable $gate [nearest_branch [[$gate findITerm SE] getNet] [$gate getLocation]]
    set copies 0
    foreach cluster [lrange $merged 1 end] {
        incr copies
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split$copies"]
        move_to_centre $copy $cluster
        [$copy findITerm CLK] connect [[$gate findITerm CLK] getNet]
        [$copy findITerm ENA] connect [[$gate findITerm ENA] getNet]
        reconnect_test_enable $copy [nearest_branch [[$gate findITerm SE] getNet] [$copy getLocation]]
        [$copy findITerm VDD] connect [$block findNet VDD]
        [$copy findITerm VSS] connect [$block findNet VSS]
        set net [odb::dbNet_create $block "[$output getName]_split$copies"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach load $cluster {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $net
        }
    }
    return $copies
}

# nets of the buffer tree that holds net, each with its parity of inverters from the root and the
# location of its driver
proc tree_branches {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    set branches {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry current level
        set driver [$current getFirstOutput]
        if {$driver ne "NULL"} {
            set place [[$driver getInst] getLocation]
        } else {
            set bterms [$current getBTerms]
            set place [expr {[llength $bterms] ? [list [[[lindex $bterms 0] getBBox] xMin] [[[lindex $bterms 0] getBBox] yMin]] : {0 0}}]
        }
        lappend branches [list $current $level $place]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV)} $master]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            lappend queue [list $output [expr {[string match INV* $master] ? !$level : $level}]]
        }
    }
    return $branches
}

proc nearest_branch {net location} {
    lassign $location x y
    set branches [tree_branches $net]
    set parity [lindex [lsearch -inline -index 0 $branches $net] 1]
    set best $net
    set best_distance inf
    foreach branch $branches {
        lassign $branch candidate level place
        if {$level != $parity} continue
        lassign $place px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    return $best
}

# A gate's test enable comes from the branch of the same tree and polarity whose driver stands
# nearest, since the branch that it had can be far off once the gate stands beside its registers.
# The tree is dont_touch from placement, so each net is opened for the one connection.
proc reconnect_test_enable {gate net} {
    set pin [$gate findITerm SE]
    foreach touched [list [$pin getNet] $net] {
        if {$touched ne "NULL"} { $touched setDoNotTouch 0 }
    }
    $pin disconnect
    $pin connect $net
    hold_test_trees 1
}

# a gate stands at the mean position of its registers, so that its own tree is short
proc move_to_centre {gate loads} {
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
        lassign $load y x
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    $gate setLocation [expr {round($sum_x / [llength $loads])}] [expr {round($sum_y / [llength $loads])}]
    $gate setPlacementStatus PLACED
}

set gate_copies 0
set split_gates 0
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set copies [split_gate $inst]
    if {$copies} {
        incr split_gates
        incr gate_copies $copies
    }
}
puts "clock: $split_gates gates split, $gate_copies copies added"

# sinks of core_clk: bank ports, flops and clock gates on the port net
set bank_pins {}
set sinks {}
foreach iterm [$root_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        dict set bank_pins [[$iterm getInst] getName] $iterm
    } else {
        lappend sinks $iterm
    }
}

# output registers
# Registers that drive an output port directly or through one gate (the reset AND) are clocked
# early, so their clock gate moves with them when they have one.
proc port_register {net depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} { return $inst }
    if {$depth == 0} { return "" }
    foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        set found [port_register [$input getNet] [expr {$depth - 1}]]
        if {$found ne ""} { return $found }
    }
    return ""
}

set early {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} continue
    if {[string match ahb_* [$bterm getName]]} continue
    set flop [port_register [$bterm getNet] 2]
    if {$flop eq ""} continue
    set clock [[$flop findITerm CLK] getNet]
    set driver [$clock getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
        dict set early [$gate getName] [$gate findITerm CLK]
    } else {
        dict set early [$flop getName] [$flop findITerm CLK]
    }
}
puts "clock: [dict size $early] output registers and gates tapped early"

# trunk
# Each trunk takes one stage for every stage length of its own path, and the shorter ones are padded
# after the leaves are built.
set root [clock_buffer $root_net $spine_x $root_y clock_root]

proc trunk_stages {points} {
    set length 0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        incr length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    return [expr {max(1, int(ceil([microns $length] / $::clock_stage_length)))}]
}

set groups {}
dict for {name iterm} $bank_pins {
    lassign [$iterm getAvgXY] found x y
    set route [lindex [dict get $bank_slots $name] 2]
    set turn_y [expr {$route eq "spine" ? $y : [dict get $channel_y $route]}]
    set points [list [list $spine_x $root_y] [list $spine_x $turn_y] [list [expr {$x - $half_column}] $turn_y] \
        [list [expr {$x - $half_column}] $y] [list $x $y]]
    set net [clock_route $root $points [trunk_stages $points] clock_$name]
    puts "clock: $name trunk of [trunk_stages $points] stages"
    $iterm disconnect
    $iterm connect $net
    dict set groups $name [list bank $net $iterm]
}

# spine taps
# Top flops take the tap of the nearest channel, so most of their path is the trunk that also feeds
# the banks. Clock gates take a tap of their own for every band of the spine, ending at the mean height
# of the band's gates, and each gate hangs from it by a buffer of its own. The trees behind the gates
# differ in depth and the tree builder does not balance them against the rest, so each gate is matched
# by padding ahead of the gate, which keeps the enable on time, and the band tap itself is never padded.
proc nearest_channel {y} {
    set best ""
    foreach {channel centre} $::channel_y {
        if {$best eq "" || abs($y - $centre) < abs($y - [dict get $::channel_y $best])} { set best $channel }
    }
    return $best
}

proc spine_tap {key} {
    if {![dict exists $::taps $key]} {
        if {[dict exists $::gate_heights $key]} {
            set heights [dict get $::gate_heights $key]
            set centre [expr {round([tcl::mathop::+ {*}$heights] / double([llength $heights]))}]
        } else {
            set centre [dict get $::channel_y [lindex [split $key _] end]]
        }
        set points [list [list $::spine_x $::root_y] [list $::spine_x $centre]]
        set net [clock_route $::root $points [trunk_stages $points] clock_$key]
        # A band's gates spread over its height, so its tap ends in one more stage at their centre and
        # no gate hangs at the far end of the last trunk stage's wire.
        if {[dict exists $::gate_heights $key]} {
            set net [clock_buffer $net $::spine_x $centre clock_${key}_centre]
        }
        dict set ::taps $key $net
    }
    return [dict get $::taps $key]
}

proc gate_band {y} {
    return gates_[expr {int([microns $y] / $::gate_band_height)}]
}

set gate_heights {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend gate_heights [gate_band $y] $y
}

set taps {}
set gate_count 0
foreach iterm $sinks {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set kind [expr {[dict exists $early [$inst getName]] ? "early" : "tap"}]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [clock_buffer [spine_tap [gate_band $y]] $x $y clock_gate[incr gate_count]]
        $iterm disconnect
        $iterm connect $net
        dict set groups gate_[$inst getName] [list ${kind}_gate $net ""]
        continue
    }
    set key ${kind}_[nearest_channel $y]
    if {![dict exists $taps $key]} { dict set groups $key [list $kind [spine_tap $key] ""] }
    $iterm disconnect
    $iterm connect [dict get $taps $key]
}
puts "clock: $gate_count gates on buffers of their own, from [llength [lsearch -all [dict keys $taps] gates_*]] band taps"

detailed_placement

# leaves
set gated {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output ne "NULL"} { lappend gated [$output getName] }
}
set leaf_nets [concat [lmap {key net} $taps { expr {[string match gates_* $key] ? [continue] : [$net getName]} }] $gated [[[$block findBTerm hclk] getNet] getName]]
clock_tree_synthesis -clk_nets $leaf_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# matching
# Each bank's flops stand at its port arrival plus the partition's insertion, and each tap's or gate's
# flops at their mean arrival. Every group is padded towards the latest group, the early ones to that
# less the advance. Stacked stages spread when legalized, so each round is measured after
# legalizing.
proc group_arrival {kind net pin {corner ss}} {
    if {$kind eq "bank"} {
        set inside [dict get $::insertion $corner]
        return [expr {[clock_arrival [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] $corner] + $inside}]
    }
    set sum 0.0
    set count 0
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|ICG)} $master]} {
                set output [expr {[string match ICG* $master] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
                if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                continue
            }
            set arrival [clock_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $corner]
            if {$arrival eq ""} continue
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : 0.0}]
}

for {set round 0} {$round < $clock_pad_rounds} {incr round} {
    set arrivals {}
    dict for {key entry} $groups {
        lassign $entry kind net pin
        dict set arrivals $key [group_arrival $kind $net $pin]
    }
    if {$round == 0} {
        set target 0.0
        dict for {key entry} $groups {
            set lead [expr {[string match early* [lindex $entry 0]] ? $output_clock_advance : 0.0}]
            set target [expr {max($target, [dict get $arrivals $key] + $lead)}]
        }
    }
    set padded 0
    dict for {key entry} $groups {
        lassign $entry kind net pin
        set goal [expr {[string match early* $kind] ? $target - $output_clock_advance : $target}]
        set gap [expr {$goal - [dict get $arrivals $key]}]
        set count [expr {$gap > $clock_stage_delay / 2 ? int(round($gap / $clock_stage_delay)) : 0}]
        if {$count > 0 || $round == 0} {
            puts [format "clock: round %d %s at %.1f ps, %.1f ps short, %d stages added" $round $key \
                [dict get $arrivals $key] $gap $count]
        }
        for {set index 0} {$index < $count} {incr index} {
            pad_clock_net $net clock_[regsub -all {\W} $key _]_pad${round}_$index
            incr padded
        }
    }
    if {!$padded} break
    detailed_placement
    estimate_parasitics -placement
}
report_clock_latency -include_internal_latency -scenes ss > $build_dir/reports/4_cts.latency

# budgets against the built tree
# The port budgets count from the mean register arrival, so the constraints are read again once the tree
# exists and before any repair.
set ::clock_tree_built 1
load_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair
repair_timing -setup -skip_pin_swap
hold_cells 1
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_limits]
hold_cells 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 4_cts
report_worst_paths 4_cts 50

# group arrivals after repair
set file [open $build_dir/reports/4_cts.groups w]
puts $file [format "%-60s %-12s %8s %8s" group kind ss ff]
dict for {key entry} $groups {
    lassign $entry kind net pin
    puts $file [format "%-60s %-12s %8.1f %8.1f" $key $kind [group_arrival $kind $net $pin] \
        [group_arrival $kind $net $pin ff]]
}
close $file
foreach corner {ss ff} {
    report_clock_latency -include_internal_latency -scenes $corner >> $build_dir/reports/4_cts.latency
}
save_stage 4_cts
