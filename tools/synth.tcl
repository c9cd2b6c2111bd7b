set kit $::env(KIT_DIR)
set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports [file dirname $netlist]/reports
file mkdir $reports

set_thread_count $::env(THREADS)

# libraries
foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $kit/lib/ss/asap7sc7p5t_*_${vt}_SS_*.lib]] {
        read_liberty $lib
    }
}
foreach lib [split [string trim [expr {[info exists ::env(SYNTH_MACRO_LIBS)] ? $::env(SYNTH_MACRO_LIBS) : ""}]]] {
    read_liberty $lib
}
read_liberty $kit/lib/ss/fakeram_256x128.lib
read_lef -tech $kit/lef/asap7_tech_1x_201209.lef

# cells kept out
# DFFHQx4 has no scan twin, so every register must map to a DFFHQN that the scan swap can replace.
# DFFASRHQNx1 stays free for the reset synchronizers, the only registers with an asynchronous reset.
set_dont_use {*DFFHQx4* *DFFL* *DHL* *DLL* *SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# design
set files {}
foreach line [split [read [open $::env(SYNTH_RTL)]] \n] {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} { lappend files $line }
}
set blackboxes {}
foreach box [split [string trim [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}]]] {
    lappend blackboxes -blackbox $box
}
read_rtl -top $top {*}$blackboxes {*}$files

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_dont_touch [get_cells -hierarchical -quiet *u_icg]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# build
synthesize -effort high -stages $::env(SYNTH_STAGES)

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
report_checks -path_count 10 > $reports/synth_paths.txt
write_netlist $netlist
