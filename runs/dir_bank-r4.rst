dir_bank-r4: first clock tree and route
=======================================

The placement of dir_bank-r3 (RTL bf7a383, 69.66 um outline) was taken through the clock tree
and routing with both corners loaded, SS for setup and FF for hold. The arrays were taken off
the tree before it was built and hung one buffer above the ungated flops nearest to them.

=============  ===========  ===========  ===========
Figure         3_place      4_cts        5_route
=============  ===========  ===========  ===========
WNS (ps)       -97.4        -125.6       -114.1
TNS (ps)       -12,352      -14,814      -13,375
Hold (ps)      -8.0         5.0          7.0
Cells          21,214       22,617       22,835
Utilization    51.5%        53.8%        54.1%
SLVT share     19.6%        20.5%        20.3%
=============  ===========  ===========  ===========

Detailed routing ended with no violations. Global routing left 28 gcell edges over their
adjusted capacity by one track each, all with free tracks. The utilization after routing is
54.1%, within 0.1 point of the target, which confirms the outline.

::

    u_issue.version_valid$_DFFE_PP_/D        1374.40 1500.02 -125.62 (VIOLATED)
    u_issue.pts_lease_offset[14]$_DFFE_PP_/D 1386.85 1511.63 -124.78 (VIOLATED)
    Startpoint: res_ready (input port clocked by core_clk)

    284.84 source latency u_issue.stage_replay_index[3]$_DFFE_PP_/CLK ^
    -98.71 target latency u_recall_buffer.g_entry[7].u_gate.u_icg/CLK ^

The worst paths still start at ``res_ready``, as in dir_bank-r3. The tree reaches the flops at
up to 285 ps, against the 220 ps that the plan gives the partition, and the clock gates of the
recall buffer at 99 ps. The tree was built with the stock settings and no bound on skew, and
the array offset was not measured. Timing here rests on placement and global-route estimates,
with no extracted parasitics, and sign-off was not run.
