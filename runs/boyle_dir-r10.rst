boyle_dir-r10 and r11: the top's tree rebuilt, 8 um vertical channels
=====================================================================

The top was synthesized from RTL 43ff2be and taken to the final database and stream with the views of
dir_bank-r7, in the outline that run boyle_dir-r9 settled: a 24 um spine, 12 um horizontal channels and
8 um vertical channels (359.856 x 551.62 um, 198,504 um2). Run r10 rebuilt the clock tree and r11 mended
what the sign-off command found on r10. Tree figures are at SS with placement parasitics. Clock figures
over both levels come from the project's flat timing check on the final netlists and parasitics of both
levels.

The tree
--------

On boyle_dir-r8 the latest sinks over both levels were the top's own registers behind clock gates
(631 ps at SS, 662.5 ps derated), and the eight bank ports arrived between 298 and 333 ps. Three changes
were made, each at that cause.

The trunk and every stage of it are SLVT BUFx16f, one every 80 um, where r8 had RVT BUFx12 every
130 um. The bank ports now come at 199 to 217 ps, and the trunk carries the clock at about 0.4 ps/um.
With the partition's SLVT tree of dir_bank-r7 (201.7 ps in its SS view), a bank's flops stand at about
400 ps.

A gate whose registers spread along the spine drove a deep tree of its own. On r8 the head gate of bank
2's return buffer fed 248 registers from y = 65 to 387 um and arrived at 590 ps. Each gate now stands at
the mean position of its registers, and its registers are cut into stretches of 60 um along the spine,
every stretch after the first with a copy of the gate beside it (the same clock, enable and test
enable). On r10, 17 of the 40 gates were split into 21 copies, and on r11, with the port buffers
placed, 11 gates into 13 copies. The sign-off command proves the netlist equal to the synthesized one
with each register's clock (``equiv``, 6 of 6 items on r10).

Every group, gated or not, is now padded towards the latest one, where r8 padded towards the latest bank
only and could not bring a late gate forward. After splitting, the banks are the latest groups, so no
gate sets the target. The tree stage's log on r11::

    clock: 11 gates split, 13 copies added
    clock: round 0 u_bank5 at 400.7 ps, 0.0 ps short, 0 stages added
    clock: round 0 u_bank7 at 398.8 ps, 1.9 ps short, 0 stages added
    clock: round 0 u_bank4 at 303.8 ps, 96.9 ps short, 6 stages added

r10's sign-off misses and their fixes
-------------------------------------

``signoff run signoff/boyle_dir.toml --only slack,electrical,clocks,structure,equiv,crossings`` on r10
and the run before it failed two items of ``electrical``::

    fail port_buffers: 57 ports meet logic with no buffer or pad between: ahb_haddr[0], ...
    fail slew/func/SS: 75 pins over; worst u_recall.g_bank[2].u_gate.u_icg/SE 0.4229 ns (at most 0.32)

All the slew pins were on the scan_en tree, which is dont_touch after placement, because timing repair
sees no slew on it under the case analysis. Moving a gate beside its registers had left its test enable
on a far branch. A gate and its copies now take the nearest branch of the same tree and polarity, and
the routing stage repairs slew on the routed estimates with the test trees' case analysis lifted, with
a 10% margin. Repair on the extracted layout instead (one trial) buffered 4,609 nets and left setup at
-4.8 ps. The ports take buffers of their own (``buffer_ports``), as the partition's do.

The supply drop then failed on r10 (``ir``: VDD 2.71% at bank 3, VSS 5.60% at the spine's west edge).
The bump map had stopped a whole pitch short of the narrower die, so the east column of bank 3 had no
bump; every pad that fits now stands (90 bumps, 85 on r8). The spine's rails west of its strap pair
dropped most, so a narrow VSS strap now stands 5 um in beside the VDD strap at 9 um.

Results
-------

From ``reports/*.metrics``, ``reports/6_final_*.slack``, the hold-buffer and SLVT checks and the flat
timing check:

=============================  ==============  ==============  ==============
Figure                         r8              r10             r11
=============================  ==============  ==============  ==============
Die (um2)                      209,524         198,504         198,504
WNS at SS, final (ps)          +54.1           +41.5           +65.6
Hold at FF / TT, final (ps)    +7.7 / -        +8.3 / +14.3    +7.2 / +14.8
Cells, final                   28,137          37,622          36,530
Cell area, final (um2)         4,020           4,755           4,717
Hold buffers                   4,988 (10.17%)  -               3,057 (5.27%)
SLVT share                     10.0%           18.0%           15.0%
Router violations              0               0               0
Flat insertion SS, derated     662.5 ps        454.5 ps        458.6 ps
Flat skew SS / FF              137.0 / 90.2    67.4 / 60.4     74.0 / 59.8
Flat hold FF (ps)              +7.6            +8.3            +6.9
=============================  ==============  ==============  ==============

The top's cells grew by 8,400, nearly all of them the buffers that slew repair on the routed estimates
adds (about 10,000 named ``load_slew``). The hold-buffer share fell with the balanced tree, and also
because that repair raised the cell area: against r8's cell area the same buffers would be 6.2%.
