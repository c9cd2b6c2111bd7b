set level $::env(CHECK_LEVEL)
set design $::env(CHECK_DESIGN)
set report_file $::env(CHECK_REPORT)
set chain_file $::env(CHECK_CHAINS)
set kit_dir $::env(KIT_DIR)

file mkdir [file dirname $report_file]
file delete -force $chain_file
set report [open $report_file w]
set failures 0
set items 0

proc result {verdict item detail} {
    incr ::items
    if {$verdict eq "FAIL"} { incr ::failures }
    set line [format "%-4s %-22s %s" $verdict $item [string map {\\ {}} $detail]]
    puts $line
    puts $::report $line
}

proc note {text} {
    puts "     $text"
    puts $::report "     $text"
}

proc finish {} {
    set verdict [expr {$::failures ? "FAIL" : "PASS"}]
    set line "$verdict floorplan $::level: $::failures of $::items items failed ([file tail $::design])"
    puts $line
    puts $::report $line
    close $::report
    exit [expr {$::failures ? 1 : 0}]
}

proc um {dbu} {
    return [format %.3f [ord::dbu_to_microns $dbu]]
}

proc layer_number {name} {
    if {[regexp {^M(\d+)$} $name -> number]} { return $number }
    return 0
}

# flow settings, read as plain assignments so that no flow code runs here
proc read_settings {file} {
    set settings {}
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^set\s+(\w+)\s+(.+?)\s*$} $line -> name value]} { dict set settings $name $value }
    }
    close $handle
    return $settings
}

proc setting {name} {
    if {[dict exists $::settings $name]} { return [dict get $::settings $name] }
    return ""
}

# inputs
foreach file [list $design signoff/$level.limits.toml flow/$level/setup.tcl] {
    if {![file readable $file]} {
        result FAIL input "$file is missing"
        finish
    }
}
set settings [read_settings flow/$level/setup.tcl]

set handle [open signoff/$level.limits.toml]
set limits [read $handle]
close $handle
if {![regexp -line {^top_layer\s*=\s*"(M\d+)"} $limits -> top_layer]} {
    result FAIL input "signoff/$level.limits.toml names no top_layer"
    finish
}

if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $kit_dir/lef/fakeram_256x128.lef
    if {[info exists ::env(EXTRA_LEFS)]} {
        foreach lef $::env(EXTRA_LEFS) { read_lef $lef }
    }
    read_def $design
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    result FAIL input "$design holds no placed design"
    finish
}
set die [$block getDieArea]

# cells by kind
set macros {}
set cells {}
set physical {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
set logic 0
set placed_logic 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    lappend cells $inst
    if {[$master getType] in $physical} continue
    incr logic
    if {[$inst isPlaced]} { incr placed_logic }
}
# chains are stitched after the first global placement, so a database with its logic placed must have them
set logic_placed [expr {$logic > 0 && $placed_logic > $logic / 2}]

proc grown {box dx dy} {
    return [list [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] [expr {[$box xMax] + $dx}] \
        [expr {[$box yMax] + $dy}]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# pin side of a macro, from its signal pin shapes against its centre
proc pin_side {inst} {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
        incr count
    }
    if {$count == 0} { return none }
    return [expr {$sum / $count > $centre ? "east" : "west"}]
}

# lower or upper half of a macro that holds its signal pins
proc pin_end {inst} {
    set box [$inst getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set sum [expr {$sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    if {$count == 0} { return none }
    return [expr {$sum / $count > $centre ? "upper" : "lower"}]
}

# utilization
if {$level eq "dir_bank"} {
    set row_area 0.0
    set hard {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} { lappend hard [box_list [$blockage getBBox]] }
    }
    foreach row [$block getRows] {
        set box [box_list [$row getBBox]]
        lassign $box x0 y0 x1 y1
        set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
        foreach blocked $hard {
            lassign $blocked bx0 by0 bx1 by1
            set dx [expr {min($x1, $bx1) - max($x0, $bx0)}]
            set dy [expr {min($y1, $by1) - max($y0, $by0)}]
            if {$dx > 0 && $dy > 0} { set area [expr {$area - double($dx) * $dy}] }
        }
        set row_area [expr {$row_area + $area}]
    }
    set cell_area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        if {[$master getType] in $physical} continue
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
    set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    if {$row_area <= 0} {
        result FAIL utilization "the design has no rows"
    } else {
        set utilization [expr {100.0 * $cell_area / $row_area}]
        set detail [format "%.1f%%, %.0f um2 of cells in %.0f um2 of rows, target 54%% within one point" \
            $utilization [expr {$cell_area / $scale}] [expr {$row_area / $scale}]]
        result [expr {$utilization >= 53.0 && $utilization <= 55.0 ? "PASS" : "FAIL"}] utilization $detail
    }
}

# keep-outs
set halo_x [setting array_halo_x]
set halo_y [setting array_halo_y]
if {$halo_x eq ""} { set halo_x 0 }
if {$halo_y eq ""} { set halo_y 0 }
set zones {}
foreach inst $macros {
    dict set zones [$inst getName] [grown [$inst getBBox] [ord::microns_to_dbu $halo_x] [ord::microns_to_dbu $halo_y]]
}
set index 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    dict set zones "blockage $index" [box_list [$blockage getBBox]]
    incr index
}
set intruders {}
foreach inst $cells {
    if {![$inst isPlaced]} continue
    set box [box_list [$inst getBBox]]
    dict for {name zone} $zones {
        if {[overlaps $box $zone]} { dict lappend intruders $name [$inst getName] }
    }
}
dict for {name zone} $zones {
    if {[dict exists $intruders $name]} {
        set found [dict get $intruders $name]
        result FAIL keep-out "$name: [llength $found] cells inside, first [lindex $found 0]"
    } else {
        set margin [expr {$halo_x || $halo_y ? ", halo $halo_x um east-west and $halo_y um north-south" : ""}]
        result PASS keep-out "$name: clear of cells$margin"
    }
}
if {[llength $zones] == 0} {
    result FAIL keep-out "no macro or blockage found"
}

# outline edges, from the die polygon so that the notch edges are known
set points [[$block getDieAreaPolygon] getPoints]
set edges {}
set count [llength $points]
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x0 y0
    lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
    if {$x0 == $x1} {
        set name [expr {$x0 == [$die xMin] ? "west" : ($x0 == [$die xMax] ? "east" : "notch")}]
        lappend edges [list $name x $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
    } else {
        set name [expr {$y0 == [$die yMin] ? "south" : ($y0 == [$die yMax] ? "north" : "notch")}]
        lappend edges [list $name y $y0 [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
    }
}

# a pin is on an edge when one of its shapes touches it, the notch edges included, where the data
# array's pins abut
proc pin_edge {bterm} {
    set sides {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set side "on no edge"
            foreach edge $::edges {
                lassign $edge name axis position low high
                if {$axis eq "x"} {
                    set touches [expr {([$box xMin] == $position || [$box xMax] == $position) \
                        && [$box yMin] >= $low && [$box yMax] <= $high}]
                } else {
                    set touches [expr {([$box yMin] == $position || [$box yMax] == $position) \
                        && [$box xMin] >= $low && [$box xMax] <= $high}]
                }
                if {$touches} {
                    set side $name
                    break
                }
            }
            lappend sides $side
        }
    }
    if {[llength $sides] == 0} { return unplaced }
    return [lindex [lsort -unique $sides] 0]
}

# pin sides
if {$level eq "dir_bank"} {
    set sides {{*} east}
} else {
    set sides {
        {core_clk hclk core_rst_n xrq* xrs*} west
        {dac_*} notch
        {orc_* ahb_* hresetn slice_id* scan_en test_mode scan_in* scan_out*} south
    }
}
set misplaced {}
set checked {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected ""
    foreach {patterns side} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set expected $side }
        }
        if {$expected ne ""} break
    }
    set actual [pin_edge $bterm]
    if {$expected eq ""} {
        dict lappend misplaced unlisted "$name ($actual)"
        continue
    }
    dict incr checked $expected
    if {$actual ne $expected} { dict lappend misplaced $expected "$name ($actual)" }
}
foreach {patterns side} $sides {
    set total [expr {[dict exists $checked $side] ? [dict get $checked $side] : 0}]
    if {[dict exists $misplaced $side]} {
        set wrong [dict get $misplaced $side]
        result FAIL "pins $side" "[llength $wrong] of $total off the $side edge: [lrange $wrong 0 4]"
    } elseif {$total == 0} {
        result FAIL "pins $side" "no port matches $patterns"
    } else {
        result PASS "pins $side" "$total ports"
    }
}
if {[dict exists $misplaced unlisted]} {
    result FAIL "pins unlisted" "ports with no planned edge: [lrange [dict get $misplaced unlisted] 0 4]"
}

# macro orientation
if {$level eq "dir_bank"} {
    set expected {tag east time west}
    set found {}
    foreach inst $macros {
        set name [$inst getName]
        set kind [expr {[string match -nocase *tag* $name] ? "tag" : ([string match -nocase *time* $name] ? "time" : "")}]
        if {$kind eq ""} {
            result FAIL orientation "$name is neither a tag nor a time array"
            continue
        }
        dict lappend found $kind $inst
        set side [pin_side $inst]
        set verdict [expr {$side eq [dict get $expected $kind] ? "PASS" : "FAIL"}]
        result $verdict orientation "$name ($kind) [$inst getOrient], pins face $side"
    }
    foreach kind {tag time} {
        set count [expr {[dict exists $found $kind] ? [llength [dict get $found $kind]] : 0}]
        if {$count != 2} { result FAIL orientation "$count $kind arrays, 2 expected" }
    }
    if {[dict exists $found tag] && [dict exists $found time]} {
        set tag_east [tcl::mathfunc::max {*}[lmap inst [dict get $found tag] { [$inst getBBox] xMax }]]
        set time_west [tcl::mathfunc::min {*}[lmap inst [dict get $found time] { [$inst getBBox] xMin }]]
        set column [expr {$time_west - $tag_east}]
        set verdict [expr {$tag_east < $time_west ? "PASS" : "FAIL"}]
        result $verdict "array columns" "tag arrays west of the time arrays, [um $column] um between pin edges"
    }
} else {
    # lower-left corner in um, orientation, and the edge and end of the pin band
    set plan {
        u_bank0 {24 12 R180 west upper} u_bank1 {110 12 R180 west upper}
        u_bank2 {196 12 MY west lower} u_bank3 {282 12 MY west lower}
        u_bank4 {24 196 MY west lower} u_bank5 {110 196 R180 west upper}
        u_bank6 {24 380 MY west lower} u_bank7 {110 380 MY west lower}
    }
    set placed {}
    foreach inst $macros {
        dict set placed [$inst getName] $inst
    }
    dict for {name entry} $plan {
        lassign $entry x y orient face end
        if {![dict exists $placed $name]} {
            result FAIL partition "$name is missing"
            continue
        }
        set inst [dict get $placed $name]
        set box [$inst getBBox]
        set dx [expr {abs([ord::dbu_to_microns [$box xMin]] - $x)}]
        set dy [expr {abs([ord::dbu_to_microns [$box yMin]] - $y)}]
        set side [pin_side $inst]
        set band [pin_end $inst]
        set verdict [expr {[$inst getOrient] eq $orient && $side eq $face && $band eq $end && $dx <= 0.5 \
            && $dy <= 0.5 ? "PASS" : "FAIL"}]
        result $verdict partition "$name [$inst getOrient] at [um [$box xMin]], [um [$box yMin]], pins on the\
            $side edge, $band part (plan $x, $y, $orient, $face, $end)"
    }
}

# channel widths
# Every gap from a partition to its nearest neighbour or outline edge in each direction is a channel,
# the spine between the west column and the west edge included.
if {$level ne "dir_bank"} {
    set boxes {}
    foreach inst $macros {
        lappend boxes [list [$inst getName] [box_list [$inst getBBox]]]
    }
    set widths {}
    foreach entry $boxes {
        lassign $entry name box
        lassign $box x0 y0 x1 y1
        set west {}
        set south {}
        set east {}
        set north {}
        foreach other $boxes {
            lassign $other other_name obox
            if {$other_name eq $name} continue
            lassign $obox ox0 oy0 ox1 oy1
            if {$oy0 < $y1 && $y0 < $oy1} {
                if {$ox1 <= $x0} { lappend west [list [expr {$x0 - $ox1}] $other_name] }
                if {$ox0 >= $x1} { lappend east [list [expr {$ox0 - $x1}] $other_name] }
            }
            if {$ox0 < $x1 && $x0 < $ox1} {
                if {$oy1 <= $y0} { lappend south [list [expr {$y0 - $oy1}] $other_name] }
                if {$oy0 >= $y1} { lappend north [list [expr {$oy0 - $y1}] $other_name] }
            }
        }
        foreach edge $edges {
            lassign $edge edge_name axis position low high
            if {$axis eq "x" && $low < $y1 && $y0 < $high} {
                if {$position <= $x0} { lappend west [list [expr {$x0 - $position}] "$edge_name edge"] }
                if {$position >= $x1} { lappend east [list [expr {$position - $x1}] "$edge_name edge"] }
            }
            if {$axis eq "y" && $low < $x1 && $x0 < $high} {
                if {$position <= $y0} { lappend south [list [expr {$y0 - $position}] "$edge_name edge"] }
                if {$position >= $y1} { lappend north [list [expr {$position - $y1}] "$edge_name edge"] }
            }
        }
        foreach direction {west south east north} {
            set gaps [set $direction]
            if {[llength $gaps] == 0} continue
            lassign [lindex [lsort -integer -index 0 $gaps] 0] gap neighbour
            dict set widths "$name $direction of $name to $neighbour" $gap
        }
    }
    set limit [ord::microns_to_dbu 12.0]
    set widest 0
    set wide {}
    dict for {channel gap} $widths {
        set widest [expr {max($widest, $gap)}]
        if {$gap > $limit} { lappend wide "[lrange $channel 1 end] [um $gap] um" }
    }
    if {[dict size $widths] == 0} {
        result FAIL channels "no partitions found"
    } elseif {[llength $wide]} {
        result FAIL channels "[llength $wide] wider than 12 um: [lrange $wide 0 3]"
    } else {
        result PASS channels "widest [um $widest] um of [dict size $widths] gaps, limit 12 um"
    }
}

# scan chains
proc pass_through {inst} {
    set name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|CKBUF)} $name]} { return buffer }
    if {[regexp {^(INV|CKINV)} $name]} { return inverter }
    return ""
}

proc scan_flop {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}

# the next scan flop, partition scan input or scan output reached from a net through buffers
proc scan_stops {net inverted} {
    set stops {}
    set queue [list [list $net $inverted]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend stops [list port $bterm $inverted] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[scan_flop $inst] && $pin eq "SI"} {
                lappend stops [list flop $inst $inverted]
            } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend stops [list partition $iterm $inverted]
            } elseif {[set kind [pass_through $inst]] ne ""} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [list [$out getNet] [expr {$inverted ^ ($kind eq "inverter")}]]
                    }
                }
            }
        }
    }
    return $stops
}

proc clock_source {net} {
    if {[dict exists $::clock_roots [$net getName]]} { return [dict get $::clock_roots [$net getName]] }
    set source unclocked
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        foreach bterm [$net getBTerms] { set source [$bterm getName] }
    } else {
        set inst [$driver getInst]
        set input ""
        if {[pass_through $inst] ne ""} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { set input $iterm }
            }
        } elseif {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input ne "" && [$input getNet] ne "NULL"} {
            set source [clock_source [$input getNet]]
        } else {
            set source "[$inst getName]/[[$driver getMTerm] getName]"
        }
    }
    dict set ::clock_roots [$net getName] $source
    return $source
}

set synchronizer_pattern *first_stage*
set clock_roots {}
set scan_inputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} { lappend scan_inputs [list $bit $bterm] }
}
set scan_inputs [lsort -integer -index 0 $scan_inputs]

set chains {}
set broken {}
set on_chain {}
foreach entry $scan_inputs {
    lassign $entry bit bterm
    set net [$bterm getNet]
    set flops {}
    set inverted 0
    set through {}
    set end ""
    set visited {}
    while {$net ne "NULL"} {
        set stops [scan_stops $net $inverted]
        if {[llength $stops] != 1} {
            set end "[llength $stops] successors after [llength $flops] flops"
            break
        }
        lassign [lindex $stops 0] kind object inverted
        if {$kind eq "port"} {
            set end [$object getName]
            break
        }
        if {$kind eq "partition"} {
            set inst [$object getInst]
            regsub {scan_in} [[$object getMTerm] getName] scan_out out_pin
            lappend through "[$inst getName]/[[$object getMTerm] getName]"
            set net [[$inst findITerm $out_pin] getNet]
            continue
        }
        if {[dict exists $visited [$object getName]]} {
            set end "loop at [$object getName]"
            break
        }
        dict set visited [$object getName] 1
        lappend flops $object
        dict set on_chain [$object getName] $bit
        set output [$object findITerm QN]
        if {$output eq "NULL"} {
            set output [$object findITerm Q]
        } else {
            set inverted [expr {!$inverted}]
        }
        set net [$output getNet]
    }
    if {![string match scan_out* $end]} {
        dict set broken $bit [expr {$end eq "" ? "no net" : $end}]
    }
    dict set chains $bit [list $flops $inverted $through $end]
}

set flop_total 0
set exempt 0
set unchained {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master]} continue
    incr flop_total
    if {[string match $synchronizer_pattern [$inst getName]] || [string match DFFASR* $master]} {
        incr exempt
        continue
    }
    if {![dict exists $on_chain [$inst getName]]} { lappend unchained [$inst getName] }
}

# partition chains pass through the top from the netlist on, so only this level's own flops tell stitching
set stitched [expr {[dict size $on_chain] > 0}]
if {!$stitched && !$logic_placed} {
    result SKIP "scan chains" "not stitched, and the logic is not placed yet"
} elseif {!$stitched} {
    result FAIL "scan chains" "not stitched, though $placed_logic of $logic cells are placed"
} else {
    set planned [setting scan_chains]
    set count [llength $scan_inputs]
    if {[dict size $broken]} {
        set first [lindex [dict keys $broken] 0]
        result FAIL "scan chains" "[dict size $broken] of $count chains broken, chain $first: [dict get $broken $first]"
    } elseif {$planned ne "" && $planned != $count} {
        result FAIL "scan chains" "$count chains, the flow plans $planned"
    } else {
        result PASS "scan chains" "$count chains from scan_in to scan_out"
    }

    set longest 0
    set mixed {}
    set bad_ends {}
    set synchronizers {}
    set out [open $chain_file w]
    puts $out "design $design"
    dict for {bit chain} $chains {
        lassign $chain flops inverted through end
        set length [llength $flops]
        set longest [expr {max($longest, $length)}]
        set clocks [lsort -unique [lmap flop $flops { clock_source [[$flop findITerm CLK] getNet] }]]
        if {[llength $clocks] > 1} { lappend mixed "$bit ([join $clocks {, }])" }
        foreach flop $flops {
            if {[string match $synchronizer_pattern [$flop getName]]} { lappend synchronizers [$flop getName] }
        }
        set last [expr {$length ? [[lindex $flops end] getName] : "none"}]
        if {[string match $synchronizer_pattern $last]} { lappend bad_ends "$bit ($last)" }
        puts $out "$bit $length $inverted [join $through ,]"
        note "chain $bit: $length flops, clock [join $clocks {, }], [llength $through] partition chains, ends $end"
    }
    close $out

    result [expr {$longest <= 800 ? "PASS" : "FAIL"}] "scan length" "longest chain $longest flops, limit 800"
    if {[llength $mixed]} {
        result FAIL "scan clocks" "chains mixing clocks: [lrange $mixed 0 3]"
    } else {
        result PASS "scan clocks" "every chain on one clock"
    }
    if {[llength $bad_ends] || [llength $synchronizers]} {
        result FAIL "scan synchronizers" "first stages on chains: [lrange $synchronizers 0 3], chain ends: $bad_ends"
    } else {
        result PASS "scan synchronizers" "no synchronizer first stage on a chain"
    }
    if {[llength $unchained]} {
        result FAIL "scan coverage" "[llength $unchained] of $flop_total flops on no chain, first [lindex $unchained 0]"
    } else {
        result PASS "scan coverage" "[dict size $on_chain] flops on chains, $exempt synchronizer flops exempt"
    }
}

# routing layers
set limit [layer_number $top_layer]
foreach name {signal_layers clock_layers} {
    set value [setting $name]
    if {$value eq ""} {
        result FAIL "layers setting" "flow/$level/setup.tcl sets no $name, so the router may take every layer"
        continue
    }
    set highest [tcl::mathfunc::max {*}[lmap layer [split $value -] { layer_number $layer }]]
    result [expr {$highest <= $limit ? "PASS" : "FAIL"}] "layers setting" "$name $value, limit $top_layer"
}

set highest 0
set highest_pin ""
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set number [layer_number [[$box getTechLayer] getName]]
            if {$number > $highest} {
                set highest $number
                set highest_pin [$bterm getName]
            }
        }
    }
}
result [expr {$highest <= $limit ? "PASS" : "FAIL"}] "layers pins" "highest pin layer M$highest ($highest_pin), limit $top_layer"

set decoder [odb::dbWireDecoder]
set layered [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE]
set used {}
set wired 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr wired
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in $layered} {
            set layer [[$decoder getLayer] getName]
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[[$decoder getTechVia] getTopLayer] getName]
        } else {
            continue
        }
        if {![dict exists $used $layer]} { dict set used $layer [$net getName] }
    }
}
if {$wired == 0} {
    result SKIP "layers wires" "no signal wires, the design is not routed"
} else {
    set over {}
    foreach layer [dict keys $used] {
        if {[layer_number $layer] > $limit} { lappend over "$layer ([dict get $used $layer])" }
    }
    set names [lsort -dictionary [dict keys $used]]
    if {[llength $over]} {
        result FAIL "layers wires" "signal wires above $top_layer: $over"
    } else {
        result PASS "layers wires" "$wired routed nets on [join $names {, }], limit $top_layer"
    }
}

finish
