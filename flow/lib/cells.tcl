proc tap_master {} {
    return TAPCELL_ASAP7_75t_R
}

proc insert_taps {distance halo_x halo_y} {
    tapcell -distance $distance -tapcell_master [tap_master] -endcap_master [tap_master] \
        -halo_width_x $halo_x -halo_width_y $halo_y
}

# every threshold flavour needs fillers of its own implant
proc fill_masters {} {
    set masters {}
    foreach vt {R L SL} {
        foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
            lappend masters ${name}_ASAP7_75t_$vt
        }
    }
    return $masters
}

proc insert_fill {} {
    filler_placement [fill_masters]
}

proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
    global_connect
}
