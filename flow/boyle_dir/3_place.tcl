source [file dirname [info script]]/setup.tcl
open_stage 2_floorplan

set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

set spine_x [[[lindex [partitions] 0] getBBox] xMin]

# spine fence
# A hard blockage east of the spine holds the top logic in the spine during global placement. It is
# removed before repair, so that the buffers that the long channel wires need can be placed there.
# Regions for the link registers were tried and dropped, because the placer packed their members
# against the region's upper edge.
set die [$block getDieArea]
set fence [odb::dbBlockage_create $block $spine_x [$die yMin] [$die xMax] [$die yMax]]

# first placement, for stitching
# The partitions' chains pass through to their own ports.
global_placement -density $place_density -skip_initial_place
stitch_scan_chains scan_in scan_out $scan_stripe_width $scan_max_length $scan_clock_chains
finish_checks

# placement
source [file dirname [info script]]/wire_plan.tcl
plan_edges
plan_link_layers
global_placement -timing_driven -density $place_density
odb::dbBlockage_destroy $fence

# response head gates
# The crossbar's ready reaches the clock gate of its response head through the queue's head-free
# gate, which the placer keeps beside the queue's state flops in the spine logic, while the clock
# tree later puts the clock gate among its registers, up to 180 um away, so the late input crossed
# that distance twice (run boyle_dir_900-r6). The clock gate takes a copy of the head-free gate of
# its own, and both stand at the mean position of the gate's registers, on the ready input's way.
if {$head_gate_copies} {
    foreach name {u_response0.u_head_gate.u_icg u_response1.u_head_gate.u_icg} {
        set gate [$block findInst $name]
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        set x [expr {round($sum_x / $count)}]
        set y [expr {round($sum_y / $count)}]

        set enable [[$gate findITerm ENA] getNet]
        set driver ""
        foreach iterm [$enable getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_head"]
        foreach iterm [$driver getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                set net [odb::dbNet_create $block "[$enable getName]_head"]
                [$gate findITerm ENA] disconnect
                [$gate findITerm ENA] connect $net
            }
            [$copy findITerm $pin] connect $net
        }
        foreach inst [list $gate $copy] {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        puts "place: $name and a copy of [$driver getName] ([[$driver getMaster] getName]) at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
    }
}

# link repeaters
plan_link_repeaters

# repair and legalize
set_max_fanout $scan_enable_fanout [current_design]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap

# test trees
# scan_en reaches every flop, so its fanout bound builds the tree that shift needs. The functional
# constraints hold it and test_mode by case analysis, and the nets that they hold get no parasitics,
# so both are freed and the parasitics estimated again before design repair.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
load_sdc

hold_test_trees 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 3_place
report_worst_paths 3_place 50
save_stage 3_place

# channel congestion
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -allow_congestion -verbose -congestion_report_file $build_dir/reports/3_place.congestion.rpt
report_channels 3_place
