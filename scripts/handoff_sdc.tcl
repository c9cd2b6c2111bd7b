source [file dirname [info script]]/../flow/lib/flow.tcl

set corner [kit_corners]
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_SDC)

# final layout at one corner
load_kit
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final_$corner.spef

# constraints after the parasitics
# The port delays count from the register nearest the mean clock arrival, which is found only once the
# tree is marked built and the wires are loaded.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $out.written

# The written file keeps no comment of the project's constraints, so it names what it belongs to and
# where the reasons for its exceptions are given.
set file [open $out.written]
set text [read $file]
close $file
set file [open $out w]
puts $file "# $level, $mode mode, $corner corner, for the netlist and SPEF of this folder"
puts $file "# Port delays count from the clock arrival at the named register clock pin, the one nearest the mean"
puts $file "# arrival. The reasons for the exceptions are given in Integration, section \"Timing exceptions\"."
puts -nonewline $file $text
close $file
file delete $out.written
