# top settings of the 900 MHz grade, read after the 800 MHz ones

# Setup repair can move the loads of a static input (slice_id) from its port buffer onto the port net,
# which sign-off's port check fails, so the routed repair round buffers such a port again. The output
# ports then hold to a reference some 15 ps later than the top's own at FF, because flat timing counts
# the port budgets from the mean arrival of every flop, the partitions' included (run boyle_dir_900-r2).
set port_buffer_cell BUFx2_ASAP7_75t_R
set port_hold_extra 15

# The crossbar's ready reaches the response heads' clock gates with 680 ps of the 1,111 ps cycle gone.
# With the 800 MHz advance of the output registers and their gates the routed repair left that path
# 7 ps short (run boyle_dir_900-r5), and the grade's output paths keep over 100 ps, so the grade taps
# those registers at the mean arrival. Each head gate also takes its own copy of the head-free gate
# beside it (flow/boyle_dir/3_place.tcl), without which the path missed by 17.6 ps (run boyle_dir_900-r6).
set output_clock_advance 0.0
set head_gate_copies 1

proc repair_ports {} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        set logic 0
        foreach iterm [$net getITerms] {
            if {![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} { set logic 1 }
        }
        if {!$logic} continue
        puts "port buffer for [$bterm getName]"
        insert_buffer -net [get_nets [$net getName]] -buffer_cell $::port_buffer_cell -buffer_name port_buffer
    }

    set core [at_mean_arrival core_clk]
    set outputs [get_ports {xrq*_ready xrs*_valid xrs*_data[*] dac_valid dac_data[*] orc_valid orc_data[*]}]
    set_output_delay {*}$core -min [expr {-$::port_hold_extra}] $outputs
}
