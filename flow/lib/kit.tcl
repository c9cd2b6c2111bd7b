proc env_words {name} {
    if {[info exists ::env($name)]} { return [string trim $::env($name)] }
    return {}
}

proc kit_corners {} {
    set corners [env_words CORNERS]
    if {$corners eq ""} { set corners ss }
    return $corners
}

proc load_kit {} {
    read_lef $::kit_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $::kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $::kit_dir/lef/fakeram_256x128.lef
    foreach lef [env_words EXTRA_LEFS] {
        read_lef $lef
    }

    set corners [kit_corners]
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach lib [lsort [glob $::kit_dir/lib/$corner/asap7sc7p5t_*.lib]] {
            read_liberty {*}$option $lib
        }
        foreach lib [env_words EXTRA_LIBS_[string toupper $corner]] {
            read_liberty {*}$option $lib
        }
        read_liberty {*}$option $::kit_dir/lib/$corner/fakeram_256x128.lib
    }
}

proc load_rc {} {
    source $::kit_dir/setRC.tcl

    # clock nets are routed on M5 and above, far below the platform's averaged clock resistance
    set_wire_rc -clock -layer M5
    set_extraction_rules_file $::kit_dir/rcx_patterns.rules
}

proc load_sdc {} {
    read_sdc $::env(SDC_FILE)
}

proc kit_dont_use {} {
    set_dont_use {*DFFHQx4* *DFFL* *DFFASR* *DHL* *DLL* *x1p*_ASAP7* *xp*_ASAP7*}
}
