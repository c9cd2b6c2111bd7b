# the tree builder trades skew for slack unless a limit is given, and repair_timing then keeps the tree
proc clock_tree_limits {max_skew} {
    return [list -max_skew $max_skew]
}

# hold repair also pads ends that already meet the margin unless told to leave them
proc hold_repair_limits {} {
    return {-hold_missed_only}
}
