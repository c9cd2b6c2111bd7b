proc fail_check {message} {
    puts "check failed: $message"
    set ::check_failures [expr {[info exists ::check_failures] ? $::check_failures + 1 : 1}]
}

# An input without an input delay, and an endpoint that only such inputs reach, pass when every path
# through them ends under a max-delay bound, as for an asynchronous reset or a strap. Every other
# line of check_setup fails.
proc check_constrained {} {
    with_output_to_variable setup {check_setup -verbose}
    set section ""
    foreach line [split $setup \n] {
        if {![regexp {\S} $line]} continue
        set name [string trim $line]
        if {[regexp {^\s} $line] && $section eq "inputs"} {
            if {![bounded -from [get_ports $name]]} { fail_check "input $name has no input delay and no bound" }
            continue
        }
        if {[regexp {^\s} $line] && $section eq "endpoints"} {
            if {![bounded -to [get_pins $name]]} { fail_check "unconstrained endpoint $name" }
            continue
        }
        if {[regexp {input ports? missing set_input_delay} $line]} {
            set section inputs
        } elseif {[regexp {unconstrained endpoints?} $line]} {
            set section endpoints
        } else {
            set section other
            fail_check "timing setup: $line"
        }
    }
}

proc bounded {direction objects} {
    set ends [find_timing_paths $direction $objects -path_delay max -unconstrained \
        -group_path_count 100000 -endpoint_path_count 10]
    if {![llength $ends]} { return 0 }
    foreach end $ends {
        if {[$end is_unconstrained] || ![$end is_path_delay]} { return 0 }
    }
    return 1
}

proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isPlaced]} { fail_check "$name is not placed" }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            fail_check "$name lies outside the die"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} { fail_check "$name is off the manufacturing grid" }
        foreach other $macros {
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                fail_check "$name overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }
}

proc check_supplies {nets} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                fail_check "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            }
        }
    }
    foreach net $nets {
        if {[catch {check_power_grid -net $net} message]} {
            fail_check "grid of $net: $message"
        }
    }
}

proc finish_checks {} {
    if {[info exists ::check_failures] && $::check_failures} {
        error "$::check_failures checks failed"
    }
    puts "checks passed"
}
