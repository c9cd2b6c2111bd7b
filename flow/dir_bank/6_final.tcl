source [file dirname [info script]]/../lib/flow.tcl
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
# Extraction drops the router's patches, so it follows the saved database. The kit has one set of
# extraction rules, so every corner reads the same parasitics, each by its own read_spef.
extract_parasitics
write_spef $build_dir/6_final_ss.spef
file copy -force $build_dir/6_final_ss.spef $build_dir/6_final_ff.spef
file copy -force $build_dir/6_final_ss.spef $build_dir/6_final_tt.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/6_final_$corner.spef
}

report_stage 6_final
report_worst_paths 6_final 50
foreach corner {ss ff} {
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
