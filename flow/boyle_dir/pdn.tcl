connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and top straps
# M7 pairs repeat four times a partition column, so one pair lands in the spine and in each vertical
# channel to feed the rails there, and the rest cross the partitions to reach their M6 supply pins.
# Each vertical channel's pair starts about 1.5 um east of the channel's west edge, since the offset
# counts from the core's edge.
set banks [partitions]
set column_pitch [microns [expr {[lindex [[lindex $banks 1] getOrigin] 0] - [lindex [[lindex $banks 0] getOrigin] 0]}]]
set m7_pitch [expr {$column_pitch / 4}]
set m7_offset [expr {[microns [[[lindex $banks 0] getBBox] xMax]] + 1.2 - $column_pitch}]

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.456 -pitch $m7_pitch -offset $m7_offset
# The spine's pair stands 17 and 22 um in, and the rails west of it dropped up to 5.6% at the west
# edge, so one more strap of each net stands between. They are narrow and clear of the pins, because
# the spine is short of vertical tracks there (a pair 0.544 um wide at 3 and 8 um failed global route).
# The cells at the west edge still hung 9 um of rail off the VDD strap and dropped 2.2% there, so a
# third strap brings VDD within 1.5 um of the edge.
add_pdn_stripe -grid top -layer M7 -width 0.288 -pitch $m7_pitch -offset 1.5 -number_of_straps 1 -nets VDD
add_pdn_stripe -grid top -layer M7 -width 0.288 -pitch $m7_pitch -offset 5.0 -number_of_straps 1 -nets VSS
add_pdn_stripe -grid top -layer M7 -width 0.288 -pitch $m7_pitch -offset 9.0 -number_of_straps 1 -nets VDD
# M8 and M9 carry every partition's current from the bumps. With 1.6 um straps the top dropped 16 mV at
# SS, so both take the widest strap that the layers allow. More M7 in the spine would help its rails
# too, but one more strap there already overflowed the router in the spine's north half.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
# pdngen packs M6 to M7 cuts 34 nm apart where the rules want 45, so the pitch is given here and in
# the partition grid below
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# M8 to M9 vias at the default pitch break the GDS wire check
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partition supply pins
define_pdn_grid -name partition -macro -cells $::bank_master -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
