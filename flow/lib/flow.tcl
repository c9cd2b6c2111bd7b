set flow_lib [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set kit_dir $::env(KIT_DIR)
file mkdir $build_dir/reports

set_thread_count $::env(THREADS)

source $flow_lib/kit.tcl
source $flow_lib/stage.tcl
source $flow_lib/reports.tcl
source $flow_lib/scan.tcl
source $flow_lib/cells.tcl
source $flow_lib/checks.tcl
source $flow_lib/clocks.tcl
source $flow_lib/shapes.tcl
source $flow_lib/wires.tcl

# the router's own options
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}
