proc scan_master {name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
        return SDFHx${drive}_ASAP7_75t_$vt
    }
    return ""
}

# the scan flop has two pins more than its plain twin, so it is created anew under the old name
proc swap_scan_flops {scan_enable} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set target [scan_master [[$inst getMaster] getName]]
        if {$target eq ""} continue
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
    puts "scan: $swapped flops swapped"
    return $swapped
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}

# chains are cut from a serpentine over vertical stripes, so each chain stays local
proc stitch_scan_chains {scan_in scan_out chains stripe_width} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [scan_flops] {
        lassign [$inst getLocation] x y
        set stripe [expr {int([ord::dbu_to_microns $x] / $stripe_width)}]
        set key [expr {$stripe % 2 ? -$y : $y}]
        lappend flops [list $stripe $key $inst]
    }
    set flops [lsort -integer -index 1 $flops]
    set flops [lsort -integer -index 0 $flops]

    set total [llength $flops]
    set first 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set previous [[$block findBTerm "$scan_in\[$chain\]"] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "${scan_in}_$chain"]
            [$block findBTerm "$scan_in\[$chain\]"] connect $previous
        }
        foreach entry [lrange $flops $first $last] {
            set inst [lindex $entry 2]
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        set port [$block findBTerm "$scan_out\[$chain\]"]
        set old [$port getNet]
        $port disconnect
        $port connect $previous
        drop_dangling_net $old
        puts "scan: chain $chain has [expr {$last - $first + 1}] flops"
        set first [expr {$last + 1}]
    }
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
