proc scan_master {name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
        return SDFHx${drive}_ASAP7_75t_$vt
    }
    return ""
}

# a chain must not shift through a crossing, so synchronizer first stages stay plain flops
proc scan_exempt {inst} {
    return [string match *first_stage* [$inst getName]]
}

proc tied_net {net} {
    if {$net eq "NULL"} { return 1 }
    set driver [$net getFirstOutput]
    return [expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}

# flops that cannot be swapped are allowed only as reset synchronizers with a live clear
proc check_unswapped {inst} {
    set master [[$inst getMaster] getName]
    if {[string match DFFASR* $master]} {
        if {[tied_net [[$inst findITerm RESETN] getNet]] && [tied_net [[$inst findITerm SETN] getNet]]} {
            fail_check "[$inst getName] is an asynchronous-reset flop with both controls tied"
        }
        return
    }
    if {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
        fail_check "[$inst getName] ($master) has no scan twin"
    }
}

# the scan flop has two pins more than its plain twin, so it is created anew under the old name
proc swap_scan_flops {scan_enable} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set swapped 0
    set exempt 0
    foreach inst [$block getInsts] {
        set target [scan_master [[$inst getMaster] getName]]
        if {$target eq ""} {
            check_unswapped $inst
            continue
        }
        if {[scan_exempt $inst]} {
            incr exempt
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set location [$inst getLocation]
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [$db findMaster $target] $name]
        $flop setLocation {*}$location
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
        }
        [$flop findITerm SE] connect $enable_net
        incr swapped
    }
    puts "scan: $swapped flops swapped, $exempt synchronizer first stages left plain"
    return $swapped
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}

# clock port and clock group of a net, traced back through buffers, inverters and clock gates
# The group is the output net of the nearest clock gate, or the port's own net for an ungated flop.
proc clock_source {net} {
    set group ""
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            if {$group eq ""} { set group [$net getName] }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $group] }
            }
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            if {$group eq ""} { set group [$net getName] }
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# a scan output of this level's own chain is tied low in the netlist, while one of a partition's chain
# is driven from the partition pin
proc own_scan_chains {scan_out} {
    set chains {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match "$scan_out\\\[*\\\]" [$bterm getName]]} continue
        regexp {\[(\d+)\]$} [$bterm getName] -> bit
        set net [$bterm getNet]
        set own 1
        while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
            set inst [$driver getInst]
            if {[[$inst getMaster] isBlock]} {
                set own 0
                break
            }
            if {![string match BUF* [[$inst getMaster] getName]]} break
            set net [[$inst findITerm A] getNet]
        }
        if {$own} { lappend chains $bit }
    }
    return [lsort -integer $chains]
}

# Within a stripe the flops of one clock group follow each other, because neighbours on a chain that
# hang on different gates or leaf buffers see the skew between them and need hold buffers. Groups go
# in the order of their mean position along the serpentine, and each is entered from its end nearer
# to the flop before it.
proc stripe_order {flops} {
    set stripes {}
    foreach entry $flops {
        lassign $entry stripe group key inst
        dict lappend stripes $stripe [list $group $key $inst]
    }
    set order {}
    set previous ""
    foreach stripe [lsort -integer [dict keys $stripes]] {
        set groups {}
        foreach entry [dict get $stripes $stripe] {
            lassign $entry group key inst
            dict lappend groups $group [list $key $inst]
        }
        set means {}
        dict for {group members} $groups {
            set sum 0.0
            foreach member $members { set sum [expr {$sum + [lindex $member 0]}] }
            lappend means [list [expr {$sum / [llength $members]}] $group]
        }
        foreach entry [lsort -real -index 0 $means] {
            set members [lsort -integer -index 0 [dict get $groups [lindex $entry 1]]]
            set members [lmap member $members { lindex $member 1 }]
            if {$previous ne ""
                && [distance $previous [lindex $members end]] < [distance $previous [lindex $members 0]]} {
                set members [lreverse $members]
            }
            lappend order {*}$members
            set previous [lindex $members end]
        }
    }
    return $order
}

proc distance {first second} {
    lassign [$first getLocation] x0 y0
    lassign [$second getLocation] x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Each clock named in CLOCK_CHAINS takes its count of the last own chains, in the order given, and
# the chains before them take the flops of the one clock left. Within a clock the chains are cut
# from a serpentine over vertical stripes, so each chain stays local.
proc stitch_scan_chains {scan_in scan_out stripe_width max_length {clock_chains {}}} {
    set chains [own_scan_chains $scan_out]
    if {![llength $chains]} {
        fail_check "no $scan_out port is left for this level's own chains"
        return
    }

    set domains {}
    set groups {}
    foreach inst [scan_flops] {
        lassign [clock_source [[$inst findITerm CLK] getNet]] clock group
        if {$clock eq ""} {
            fail_check "[$inst getName] takes its clock from no port"
            continue
        }
        lassign [$inst getLocation] x y
        set stripe [expr {int([ord::dbu_to_microns $x] / $stripe_width)}]
        set key [expr {$stripe % 2 ? -$y : $y}]
        dict lappend domains $clock [list $stripe $group $key $inst]
        dict set groups $inst $group
    }

    set assigned {}
    set last [llength $chains]
    set named [dict keys $clock_chains]
    foreach clock [lreverse $named] {
        set first [expr {$last - [dict get $clock_chains $clock]}]
        dict set assigned $clock [lrange $chains $first [expr {$last - 1}]]
        set last $first
    }
    set others [lmap clock [dict keys $domains] { expr {$clock in $named ? [continue] : $clock} }]
    if {[llength $others] > 1} {
        fail_check "flops of [join $others {, }] share the remaining chains"
    } elseif {[llength $others] == 1} {
        if {$last < 1} {
            fail_check "no chain is left for the flops of [lindex $others 0]"
        } else {
            dict set assigned [lindex $others 0] [lrange $chains 0 [expr {$last - 1}]]
        }
    }

    dict for {clock bits} $assigned {
        if {![dict exists $domains $clock]} {
            fail_check "chains $bits are kept for $clock, which clocks no scan flop"
            continue
        }
        if {![llength $bits]} {
            fail_check "no chain is kept for the flops of $clock"
            continue
        }
        set flops [stripe_order [dict get $domains $clock]]
        set total [llength $flops]
        set count [llength $bits]
        set first 0
        for {set index 0} {$index < $count} {incr index} {
            set chain [lindex $bits $index]
            set end [expr {($index + 1) * $total / $count - 1}]
            set length [expr {$end - $first + 1}]
            if {$length > $max_length} {
                fail_check "chain $chain holds $length flops, over $max_length"
            }
            set members [lrange $flops $first $end]
            stitch_chain $scan_in $scan_out $chain $members
            set changes 0
            set wire 0
            foreach previous [lrange $members 0 end-1] inst [lrange $members 1 end] {
                if {[dict get $groups $previous] ne [dict get $groups $inst]} { incr changes }
                incr wire [distance $previous $inst]
            }
            puts [format "scan: chain %d on %s has %d flops, %d clock group changes, %.0f um between flops" \
                $chain $clock $length $changes [ord::dbu_to_microns $wire]]
            set first [expr {$end + 1}]
        }
    }
}

proc stitch_chain {scan_in scan_out chain flops} {
    set block [ord::get_db_block]
    set input [$block findBTerm "$scan_in\[$chain\]"]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "${scan_in}_$chain"]
        $input connect $previous
    }
    foreach inst $flops {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$output getNet]
    }
    set port [$block findBTerm "$scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    drop_dangling_net $old
}

# the tie cell and buffer that held a scan output low go once nothing else reads them
proc drop_dangling_net {net} {
    if {$net eq "NULL"} return
    if {[llength [$net getBTerms]] > 0} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        set master [[$inst getMaster] getName]
        if {![string match TIE* $master] && ![string match BUF* $master]} continue
        set upstream [expr {[string match BUF* $master] ? [[$inst findITerm A] getNet] : "NULL"}]
        odb::dbInst_destroy $inst
        drop_dangling_net $upstream
    }
    odb::dbNet_destroy $net
}
