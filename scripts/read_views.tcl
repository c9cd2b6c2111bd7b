set level $::env(READ_LEVEL)
set handoff $::env(HANDOFF)
set folder $handoff/$level
set kit_dir $::env(KIT_DIR)
set corners {ss tt ff}
set modes {func shift}
set failed {}

proc result {item ok {detail ""}} {
    if {$ok} {
        puts "PASS $item"
    } else {
        puts "FAIL $item: $detail"
        lappend ::failed $item
    }
}

# lines of a session's output that name an object the constraints did not find
proc unmatched_lines {text} {
    lsearch -all -inline -regexp [split $text \n] {not found|is empty}
}

proc finish {} {
    set name [expr {[info exists ::env(READ_MODE)] ? "$::level $::env(READ_MODE) $::env(READ_CORNER)" : $::level}]
    if {[llength $::failed]} {
        puts "read-back of $name failed on [llength $::failed] items: [join $::failed {, }]"
        exit 1
    }
    puts "read-back of $name passed"
    exit 0
}

proc read_kit_lefs {} {
    read_lef $::kit_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $::kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $::kit_dir/lef/fakeram_256x128.lef
}

# the kit's cells and, at the top, the handed partition view of one corner
proc read_cell_views {corner} {
    foreach lib [lsort [glob $::kit_dir/lib/$corner/asap7sc7p5t_*.lib]] {
        read_liberty $lib
    }
    read_liberty $::kit_dir/lib/$corner/fakeram_256x128.lib
    if {$::level eq "boyle_dir"} {
        read_liberty $::handoff/dir_bank/dir_bank_$corner.lib
    }
}

proc link_netlist {} {
    set linked [expr {![catch {
        read_verilog $::folder/$::level.v
        link_design $::level
    } message]}]
    result "netlist $::level link" $linked $message
    return $linked
}

# constraints of one mode and corner, in a session of their own
# The handed constraints name register clock pins as references, and the timer can't safely drop a
# port delay with a reference pin, so no session reads a second constraint file.
if {[info exists ::env(READ_MODE)]} {
    set mode $::env(READ_MODE)
    set corner $::env(READ_CORNER)
    set name $level.$mode.$corner.sdc
    set sdc_item "sdc $level $mode $corner"
    foreach path [list $folder/$name $folder/${level}_$corner.spef $folder/$level.v] {
        if {![file isfile $path]} {
            result $sdc_item 0 "no file [file tail $path]"
            finish
        }
    }
    read_kit_lefs
    if {$level eq "boyle_dir"} {
        read_lef $handoff/dir_bank/dir_bank.lef
    }
    read_cell_views $corner
    if {![link_netlist]} { finish }

    set read [expr {![catch {with_output_to_variable text { read_spef $folder/${level}_$corner.spef }} message]}]
    if {[string trim $text] ne ""} {
        puts [string trim $text]
    }
    set problems [unmatched_lines $text]
    result "spef $level $corner read" [expr {$read && ![llength $problems]}] \
        [expr {$read ? "unmatched: [join $problems {; }]" : $message}]

    # Every object query of the constraints is counted, so that an empty match fails even where the
    # timer stays silent.
    set ::empty_queries {}
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$query ::readback_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [uplevel 1 [list ::readback_QUERY {*}$args]]
            if {![llength $found] && "-quiet" ni $args} { lappend ::empty_queries "QUERY $args" }
            return $found
        }]
    }
    set read [expr {![catch {with_output_to_variable text { read_sdc $folder/$name }} message]}]
    if {[string trim $text] ne ""} {
        puts [string trim $text]
    }
    if {!$read} {
        result $sdc_item 0 $message
        finish
    }
    set problems [concat $::empty_queries [unmatched_lines $text]]
    result $sdc_item [expr {![llength $problems] && [llength [all_clocks]]}] \
        "[llength [all_clocks]] clocks, unmatched: [join $problems {; }]"
    finish
}

# files
set expected [list $level.gds $level.lef $level.v]
foreach corner $corners {
    lappend expected ${level}_$corner.lib ${level}_$corner.spef {*}[lmap mode $modes { string cat $level.$mode.$corner.sdc }]
}
if {$level eq "dir_bank"} {
    lappend expected budgets.rst
}
foreach name $expected {
    set path $folder/$name
    result "file $level/$name" [expr {[file isfile $path] && [file size $path] > 0}] "missing or empty"
}
foreach corner $corners {
    set path $folder/${level}_$corner.spef
    set head ""
    if {[file isfile $path]} {
        set channel [open $path]
        set head [gets $channel]
        close $channel
    }
    result "spef $level $corner header" [string match {\*SPEF*} $head] "first line is '$head'"
}

# self-contained constraints
# Chip integration has neither the sign-off command's helper nor this checkout, so a handed constraint
# file may source nothing and name neither, and each port delay must carry its reference pin.
set clock_ports {}
foreach path [lsort [glob -nocomplain $folder/*.sdc $folder/*.tcl]] {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set code [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*#}] \n]
    set problems {}
    if {[regexp {(^|[\s;\[\{])source\s} $code]} { lappend problems "sources a file" }
    foreach name {/opt/signoff constraints/} {
        if {[string first $name $text] >= 0} { lappend problems "names $name" }
    }
    set delays [regexp -all -line {^\s*set_(input|output)_delay\M} $code]
    set bare [regexp -all -line {^\s*set_(input|output)_delay\M(?!.*-reference_pin)} $code]
    if {$bare} { lappend problems "$bare of $delays port delays without a reference pin" }
    result "sdc [file tail $path] self-contained" [expr {![llength $problems]}] [join $problems {; }]
    if {[string match $level.func.*.sdc [file tail $path]]} {
        foreach {line port} [regexp -all -inline -line {^create_clock\M.*\[get_ports \{([^\}]+)\}\]} $code] {
            lappend clock_ports $port
        }
    }
}
set clock_ports [lsort -unique $clock_ports]
result "sdc $level clock ports" [expr {[llength $clock_ports] > 0}] "no clock port in the functional constraints"

# stream header and the structures that the level must define, by their STRNAME records
set path $folder/$level.gds
set structures [expr {$level eq "boyle_dir" ? {boyle_dir dir_bank} : {dir_bank}}]
set missing $structures
if {[file isfile $path]} {
    set channel [open $path rb]
    set stream [read $channel]
    close $channel
    if {[string range $stream 0 3] eq "\x00\x06\x00\x02"} {
        set missing [lmap name $structures {
            set padded [expr {[string length $name] % 2 ? "$name\x00" : $name}]
            set record [binary format Sa2a* [expr {4 + [string length $padded]}] "\x06\x06" $padded]
            expr {[string first $record $stream] >= 0 ? [continue] : $name}
        }]
    }
    unset stream
}
result "gds $level structures" [expr {![llength $missing]}] "no header or no structure $missing"

# abstracts in the layout tool
read_kit_lefs
set abstracts [expr {$level eq "boyle_dir" ? {dir_bank boyle_dir} : {dir_bank}}]
foreach cell $abstracts {
    set path $handoff/$cell/$cell.lef
    result "lef $cell read" [expr {![catch {read_lef $path} message]}] $message
}
set master [[ord::get_db] findMaster $level]
set lef_pins {}
if {$master eq "NULL"} {
    result "lef $level macro" 0 "no macro $level"
} else {
    set supplies {}
    foreach term [$master getMTerms] {
        set type [$term getSigType]
        if {$type in {POWER GROUND}} {
            if {[llength [$term getMPins]]} { dict set supplies $type [$term getName] }
        } else {
            lappend lef_pins [$term getName]
        }
    }
    result "lef $level macro" [expr {[$master getType] eq "BLOCK" && [$master getWidth] > 0 && [$master getHeight] > 0}] \
        "class [$master getType], size [$master getWidth] by [$master getHeight]"
    result "lef $level signal pins" [expr {[llength $lef_pins] > 0}] "none"
    result "lef $level supply pins" [expr {[dict exists $supplies POWER] && [dict exists $supplies GROUND]}] \
        "power and ground with geometry: $supplies"
    result "lef $level obstructions" [expr {[llength [$master getObstructions]] > 0}] "none"

    # the data array takes the top's north-east notch, so no obstruction may cover that corner
    if {$level eq "boyle_dir"} {
        set x [expr {[$master getWidth] - [ord::microns_to_dbu 1.0]}]
        set y [expr {[$master getHeight] - [ord::microns_to_dbu 1.0]}]
        set covering 0
        foreach box [$master getObstructions] {
            if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} { incr covering }
        }
        result "lef $level notch" [expr {$covering == 0}] "$covering obstructions cover the north-east corner"
    }
}

# netlist linked in the timer
read_cell_views ss
set linked [link_netlist]
if {$linked} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [[$inst getMaster] getName] 1
    }
    set bare [lmap name [dict keys $masters] { expr {[llength [get_lib_cells -quiet */$name]] ? [continue] : $name} }]
    result "netlist $level cells with liberty" [expr {![llength $bare]}] "no timing view for $bare"
}

# timing views
# {pin {clock 0|1 types {timing types}}} of a Liberty file's cell
proc liberty_pins {path} {
    set pins {}
    set pin ""
    set depth 0
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set pin $name
            set pin_depth $depth
            dict set pins $pin {clock 0 types {}}
        } elseif {$pin ne "" && [regexp {^\s*clock\s*:\s*true\s*;} $line]} {
            dict set pins $pin clock 1
        } elseif {$pin ne "" && [regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
            dict with pins $pin { lappend types $type }
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$pin ne "" && $depth <= $pin_depth} { set pin "" }
    }
    close $channel
    return $pins
}

foreach corner $corners {
    set name ${level}_$corner
    set path $folder/$name.lib
    if {![file isfile $path]} {
        result "liberty $name" 0 "no file"
        continue
    }
    set read [expr {![catch {with_output_to_variable text { read_liberty $path }} message]}]
    if {[string trim $text] ne ""} {
        puts [string trim $text]
    }
    if {!$read} {
        result "liberty $name" 0 $message
        continue
    }
    set cell [get_lib_cells -quiet $name/$level]
    result "liberty $name" [expr {[llength $cell] == 1}] "no cell $level in library $name"

    set lib_pins [lmap pin [get_lib_pins -quiet $name/$level/*] {
        expr {[get_property $pin direction] in {input output inout} ? [get_full_name $pin] : [continue]}
    }]
    set ports [lmap port [get_ports -quiet *] { get_full_name $port }]
    set lef_only [lmap pin $lef_pins { expr {$pin in $lib_pins ? [continue] : $pin} }]
    set lib_only [lmap pin $lib_pins { expr {$pin in $lef_pins ? [continue] : $pin} }]
    set port_only [lmap port $ports { expr {$port in $lib_pins ? [continue] : $port} }]
    result "liberty $name pins match lef and netlist" \
        [expr {[llength $lib_pins] && ![llength $lef_only] && ![llength $lib_only] && ![llength $port_only]}] \
        "lef only: $lef_only; liberty only: $lib_only; netlist only: $port_only"

    set pins [liberty_pins $path]
    set clocks [lsort -unique [concat $clock_ports [dict keys [dict filter $pins script {pin entry} { dict get $entry clock }]]]]
    foreach clock $clocks {
        set types [expr {[dict exists $pins $clock] ? [dict get $pins $clock types] : {}}]
        set marked [expr {[dict exists $pins $clock] && [dict get $pins $clock clock]}]
        result "liberty $name $clock latency" \
            [expr {$marked && "max_clock_tree_path" in $types && "min_clock_tree_path" in $types}] \
            "clock [expr {$marked ? {marked} : {not marked}}], timing types: [lsort -unique $types]"
    }
}

finish
