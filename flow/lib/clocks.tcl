# OpenROAD's tree builder takes no skew limit, and the router's hooks give its own
proc clock_tree_limits {max_skew} {
    return {}
}

# OpenROAD's hold repair pads only the ends that miss the margin, and the router's hooks ask the same
proc hold_repair_limits {} {
    return {}
}

proc pin_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc iterm_arrival {iterm} {
    return [pin_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

proc mean {values} {
    if {![llength $values]} { return 0.0 }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Arrivals are taken without derates. Each array is compared with the NEAREST flops to its clock pin.
proc report_clock_arrivals {file {nearest 24}} {
    unset_timing_derate
    set flops {}
    set gates {}
    set arrays {}
    foreach pin [get_pins -hierarchical */CLK] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set inst [sta::sta_to_db_inst $cell]
        lassign [$inst getLocation] x y
        set entry [list [get_full_name $cell] [pin_arrival $pin] $x $y]
        if {[string match ICG* $master]} {
            lappend gates $entry
        } elseif {[regexp {^(SDF|DFF)} $master]} {
            lappend flops $entry
        }
    }
    foreach pin [get_pins -hierarchical */clk] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] ne "fakeram_256x128"} continue
        lassign [[[sta::sta_to_db_inst $cell] findITerm clk] getAvgXY] - x y
        lappend arrays [list [get_full_name $cell] [pin_arrival $pin] $x $y]
    }

    set out [open $file w]
    puts $out "corner [kit_corners]"
    foreach {group entries} [list flops $flops gates $gates arrays $arrays] {
        set values [lmap entry $entries { lindex $entry 1 }]
        if {![llength $values]} continue
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        puts $out [format "%-7s %6d  min %6.1f  max %6.1f  mean %6.1f  spread %5.1f ps" $group \
            [llength $values] $low $high [mean $values] [expr {$high - $low}]]
    }
    set sinks [concat $flops $arrays]
    set values [lmap entry $sinks { lindex $entry 1 }]
    puts $out [format "skew over flops and arrays %.1f ps" \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]

    foreach array $arrays {
        lassign $array name arrival ax ay
        set distances [lmap flop $flops { list [expr {abs([lindex $flop 2] - $ax) + abs([lindex $flop 3] - $ay)}] [lindex $flop 1] }]
        set beside [lmap entry [lrange [lsort -integer -index 0 $distances] 0 [expr {$nearest - 1}]] { lindex $entry 1 }]
        puts $out [format "array %s  %.1f ps, nearest %d flops at %.1f ps mean, lead %.1f ps" \
            $name $arrival [llength $beside] [mean $beside] [expr {[mean $beside] - $arrival}]]
    }
    close $out
}

# true for a clock net that reaches its port through buffers alone
proc ungated_net {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
        set net [[$inst findITerm A] getNet]
    }
    return [expr {[llength [$net getBTerms]] > 0}]
}
