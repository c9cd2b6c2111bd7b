source [file dirname [info script]]/setup.tcl
open_stage $::env(FINAL_FROM)
set ::clock_tree_built 1
load_sdc
set_propagated_clock [all_clocks]

# fill
insert_fill
connect_supplies
check_placement -verbose
check_supplies {VDD VSS}
finish_checks
save_stage 6_final

# parasitics
# The kit has one set of extraction rules, so every corner reads the same parasitics, each by its own
# read_spef.
extract_parasitics
write_spef $build_dir/6_final_ss.spef
file copy -force $build_dir/6_final_ss.spef $build_dir/6_final_ff.spef
file copy -force $build_dir/6_final_ss.spef $build_dir/6_final_tt.spef
foreach corner [kit_corners] {
    read_spef -corner $corner $build_dir/6_final_$corner.spef
}

report_stage 6_final
report_worst_paths 6_final 50
foreach corner [kit_corners] {
    set base $build_dir/reports/6_final_$corner
    set file [open $base.slack w]
    puts $file "setup_wns_ps [format %.1f [worst_slack -corner $corner -max]]"
    puts $file "setup_tns_ps [format %.1f [total_negative_slack -corner $corner -max]]"
    puts $file "hold_wns_ps [format %.1f [worst_slack -corner $corner -min]]"
    puts $file "hold_tns_ps [format %.1f [total_negative_slack -corner $corner -min]]"
    close $file
    report_checks -corner $corner -path_delay max -group_path_count 5 -digits 1 > $base.setup
    report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 > $base.hold
}

# supply drop from the bumps
# The kit gives M8 and M9 no resistance, which stops the analysis, so they take the extraction rules'
# values. Every feed point in bumps.toml is a source of its net, held at the SS supply.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set supply 0.63
set points {VDD {} VSS {}}
set file [open [file dirname [info script]]/bumps.toml]
while {[gets $file line] >= 0} {
    regexp {sources\.(\w+)} $line -> net
    if {[regexp {\["M9", ([\d.]+), ([\d.]+)\]} $line -> x y]} { dict lappend points $net [list $x $y] }
}
close $file
foreach net {VDD VSS} {
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    set sources $build_dir/reports/6_final_$net.sources
    set file [open $sources w]
    foreach point [dict get $points $net] { puts $file [join [list {*}$point 1.6 $volts] ,] }
    close $file
    set_pdnsim_net_voltage -net $net -voltage $volts -corner ss
    analyze_power_grid -net $net -corner ss -vsrc $sources -allow_reuse \
        -voltage_file $build_dir/reports/6_final_$net.voltage.csv
}
