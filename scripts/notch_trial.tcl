set kit_dir $::env(KIT_DIR)
set abstract $::env(TRIAL_ABSTRACT)
set trial_dir $::env(TRIAL_DIR)
set report_file $::env(CHECK_REPORT)

file mkdir $trial_dir [file dirname $report_file]
set report [open $report_file w]
set failures 0
set items 0

proc result {verdict item detail} {
    incr ::items
    if {$verdict eq "FAIL"} { incr ::failures }
    set line [format "%-4s %-16s %s" $verdict $item $detail]
    puts $line
    puts $::report $line
}

proc finish {} {
    set verdict [expr {$::failures ? "FAIL" : "PASS"}]
    set line "$verdict notch trial: $::failures of $::items items failed ([file tail $::abstract])"
    puts $line
    puts $::report $line
    close $::report
    exit [expr {$::failures ? 1 : 0}]
}

proc um {dbu} {
    return [format %.3f [ord::dbu_to_microns $dbu]]
}

# libraries
if {![file readable $abstract]} {
    result FAIL input "$abstract is missing"
    finish
}
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $abstract
set db [ord::get_db]
set top [$db findMaster boyle_dir]
if {$top eq "NULL"} {
    result FAIL input "$abstract holds no boyle_dir"
    finish
}
set width [$top getWidth]
set height [$top getHeight]

# notch, from the obstructions that reach the north and east edges
set notch_x 0
set notch_y 0
foreach box [$top getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ne "M4"} continue
    if {[$box yMax] == $height} { set notch_x [expr {max($notch_x, [$box xMax])}] }
    if {[$box xMax] == $width} { set notch_y [expr {max($notch_y, [$box yMax])}] }
}
if {$notch_x <= 0 || $notch_x >= $width || $notch_y <= 0 || $notch_y >= $height} {
    result FAIL notch "no notch in the M4 obstructions of $abstract"
    finish
}
set notch_width [expr {$width - $notch_x}]
set notch_height [expr {$height - $notch_y}]
result PASS notch "[um $notch_width] x [um $notch_height] um from ([um $notch_x], [um $notch_y])"

# notch pins
set pins {}
set gaps {}
foreach mterm [$top getMTerms] {
    if {![string match dac_* [$mterm getName]]} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMax] <= $notch_x && [$box yMin] >= $notch_y} {
        lappend pins [list [$mterm getName] west $layer $box]
        lappend gaps [expr {$notch_x - [$box xMax]}]
    } elseif {[$box yMax] <= $notch_y && [$box xMin] >= $notch_x} {
        lappend pins [list [$mterm getName] south $layer $box]
        lappend gaps [expr {$notch_y - [$box yMax]}]
    } else {
        result FAIL pins "[$mterm getName] faces neither notch edge"
    }
}
if {[llength $pins] != 42} {
    result FAIL pins "[llength $pins] dac pins face the notch, 42 expected"
    finish
}
result PASS pins "42 face the notch, [um [tcl::mathfunc::min {*}$gaps]] to [um [tcl::mathfunc::max {*}$gaps]] um short of its edges"

# stand-in for the data array
# The array fills the notch and has a pin opposite each notch pin, on the same layer and of the same
# size. Its pins stand 0.2 um inside its edges, so that every net needs a wire across the notch edge
# and abutting pins cannot pass for a route. Its obstruction covers every metal except a band along the
# two edges that it shares with the top, 1 um wide for the wide-metal spacing of M8 and M9, so that
# only the top's side of each connection is in question.
set array_lef $trial_dir/notch_array.lef
set band 1.0
set inset [ord::microns_to_dbu 0.2]
set file [open $array_lef w]
puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $file "MACRO notch_array\n  CLASS BLOCK ;\n  FOREIGN notch_array 0 0 ;\n  ORIGIN 0 0 ;"
puts $file "  SIZE [um $notch_width] BY [um $notch_height] ;"
foreach pin $pins {
    lassign $pin name side layer box
    set direction [dict get {INPUT OUTPUT OUTPUT INPUT INOUT INOUT} [[$top findMTerm $name] getIoType]]
    if {$side eq "west"} {
        set rect [list $inset [expr {[$box yMin] - $notch_y}] [expr {$inset + [$box xMax] - [$box xMin]}] \
            [expr {[$box yMax] - $notch_y}]]
    } else {
        set rect [list [expr {[$box xMin] - $notch_x}] $inset [expr {[$box xMax] - $notch_x}] \
            [expr {$inset + [$box yMax] - [$box yMin]}]]
    }
    puts $file "  PIN $name\n    DIRECTION $direction ;\n    USE SIGNAL ;\n    PORT\n      LAYER $layer ;"
    puts $file "        RECT [join [lmap value $rect { um $value }]] ;\n    END\n  END $name"
}
puts $file "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    puts $file "    LAYER $layer ;\n      RECT $band $band [um $notch_width] [um $notch_height] ;"
}
puts $file "  END\nEND notch_array\n\nEND LIBRARY"
close $file
read_lef $array_lef

# design
set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip notch_trial]
$block setDieArea [odb::Rect 0 0 $width $height]
set top_inst [odb::dbInst_create $block $top u_top]
set array_inst [odb::dbInst_create $block [$db findMaster notch_array] u_array]
$top_inst setLocation 0 0
$array_inst setLocation $notch_x $notch_y
foreach inst [list $top_inst $array_inst] { $inst setPlacementStatus FIRM }
foreach pin $pins {
    set name [lindex $pin 0]
    set net [odb::dbNet_create $block $name]
    [$top_inst findITerm $name] connect $net
    [$array_inst findITerm $name] connect $net
}
source $kit_dir/make_tracks.tcl

# routing
set drc_file $trial_dir/notch_trial.drc
file delete -force $drc_file
set_routing_layers -signal M2-M7
if {[catch {global_route -verbose} message]} {
    result FAIL "global route" [lindex [split $message \n] 0]
    finish
}
result PASS "global route" "42 nets"
if {[catch {detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_file} message]} {
    result FAIL "detailed route" [lindex [split $message \n] 0]
    finish
}

# results
if {![file readable $drc_file]} {
    result FAIL violations "$drc_file was not written"
    finish
}
set file [open $drc_file]
set markers [regexp -all -line {^\s*violation type:\s*(.*)$} [read $file]]
close $file
result [expr {$markers ? "FAIL" : "PASS"}] violations "$markers router markers, see [file tail $drc_file]"

set unrouted {}
set length 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted [$net getName]
        continue
    }
    set length [expr {$length + [$wire getLength]}]
    set reach [$wire getBBox]
    foreach iterm [$net getITerms] {
        set pin [$iterm getBBox]
        if {[$reach xMax] < [$pin xMin] || [$reach xMin] > [$pin xMax] || [$reach yMax] < [$pin yMin] \
            || [$reach yMin] > [$pin yMax]} {
            lappend unrouted [$net getName]
            break
        }
    }
}
if {[llength $unrouted]} {
    result FAIL nets "[llength $unrouted] of 42 unrouted or short of a pin, first [lindex $unrouted 0]"
} else {
    result PASS nets "42 of 42 routed, [um $length] um of wire"
}
finish
