# Each link of a bank runs up or down the spine to the bank's channel and along it, on the layers that
# the plan gives the bank. A link longer than its driver can reach gets a repeater at the driver and
# the rest at equal steps of at most the planned spacing.
set link_pins {req_valid req_data res_credit recall_credit rst_n res_valid res_data req_credit wb_credit}

# the bank's link nets with one load in the top, as {net bank_pin top_pin}
proc link_nets {bank} {
    set found {}
    foreach iterm [$bank getITerms] {
        if {[regsub {\[\d+\]$} [[$iterm getMTerm] getName] {}] ni $::link_pins} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
        set other [lindex [lmap pin [$net getITerms] { expr {[$pin getInst] eq $bank ? [continue] : $pin} }] 0]
        lappend found [list $net $iterm $other]
    }
    return $found
}

# layers first, so that timing-driven placement estimates the links on them
proc plan_link_layers {} {
    foreach bank [partitions] {
        set layers [lindex [dict get $::wire_plan [$bank getName]] 0]
        plan_net_layers [lmap link [link_nets $bank] { sta_net [lindex $link 0] }] $layers
    }
}

proc plan_link_repeaters {} {
    set bottoms [row_edges bottom]
    set tops [row_edges top]
    set channel_y [dict create south [expr {[lindex $bottoms 0] / 2}] \
        middle [expr {([lindex $tops 0] + [lindex $bottoms 1]) / 2}] \
        north [expr {([lindex $tops 1] + [lindex $bottoms 2]) / 2}]]

    set report [open $::build_dir/reports/wire_plan.rpt w]
    puts $report [format "%-8s %-7s %-6s %-20s %7s %5s %9s %9s" bank route layers repeater spacing nets repeaters longest]
    foreach bank [partitions] {
        set name [$bank getName]
        set route [lindex [dict get $::bank_slots $name] 2]
        lassign [dict get $::wire_plan $name] layers repeater spacing
        set master [[ord::get_db] findMaster $repeater]
        set planned {}
        set placed 0
        set longest 0.0
        set serial 0
        foreach link [link_nets $bank] {
            lassign $link net iterm other
            lassign [$iterm getAvgXY] found bank_x bank_y
            lassign [$other getAvgXY] found top_x top_y

            # the path from the spine end to the partition pin
            if {$route eq "spine"} {
                set points [list [list $top_x $top_y] [list $top_x $bank_y] [list $bank_x $bank_y]]
            } else {
                set y [dict get $channel_y $route]
                set points [list [list $top_x $top_y] [list $top_x $y] [list $bank_x $y] [list $bank_x $bank_y]]
            }
            set load $iterm
            if {[$iterm isOutputSignal]} {
                set points [lreverse $points]
                set load $other
            }

            set length [microns [expr {round([path_length $points])}]]
            set longest [expr {max($longest, $length)}]
            set count [expr {$length > $::driver_reach ? int(ceil($length / $spacing)) : 0}]
            if {$count > 0} {
                lappend planned {*}[place_repeaters $net $load $points $count $master repeater_${name}_[incr serial]]
                incr placed $count
            } else {
                lappend planned $net
            }
        }
        plan_net_layers [lmap net $planned { sta_net $net }] $layers
        puts $report [format "%-8s %-7s %-6s %-20s %7.0f %5d %9d %9.1f" $name $route $layers $repeater $spacing \
            [expr {[llength $planned] - $placed}] $placed $longest]
    }
    close $report
}

# a link net of the plan: on a partition's link pin or on a planned repeater
proc planned_link {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match repeater_u_bank* [$inst getName]]} { return 1 }
        if {[[$inst getMaster] getName] eq $::bank_master
                && [regsub {\[\d+\]$} [[$iterm getMTerm] getName] {}] in $::link_pins} { return 1 }
    }
    return 0
}
