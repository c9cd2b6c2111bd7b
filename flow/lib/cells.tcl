proc tap_master {} {
    return TAPCELL_ASAP7_75t_R
}

proc insert_taps {distance halo_x halo_y} {
    tapcell -distance $distance -tapcell_master [tap_master] -endcap_master [tap_master] \
        -halo_width_x $halo_x -halo_width_y $halo_y
}

proc fill_masters {} {
    return {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R
        DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
}

proc insert_fill {} {
    filler_placement [fill_masters]
}

proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
    global_connect
}
