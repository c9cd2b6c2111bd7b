# OpenROAD keeps no routing layers for single nets, and the router's hooks give them
proc plan_net_layers {nets layers} {
}

# OpenROAD's design repair has no edge rule of its own for nets near hardened blocks, and the router's
# hooks turn the router's off
proc plan_edges {} {
}

proc sta_net {net} {
    return [get_nets -quiet [string map {\\ \\\\ [ \\[ ] \\]} [$net getName]]]
}

proc path_length {points} {
    set total 0.0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        set total [expr {$total + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    return $total
}

proc path_point {points distance} {
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $length || $to eq [lindex $points end]} {
            set share [expr {$length > 0 ? min(1.0, $distance / $length) : 0.0}]
            return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
        }
        set distance [expr {$distance - $length}]
    }
}

# The first repeater stands at the driver, so that the driver's own cell, often a small one, drives no
# long wire, and the rest follow at equal steps along the path to the load.
proc place_repeaters {net load points count master name} {
    set block [ord::get_db_block]
    set total [path_length $points]
    set input $net
    set nets [list $net]
    $load disconnect
    for {set index 1} {$index <= $count} {incr index} {
        lassign [path_point $points [expr {$total * ($index - 1) / $count}]] x y
        set inst [odb::dbInst_create $block $master ${name}_$index]
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $input
        set output [odb::dbNet_create $block ${name}_${index}_net]
        [$inst findITerm Y] connect $output
        [$inst findITerm VDD] connect [$block findNet VDD]
        [$inst findITerm VSS] connect [$block findNet VSS]
        $inst setDoNotTouch 1
        lappend nets $output
        set input $output
    }
    $load connect $input
    return $nets
}
