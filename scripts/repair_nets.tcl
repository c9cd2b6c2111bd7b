set release $::env(RELEASE_BUILD)
set design $release/boyle_dir
set kit $release/kit
set output $::env(REPAIR_TSV)

# REPAIR_KEEP names the repair buffers left in place: all of them on the sign-off extraction, none, or
# those from placement (and the clock stage) with the routing stage's and later ones taken out
set keep $::env(REPAIR_KEEP)
if {$keep ni {all none placement}} {
    error "REPAIR_KEEP must be all, none or placement, not '$keep'"
}

# views at SS
foreach lef [lsort [glob $kit/lef/*.lef]] { read_lef $lef }
read_lef $release/dir_bank/views/dir_bank.lef
foreach lib [lsort [glob $kit/lib/ss/*.lib]] { read_liberty $lib }
read_liberty $release/dir_bank/views/dir_bank_ss.lib
read_def $design/6_final.def
read_sdc [file dirname [info script]]/../constraints/boyle_dir.func.sdc
source $kit/setRC.tcl
if {$keep eq "all"} {
    read_spef $release/signoff/boyle_dir/parasitics/SS.spef
}

# The case analysis holds both test ports at 0, and a constant net carries no slew, so it is lifted to
# time the scan_en and test_mode trees like any other net.
unset_case_analysis [get_ports {scan_en test_mode}]

# stage of each repair buffer, by the first netlist that holds its name
set repair_pattern {^(rebuffer|load_slew|max_length|fanout|max_cap|split|wire)[0-9]+$}
set stage [dict create]
foreach {name file} {placement 3_place.v clock 4_cts.v routing 5_route.v later 6_final.v} {
    set handle [open $design/$file]
    set text [read $handle]
    close $handle
    set pattern {^\s*\w+\s+((?:rebuffer|load_slew|max_length|fanout|max_cap|split|wire)[0-9]+)\s*\(}
    foreach {- instance} [regexp -all -inline -line $pattern $text] {
        if {![dict exists $stage $instance]} { dict set stage $instance $name }
    }
}
unset text

set repair {}
set area_of [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $repair_pattern [$inst getName]]} continue
    lappend repair [$inst getName]
    set master [$inst getMaster]
    dict set area_of [$inst getName] [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}
foreach name $repair {
    if {![dict exists $stage $name]} { error "$name is in 6_final.def but in none of the netlists" }
}
puts "repair buffers: [llength $repair]"

# test trees, traced from the port through buffers and inverters as the cell census does
set tree [dict create]
foreach port {scan_en test_mode} {
    set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            if {[dict exists $tree [$inst getName]]} continue
            dict set tree [$inst getName] $port
            lappend queue [[$inst findITerm Y] getNet]
        }
    }
}

proc is_repair {pin} {
    if {[get_property $pin is_port]} { return 0 }
    regexp $::repair_pattern [get_full_name [get_cells -of_objects $pin]]
}

proc cell_name {pin} {
    get_full_name [get_cells -of_objects $pin]
}

# a port pin gives no net through get_nets, so its net is found by name
proc pin_net {pin} {
    if {[get_property $pin is_port]} {
        return [get_nets [[[[ord::get_db_block] findBTerm [get_full_name $pin]] getNet] getName]]
    }
    get_nets -of_objects $pin
}

proc net_driver {net} {
    set pins [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $pins]} { return [lindex $pins 0] }
    set ports [get_ports -of_objects $net -filter "direction == input"]
    if {[llength $ports]} { return [sta::get_port_pin [lindex $ports 0]] }
    error "net [get_full_name $net] has no driver"
}

proc net_sinks {net} {
    set sinks [get_pins -of_objects $net -filter "direction == input"]
    foreach port [get_ports -of_objects $net -filter "direction == output"] {
        lappend sinks [sta::get_port_pin $port]
    }
    return $sinks
}

proc worst_delay {from to} {
    set worst 0.0
    foreach edge [get_timing_edges -from $from -to $to] {
        foreach value [list [get_property $edge delay_max_rise] [get_property $edge delay_max_fall]] {
            if {[string is double -strict $value] && $value > $worst} { set worst $value }
        }
    }
    return $worst
}

proc driver_delay {pin} {
    if {[get_property $pin is_port]} { return 0.0 }
    set worst 0.0
    foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
        set worst [expr {max($worst, [worst_delay $input $pin])}]
    }
    return $worst
}

proc pin_xy {pin} {
    if {[get_property $pin is_port]} {
        set box [[sta::sta_to_db_port [get_ports [get_full_name $pin]]] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} { error "no location for [get_full_name $pin]" }
    return [list $x $y]
}

# Walks from a driver through repair buffers to the loads of the original net. With measure set it adds
# the worst slew at the loads and at every sink, and the delay from the driver pin to the farthest load
# as the worse edge of each wire and buffer summed along the way.
proc walk {driver measure} {
    set buffers {}
    set pieces {}
    set loads {}
    set load_slew 0.0
    set sink_slew 0.0
    set farthest 0.0
    set own 0.0
    if {$measure} { set own [driver_delay $driver] }
    set queue [list $driver 0.0]
    while {[llength $queue]} {
        set queue [lassign $queue from arrival]
        set net [pin_net $from]
        lappend pieces [get_full_name $net]
        foreach sink [net_sinks $net] {
            if {$measure} {
                set slew [get_property $sink slew_max]
                set sink_slew [expr {max($sink_slew, $slew)}]
                set at [expr {$arrival + [worst_delay $from $sink]}]
            }
            if {[is_repair $sink]} {
                set buffer [cell_name $sink]
                lappend buffers $buffer
                set out [get_pins $buffer/Y]
                set next 0.0
                if {$measure} { set next [expr {$at + [worst_delay $sink $out]}] }
                lappend queue $out $next
                continue
            }
            lappend loads $sink
            if {$measure} {
                set load_slew [expr {max($load_slew, $slew)}]
                set farthest [expr {max($farthest, $at)}]
            }
        }
    }
    return [dict create buffers $buffers pieces $pieces loads $loads load_slew $load_slew \
        sink_slew $sink_slew driver_delay $own net_delay $farthest]
}

# original driver of every buffered net
set roots [dict create]
set root_of [dict create]
foreach name $repair {
    set path {}
    set current $name
    while {1} {
        if {[dict exists $root_of $current]} {
            set root [dict get $root_of $current]
            break
        }
        lappend path $current
        set net [get_nets -of_objects [get_pins $current/A]]
        set driver [net_driver $net]
        if {![is_repair $driver]} {
            set root [get_full_name $net]
            if {![dict exists $roots $root]} { dict set roots $root $driver }
            break
        }
        set current [cell_name $driver]
    }
    foreach buffer $path { dict set root_of $buffer $root }
}
puts "buffered nets: [dict size $roots]"

# tree of each net before any change
set trees [dict create]
set piece_of [dict create]
dict for {root driver} $roots {
    set found [walk $driver [expr {$keep eq "all"}]]
    dict set trees $root $found
    foreach piece [dict get $found pieces] { dict set piece_of [string map {\\ ""} $piece] $root }
}
set covered 0
dict for {root found} $trees { incr covered [llength [dict get $found buffers]] }
if {$covered != [llength $repair]} {
    error "the trees hold $covered repair buffers, the layout [llength $repair]"
}

# routed length per layer of every piece, from the final DEF
set layers {M2 M3 M4 M5 M6 M7}
set routed [dict create]
set handle [open $design/6_final.def]
set inside 0
set current ""
while {[gets $handle line] >= 0} {
    if {!$inside} {
        if {[string match "NETS *" $line]} { set inside 1 }
        continue
    }
    if {[string match "END NETS*" $line]} break
    if {[regexp {^\s*-\s+(\S+)} $line - name]} {
        set key [string map {\\ ""} $name]
        set current [expr {[dict exists $piece_of $key] ? [dict get $piece_of $key] : ""}]
        continue
    }
    if {$current eq ""} continue
    set point {\(\s+(\S+)\s+(\S+)(?:\s+\S+)?\s+\)}
    if {[regexp "(?:ROUTED|NEW)\\s+(M\\d+)\\s+$point\\s+$point" $line - layer x1 y1 x2 y2]} {
        if {$x2 eq "*"} { set x2 $x1 }
        if {$y2 eq "*"} { set y2 $y1 }
        dict incr routed "$current $layer" [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    }
}
close $handle

proc routed_length {root layer} {
    if {[dict exists $::routed "$root $layer"]} { return [dict get $::routed "$root $layer"] }
    return 0
}

proc main_layer {root} {
    set best M2
    foreach layer $::layers {
        if {[routed_length $root $layer] > [routed_length $root $best]} { set best $layer }
    }
    return $best
}

# parasitics
set measured [dict create]
set kept 0
if {$keep eq "all"} {
    set measured $trees
} else {
    # Each buffer's two nets are joined into one. A port keeps its own net, so where the output side
    # holds a port the input side moves over to it, and a buffer between two ports stays.
    foreach name $repair {
        if {$keep eq "placement" && [dict get $stage $name] in {placement clock}} continue
        set in_pin [get_pins $name/A]
        set out_pin [get_pins $name/Y]
        set in [get_nets -of_objects $in_pin]
        set out [get_nets -of_objects $out_pin]
        if {[llength [get_ports -of_objects $out]]} {
            if {[llength [get_ports -of_objects $in]]} {
                incr kept
                continue
            }
            set from $in
            set to $out
            set moved [lsearch -all -inline -not -exact [get_pins -of_objects $in] $in_pin]
        } else {
            set from $out
            set to $in
            set moved [lsearch -all -inline -not -exact [get_pins -of_objects $out] $out_pin]
        }
        foreach pin $moved {
            disconnect_pin $from $pin
            connect_pin $to $pin
        }
        delete_instance [get_cells $name]
        delete_net $from
    }
    puts "buffers kept between ports: $kept"

    # each net is estimated by placement with the RC of the layer that carries most of its routed wire
    foreach layer $layers {
        set_wire_rc -signal -layer $layer
        estimate_parasitics -placement
        dict for {root driver} $roots {
            if {[main_layer $root] ne $layer} continue
            dict set measured $root [walk $driver 1]
        }
    }
}

# one row per original net
proc number {value} { format %.2f $value }

set handle [open $output w]
puts $handle [join [list net keep driver driver_cell tree loads ports partition_pins gate_enables hpwl_um \
    routed_um {*}$layers main_layer buffers placement clock routing later rebuffer_placement area_um2 \
    remaining load_slew_ps sink_slew_ps driver_delay_ps net_delay_ps] \t]
dict for {root driver} $roots {
    set found [dict get $trees $root]
    set now [dict get $measured $root]

    set ports {}
    set partition_pins {}
    set gate_enables 0
    set points [list [pin_xy $driver]]
    foreach pin [list $driver {*}[dict get $found loads]] {
        set name [get_full_name $pin]
        if {[get_property $pin is_port]} {
            lappend ports $name
        } elseif {[string match u_bank* $name]} {
            lappend partition_pins $name
        } elseif {[regexp {^(input|output)[0-9]+$} [cell_name $pin]]} {
            # a port buffer stands between the port and the net
            set side [expr {$pin eq $driver ? "A" : "Y"}]
            foreach port [get_ports -of_objects [get_nets -of_objects [get_pins [cell_name $pin]/$side]]] {
                lappend ports [get_full_name $port]
            }
        }
        if {$pin ne $driver} { lappend points [pin_xy $pin] }
    }
    foreach pin [dict get $found loads] {
        if {![get_property $pin is_port] && [get_property $pin lib_pin_name] eq "ENA"
            && [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            incr gate_enables
        }
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]

    set counts [dict create placement 0 clock 0 routing 0 later 0]
    set rebuffers 0
    set area 0.0
    set tree_port ""
    foreach buffer [dict get $found buffers] {
        dict incr counts [dict get $stage $buffer]
        if {[string match rebuffer* $buffer] && [dict get $stage $buffer] eq "placement"} { incr rebuffers }
        if {[dict exists $tree $buffer]} { set tree_port [dict get $tree $buffer] }
        set area [expr {$area + [dict get $area_of $buffer]}]
    }

    set total 0
    set lengths {}
    foreach layer $layers {
        set length [routed_length $root $layer]
        incr total $length
        lappend lengths [number [expr {$length / 1000.0}]]
    }

    if {[get_property $driver is_port]} {
        set driver_cell port
    } else {
        set driver_cell [get_property [get_cells -of_objects $driver] ref_name]
    }
    puts $handle [join [list $root $keep [get_full_name $driver] $driver_cell $tree_port \
        [llength [dict get $found loads]] [join $ports ,] [join $partition_pins ,] $gate_enables \
        [number $hpwl] [number [expr {$total / 1000.0}]] {*}$lengths [main_layer $root] \
        [llength [dict get $found buffers]] {*}[dict values $counts] $rebuffers [number $area] \
        [llength [dict get $now buffers]] [number [dict get $now load_slew]] [number [dict get $now sink_slew]] \
        [number [dict get $now driver_delay]] [number [dict get $now net_delay]]] \t]
}
close $handle
puts "wrote $output: [dict size $roots] nets"
