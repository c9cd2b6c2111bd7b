source [file dirname [info script]]/setup.tcl
open_stage 2_floorplan

set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# link registers
# The registers that drive a bank's inputs or take its outputs are found from the bank's pins, and each
# group is held in a region where its links meet the spine, so that no link turns back along the spine.
# Each west column bank joins the channel below it and widens that region over its own pins.
proc register_neighbours {iterm depth} {
    set found {}
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth == 0} { return $found }
    if {[$iterm isInputSignal]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return $found }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} { return [list $inst] }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { lappend found {*}[register_neighbours $input [expr {$depth - 1}]] }
        }
        return $found
    }
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[[$inst getMaster] isSequential]} {
            lappend found $inst
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { lappend found {*}[register_neighbours $output [expr {$depth - 1}]] }
        }
    }
    return $found
}

proc link_registers {bank} {
    set found {}
    foreach iterm [$bank getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        # nets shared by the banks (reset, scan enable) belong to no single link
        set shared 0
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] isBlock] && [$other getInst] ne $bank} { set shared 1 }
        }
        if {$shared} continue
        foreach inst [register_neighbours $iterm $::link_logic_depth] { dict set found [$inst getName] $inst }
    }
    return [dict values $found]
}
set reach [ord::microns_to_dbu $link_region_reach]
set spine_x [[[lindex [partitions] 0] getBBox] xMin]
set core [$block getCoreArea]
set channel_row {south 0 middle 1 north 2}
set meeting {}
dict for {name slot} $bank_slots {
    lassign $slot column row route
    if {$route eq "spine"} { set route [lindex [dict keys $channel_row] $row] }
    dict lappend meeting $route $name
}
set row_bottoms [lsort -integer -unique [lmap bank [partitions] { [$bank getBBox] yMin }]]
set row_tops [lsort -integer -unique [lmap bank [partitions] { [$bank getBBox] yMax }]]

# a register that two meeting places share stays free
set owner {}
dict for {channel members} $meeting {
    foreach name $members {
        foreach inst [link_registers [$block findInst $name]] { dict lappend owner [$inst getName] $channel }
    }
}

dict for {channel members} $meeting {
    set row [dict get $channel_row $channel]
    set low [expr {$row ? [lindex $row_tops [expr {$row - 1}]] : [$core yMin]}]
    set high [lindex $row_bottoms $row]
    set channel_low $low
    set channel_high $high
    foreach name $members {
        set bank [$block findInst $name]
        if {[[$bank getBBox] xMin] != $spine_x} continue
        foreach iterm [$bank getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} continue
            set box [$iterm getBBox]
            set low [expr {min($low, [$box yMin])}]
            set high [expr {max($high, [$box yMax])}]
        }
    }
    set low [expr {max([$core yMin], $low - $reach)}]
    set high [expr {$high + $reach}]

    set region [odb::dbRegion_create $block links_$channel]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$core xMin] $low $spine_x $high
    odb::dbBox_create $region $spine_x $channel_low [expr {$spine_x + $reach}] $channel_high
    set group [odb::dbGroup_create $region links_$channel]
    set count 0
    dict for {name channels} $owner {
        if {[lsort -unique $channels] ne $channel} continue
        $group addInst [$block findInst $name]
        incr count
    }
    puts "place: $count link registers of $members held at the $channel channel, y [microns $low] to [microns $high]"
}

# first placement, for stitching
# Only the spine and the channels have rows, and the notch carries a hard blockage, so the top logic
# cannot land over a partition or in the notch. The partitions' chains pass through to their own ports.
global_placement -density $place_density -skip_initial_place
stitch_scan_chains scan_in scan_out $scan_stripe_width $scan_max_length $scan_clock_chains
finish_checks

# placement
global_placement -timing_driven -density $place_density

# repair and legalize
# scan_en reaches every flop, so its fanout bound builds the tree that shift needs
set_max_fanout $scan_enable_fanout [current_design]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 3_place
report_worst_paths 3_place 50
save_stage 3_place

# channel congestion
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -allow_congestion -congestion_report_file $build_dir/reports/3_place.congestion.rpt

# first column crossings
# Every net whose route guides cross the middle of the west partition column on a horizontal layer is
# counted, by channel, against the usable tracks there.
set block [ord::get_db_block]
set first_column [lindex [partitions] 0]
set box [$first_column getBBox]
set cut [expr {([$box xMin] + [$box xMax]) / 2}]
set crossings {}
foreach net [$block getNets] {
    set channels {}
    foreach guide [$net getGuides] {
        set area [$guide getBox]
        if {[$area xMin] > $cut || [$area xMax] < $cut} continue
        if {[[$guide getLayer] getDirection] ne "HORIZONTAL"} continue
        dict set channels [expr {round([microns [$area yMin]] / 10) * 10}] 1
    }
    foreach channel [dict keys $channels] { dict incr crossings $channel }
}
set file [open $build_dir/reports/3_place.crossings w]
foreach channel [lsort -integer [dict keys $crossings]] {
    puts $file "y $channel um: [dict get $crossings $channel] nets"
}
close $file
