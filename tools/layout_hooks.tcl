# the tree builder trades skew for slack unless a limit is given, and repair_timing then keeps the tree
proc clock_tree_limits {max_skew} {
    return [list -max_skew $max_skew]
}

# hold repair also pads ends that already meet the margin unless told to leave them
proc hold_repair_limits {} {
    return {-hold_missed_only}
}

# routers and repairs keep the planned nets on their layer pair, and so do the nets behind new buffers
proc plan_net_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# The router's repair sharpens every net into or over a hardened block to edges of about 70 ps
# against crosstalk, which buffered 9,300 nets at the top. The wire plan's repeaters and the slew
# limit of the constraints take its place.
proc plan_edges {} {
    set_signoff_parts -noise_cures 0
}
