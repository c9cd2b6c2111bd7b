# prefix of the names that the change gives its nets and cells
if {![info exists ::eco_prefix]} { set ::eco_prefix eco1_ }

# The database keeps the bus brackets of a flat name escaped, as reading the netlist left them.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# A reference of the cone file names a port, a register pin, a new net or a reused one. A port stands
# for the net behind its input buffers, so the new gates load the same net as the released logic.
proc resolve {reference} {
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch $kind {
        port {
            set net [[$block findBTerm $name] getNet]
            while {[llength [$net getITerms]] == 1} {
                set inst [[lindex [$net getITerms] 0] getInst]
                if {![string match BUF* [[$inst getMaster] getName]]} break
                set net [[$inst findITerm Y] getNet]
            }
            return $net
        }
        register {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "eco: register $name is not in the database" }
            set iterm [$inst findITerm $pin]
            if {[$iterm getNet] eq "NULL"} {
                $iterm connect [odb::dbNet_create $block "$::eco_prefix[$inst getName]_$pin"]
            }
            return [$iterm getNet]
        }
        net {
            set net [$block findNet [db_name $name]]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block [db_name $name]] }
            return $net
        }
        reuse {
            if {![dict exists $::eco_reused $name]} { error "eco: reused net $name was not looked up" }
            return [dict get $::eco_reused $name]
        }
    }
    error "eco: unknown reference $reference"
}

proc cell_stem {master} {
    regsub {x[p0-9]+f?_ASAP7_75t_\w+$} $master "" stem
    return $stem
}

# whether a net carries a source, a cell pin or a port, directly or through buffers
proc carries {net source} {
    set block [ord::get_db_block]
    lassign $source name pin
    for {set hops 0} {$net ne "NULL" && $hops < 8} {incr hops} {
        if {$name eq "port"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $pin} { return 1 }
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {[$inst getName] eq [db_name $name] && [$driver getMTerm] ne "NULL"
            && [[$driver getMTerm] getName] eq $pin} {
            return 1
        }
        if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

# The first released driver that the database still has as the same kind of cell, or nothing. An
# inverter or buffer counts only while its input still carries the source that it had in synthesis.
proc released_net {drivers} {
    set block [ord::get_db_block]
    foreach driver $drivers {
        lassign $driver name pin stem source
        set inst [$block findInst [db_name $name]]
        if {$inst eq "NULL" || [cell_stem [[$inst getMaster] getName]] ne $stem} continue
        if {[llength $source] && ![carries [[$inst findITerm A] getNet] $source]} continue
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return ""
}

proc reused_references {connections} {
    set names {}
    foreach connection $connections {
        if {[lindex $connection 1] eq "reuse"} { lappend names [lindex $connection 2] }
    }
    return $names
}

# A held net (test_mode, the clock tree) is freed for the new pin alone.
proc join_net {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

# Every reused net that the new cells reach is looked up before any pin is joined. One whose released
# drivers are all gone brings the cells of its copy, which can reach further reused nets. A reused
# complement gets its own inverter. New registers are scan flops from the start, but for synchronizer
# first stages, and get their clock, enable and chain afterwards.
proc create_cones {cells registers changed reused inverter} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set entries {}
    foreach entry $reused {
        dict set entries [lindex $entry 0] [lrange $entry 1 end]
    }
    set queue {}
    foreach cell $cells {
        lappend queue {*}[reused_references [lindex $cell 2]]
    }
    foreach register $registers {
        lappend queue {*}[reused_references [lindex $register 3]]
    }
    foreach entry $changed {
        lappend queue {*}[reused_references [list $entry]]
    }

    set ::eco_reused {}
    set gates {}
    set pending {}
    set taken 0
    set complements 0
    set copied 0
    while {[llength $queue]} {
        set name [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $::eco_reused $name]} continue
        lassign [dict get $entries $name] copy_net drivers complement copy
        set source [released_net $drivers]
        if {$source eq ""} {
            incr copied
            lappend cells {*}$copy
            foreach cell $copy {
                lappend queue {*}[reused_references [lindex $cell 2]]
            }
            dict set ::eco_reused $name [resolve [list net $copy_net]]
        } elseif {$complement} {
            incr complements
            set inst [odb::dbInst_create $block [$db findMaster $inverter] [db_name ${copy_net}_inverse]]
            lappend gates $inst
            set net [resolve [list net $copy_net]]
            join_net [$inst findITerm A] $source
            join_net [$inst findITerm Y] $net
            dict set ::eco_reused $name $net
        } else {
            incr taken
            dict set ::eco_reused $name $source
        }
    }
    puts "eco: $taken reused nets taken from the release, $complements through an inverter, $copied copied"

    set made {}
    foreach cell $cells {
        lassign $cell name master connections
        if {[dict exists $made $name]} continue
        dict set made $name 1
        set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
        lappend gates $inst
        lappend pending $inst $connections
    }
    set flops {}
    foreach register $registers {
        lassign $register name master clock connections
        # a synchronizer's first stage stays a plain flop, off the chains, as the scan swap leaves it
        set cell [scan_master $master]
        if {[string match *first_stage* $name]} { set cell $master }
        set inst [odb::dbInst_create $block [$db findMaster $cell] [db_name $name]]
        lappend flops $inst
        lappend pending $inst $connections
    }
    foreach {inst connections} $pending {
        foreach connection $connections {
            set pin [lindex $connection 0]
            join_net [$inst findITerm $pin] [resolve [lrange $connection 1 end]]
        }
    }
    return [list $gates $flops]
}

proc combinational {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch]} { return 0 }
    return [expr {![regexp {^(DFF|SDF|ICG|TAP|FILL|DECAP)} [$master getName]]}]
}

proc loads {net} {
    if {$net eq "NULL"} { return 0 }
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr count }
    }
    return $count
}

# gates that drive nothing once the register inputs have moved, back through their fan-in
proc sweep {names} {
    set block [ord::get_db_block]
    set removed {}
    while {[llength $names]} {
        set net [$block findNet [lindex $names 0]]
        set names [lrange $names 1 end]
        if {$net eq "NULL" || [loads $net] > 0} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![combinational $inst]} continue
            set live 0
            set inputs {}
            foreach pin [$inst getITerms] {
                if {[$pin getSigType] ni {SIGNAL CLOCK} || [$pin getNet] eq "NULL"} continue
                if {[$pin isOutputSignal]} {
                    if {[loads [$pin getNet]] > 0} { set live 1 }
                } else {
                    lappend inputs [[$pin getNet] getName]
                }
            }
            if {$live} continue
            lappend removed [$inst getName]
            # a dead gate can still load a held net, such as the test_mode tree, which refuses the
            # disconnect that the destroy makes
            foreach pin [$inst getITerms] {
                set held_net [$pin getNet]
                if {$held_net eq "NULL" || ![$held_net isDoNotTouch]} continue
                $held_net setDoNotTouch 0
                $pin disconnect
                $held_net setDoNotTouch 1
            }
            odb::dbInst_destroy $inst
            lappend names {*}$inputs
        }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    return $removed
}

# A new gate that drives a register's D takes the place of the released gate that drove it, beside the
# register, where the full flow put it.
proc move_register_inputs {changed gates} {
    set block [ord::get_db_block]
    set new {}
    foreach inst $gates {
        dict set new $inst 1
    }
    set old {}
    set ::eco_anchors {}
    foreach entry $changed {
        set iterm [[$block findInst [lindex $entry 0]] findITerm D]
        set released [[$iterm getNet] getFirstOutput]
        lappend old [[$iterm getNet] getName]
        $iterm disconnect
        set net [resolve [lrange $entry 1 end]]
        join_net $iterm $net
        set driver [$net getFirstOutput]
        if {$released ne "NULL" && $driver ne "NULL" && [dict exists $new [$driver getInst]]
            && ![dict exists $::eco_anchors [$driver getInst]]} {
            dict set ::eco_anchors [$driver getInst] [[$released getInst] getLocation]
        }
    }
    return [sweep $old]
}

proc changed_registers {changed} {
    return [lmap entry $changed { [ord::get_db_block] findInst [lindex $entry 0] }]
}

# Each new cell starts at the mean of the placed pins that it connects to. Cells that reach only other
# new cells take their places from those in the next pass. Clock and enable trees are left out.
proc place_near_pins {insts} {
    set placed $::eco_anchors
    for {set pass 0} {$pass < 8} {incr pass} {
        foreach inst $insts {
            if {[dict exists $placed $inst]} continue
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} continue
                    if {[dict exists $placed $neighbour]} {
                        lassign [dict get $placed $neighbour] x y
                    } elseif {[lsearch -exact $insts $neighbour] < 0} {
                        lassign [$neighbour getLocation] x y
                    } else {
                        continue
                    }
                    lappend xs $x
                    lappend ys $y
                }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    lappend xs [$box xMin]
                    lappend ys [$box yMin]
                }
            }
            if {[llength $xs]} {
                dict set placed $inst [list [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
            }
        }
    }
    foreach inst $insts {
        if {![dict exists $placed $inst]} { error "eco: no placed pin near [$inst getName]" }
    }

    # The first places hang each cell off the neighbours placed before it, which strings a chain of new
    # cells (a counter's carry) out along its registers. Moving every cell to the mean of its nets'
    # centres, the new cells where they stand, pulls such chains together. A net weighs one over its
    # other pins, so that a select line to a whole word does not draw each bit's gate from its flop.
    for {set pass 0} {$pass < 30} {incr pass} {
        foreach inst $insts {
            if {[dict exists $::eco_anchors $inst]} continue
            set x_sum 0.0
            set y_sum 0.0
            set weights 0.0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
                set nxs {}
                set nys {}
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} continue
                    if {[dict exists $placed $neighbour]} {
                        lassign [dict get $placed $neighbour] x y
                    } else {
                        lassign [$neighbour getLocation] x y
                    }
                    lappend nxs $x
                    lappend nys $y
                }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    lappend nxs [$box xMin]
                    lappend nys [$box yMin]
                }
                if {[llength $nxs]} {
                    set weight [expr {1.0 / [llength $nxs]}]
                    set x_sum [expr {$x_sum + $weight * [mean $nxs]}]
                    set y_sum [expr {$y_sum + $weight * [mean $nys]}]
                    set weights [expr {$weights + $weight}]
                }
            }
            if {$weights > 0} {
                dict set placed $inst [list [expr {round($x_sum / $weights)}] [expr {round($y_sum / $weights)}]]
            }
        }
    }
    foreach inst $insts {
        $inst setLocation {*}[dict get $placed $inst]
        $inst setPlacementStatus PLACED
    }
}

proc lock_released {released} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    return $held
}

proc unlock {insts} {
    foreach inst $insts {
        $inst setPlacementStatus PLACED
    }
}

# leaf nets of the ungated tree of a clock port, with the place of each net's buffer
proc clock_leaves {port} {
    set block [ord::get_db_block]
    set root [[$block findBTerm $port] getNet]
    set leaves {}
    foreach inst [scan_flops] {
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || [dict exists $leaves $net]} continue
        lassign [clock_source $net] clock group
        if {$clock ne $port || $group ne [$root getName]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        dict set leaves $net [[$driver getInst] getLocation]
    }
    return $leaves
}

proc join_clock_leaves {registers port most} {
    set leaves [clock_leaves $port]
    set added {}
    foreach inst $registers {
        lassign [$inst getLocation] x y
        set best ""
        set nearest 1e30
        dict for {net place} $leaves {
            if {[dict exists $added $net] && [dict get $added $net] >= $most} continue
            lassign $place bx by
            set length [expr {abs($bx - $x) + abs($by - $y)}]
            if {$length < $nearest} {
                set nearest $length
                set best $net
            }
        }
        if {$best eq ""} { error "eco: no clock leaf of $port has room for [$inst getName]" }
        join_net [$inst findITerm CLK] $best
        dict incr added $best
        puts [format "eco: %s on clock leaf %s, %.1f um from its buffer" [$inst getName] [$best getName] \
            [ord::dbu_to_microns $nearest]]
    }
}

# The new flops go between the ungated scan flop of their clock nearest to them and the flop before it
# on its chain, in the order of a nearest-neighbour walk, and each takes its enable from the nearest
# released scan flop of that clock, whose enable has the flops' polarity.
proc stitch_into_chain {registers port} {
    set registers [lmap inst $registers { expr {[scan_exempt $inst] ? [continue] : $inst} }]
    set root [[[ord::get_db_block] findBTerm $port] getNet]
    set others {}
    set ungated {}
    foreach inst [scan_flops] {
        if {[lsearch -exact $registers $inst] >= 0} continue
        lassign [clock_source [[$inst findITerm CLK] getNet]] clock group
        if {$clock ne $port} continue
        lappend others $inst
        if {$group eq [$root getName]} { dict set ungated $inst 1 }
    }
    set xs [lmap inst $registers { lindex [$inst getLocation] 0 }]
    set ys [lmap inst $registers { lindex [$inst getLocation] 1 }]
    set centre [list [mean $xs] [mean $ys]]

    foreach inst $registers {
        set nearest ""
        foreach other $others {
            if {$nearest eq "" || [distance $other $inst] < [distance $nearest $inst]} { set nearest $other }
        }
        join_net [$inst findITerm SE] [[$nearest findITerm SE] getNet]
    }

    # both ends of the cut hang on the ungated tree like the new flops, so the new hops see little skew
    set target ""
    set best 1e30
    foreach inst $others {
        set driver [[[$inst findITerm SI] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![dict exists $ungated $inst] || ![dict exists $ungated [$driver getInst]]} continue
        lassign [$inst getLocation] x y
        set length [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$length < $best} {
            set best $length
            set target $inst
        }
    }
    set input [$target findITerm SI]
    set previous [$input getNet]
    set from [[$previous getFirstOutput] getInst]
    set order {}
    set left $registers
    while {[llength $left]} {
        set next [lindex $left 0]
        foreach inst $left {
            if {[distance $from $inst] < [distance $from $next]} { set next $inst }
        }
        lappend order $next
        set left [lsearch -all -inline -not -exact $left $next]
        set from $next
    }
    foreach inst $order {
        join_net [$inst findITerm SI] $previous
        set previous [[$inst findITerm QN] getNet]
    }
    $input disconnect
    join_net $input $previous
    puts "eco: [llength $order] flops stitched ahead of [$target getName]"
}

# the partition whose pin a link net reaches through its repeaters, and the layers that it plans
proc link_layers {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} {
            return [lindex [dict get $::wire_plan [$inst getName]] 0]
        }
        set net [[$inst findITerm A] getNet]
    }
    error "eco: no partition drives link [$net getName]"
}

proc touched_nets {insts changed} {
    set nets {}
    foreach inst [concat $insts [changed_registers $changed]] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [lsearch -exact $nets $net] < 0} {
                lappend nets $net
            }
        }
    }
    return $nets
}

proc destroy_wires {nets} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}

# every released cell and net is held, so that repair reaches only what the change made
proc hold_all_but {free} {
    set nets {}
    foreach inst $free {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set nets [$iterm getNet] 1 }
        }
    }
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $free $inst] < 0 && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {![dict exists $nets $net] && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    return $held
}

# hold slack at the fast corner of every endpoint under a limit, by pin name
proc hold_slacks {limit} {
    set slacks {}
    foreach path [find_timing_paths -path_delay min -corner ff -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $limit] {
        dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $slacks
}

# A released endpoint whose hold slack the change took down, by wires run beside its clock or data, gets
# a delay cell at its pin, so that the change leaves it no worse than the release had it. Endpoints with
# less than setup_floor of setup at the slow corner are left and reported.
proc mend_hold_losses {before released limit loss setup_floor cell} {
    set block [ord::get_db_block]
    set added {}
    dict for {pin slack} [hold_slacks $limit] {
        set was [expr {[dict exists $before $pin] ? [dict get $before $pin] : 2 * $limit}]
        set pin [string map {\\ ""} $pin]
        set inst [db_name [file dirname $pin]]
        if {![dict exists $released $inst] || $was - $slack < $loss} { continue }
        set setup_path [lindex [find_timing_paths -path_delay max -corner ss -to [get_pins $pin]] 0]
        set setup [expr {$setup_path eq "" ? 0 : [get_property $setup_path slack]}]
        if {$setup < $setup_floor} {
            puts "eco: hold at $pin fell from [format %.1f $was] to [format %.1f $slack] ps, left for its setup slack of [format %.1f $setup] ps"
            continue
        }
        set iterm [$block findITerm [db_name $pin]]
        set location [$iterm getAvgXY]
        set x [ord::dbu_to_microns [lindex $location 1]]
        set y [ord::dbu_to_microns [lindex $location 2]]
        set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location [list $x $y] \
                        -buffer_name ${::eco_prefix}hold -net_name ${::eco_prefix}hold_net]
        lappend added [sta::sta_to_db_inst $buffer]
        puts "eco: hold at $pin fell from [format %.1f $was] to [format %.1f $slack] ps, $cell added"
    }
    return $added
}

proc release_nets {held} {
    foreach object $held {
        $object setDoNotTouch 0
    }
}

# released cells that the change added, removed, resized or moved, fill left out, and the names of
# those removed
proc report_changes {released masters file} {
    set block [ord::get_db_block]
    set added 0
    set moved 0
    set resized 0
    set names {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(FILLER|DECAP)} $master]} continue
        set name [$inst getName]
        dict set names $name 1
        if {![dict exists $released $name]} {
            incr added
            continue
        }
        if {[dict get $released $name] ne [$inst getLocation]} { incr moved }
        if {[dict get $masters $name] ne $master} { incr resized }
    }
    set removed {}
    dict for {name place} $released {
        if {![dict exists $names $name] && ![regexp {^(FILLER|DECAP)} [dict get $masters $name]]} {
            lappend removed $name
        }
    }
    set out [open $file w]
    puts $out "cells_added $added"
    puts $out "cells_removed [llength $removed]"
    puts $out "cells_resized $resized"
    puts $out "cells_moved $moved"
    close $out
    set out [open [file rootname $file].removed w]
    puts $out [join [lsort $removed] \n]
    close $out
}

# the largest slew of the loaded corners
proc report_slew_of {pin file} {
    set out [open $file w]
    puts $out [format "slew %s %.1f ps" $pin [get_property [get_pins $pin] slew_max]]
    close $out
}
