Integration
===========

Boyle-DIR is a hard block for one L2 slice, placed once per slice. It is an L whose north-east
notch is left to the slice's data array, and its pins face the crossbar on the west edge, the data
array on the two notch edges and the network, register fabric and tester on the south edge. The
block's behaviour at its ports is given in Interface and its design in Specification. The shipped
top is the top level's own build from the RTL (``build/boyle_dir``, sign-off configuration
``signoff/boyle_dir.toml``). The figures below are those of run boyle_dir-r22 for the top and run
dir_bank-r8 for the partition, laid out at commit 2f1240c from the RTL of commit 3bd4004, except where
a section names another run.

Outline
-------

The outline is a six-point polygon in the DEF. The abstract gives the bounding box as its size and
cuts its obstructions back to the L.

=============================  ==========================================
Item                           Value
=============================  ==========================================
Bounding box                   359.856 x 551.62 um (198,504 um2)
Block area (the L)             140,161 um2
Notch                          163.944 x 355.87 um, from (195.912, 195.75)
                               um to the north-east corner (29.4% of the
                               bounding box)
Vertices (um)                  (0, 0), (359.856, 0), (359.856, 195.75),
                               (195.912, 195.75), (195.912, 551.62),
                               (0, 551.62)
=============================  ==========================================

The top's abstract obstructs every layer that the block uses, M1 to M9, over the L and leaves the
notch free, so the data array may use the whole notch on every layer, and no chip wire can cross the
block. On M4 and M5 the obstruction is cut away over each notch pin (see Pins).

Pins
----

Signal pins are on M4 (west edge and notch west edge) and M5 (south edge and notch south edge),
and both clocks are on M6. Pins placed in a region of their edge stand at least 0.384 um apart, the
recall and register pins on the south edge 0.144 um, and each bus is in bit order.

======================================================  ============  =====  ==========================
Ports                                                   Edge          Layer  Position (um)
======================================================  ============  =====  ==========================
``hclk``                                                west          M6     y = 6.03
``core_clk``                                            west          M6     y = 103.70
``xrq0_*``, ``xrq1_*``                                  west          M4     y = 108.6 to 183.5
``core_rst_n``                                          west          M4     y = 183.9
``xrs0_*``, ``xrs1_*``                                  west          M4     y = 195.8 to 270.7
``orc_*``, ``slice_id``, ``hresetn``, ``ahb_*``         south         M5     x = 1.0 to 21.2
``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``   south         M5     x = 100.2 to 175.8
``dac_valid``, ``dac_ready``, ``dac_data[19:0]``        notch west    M4     y = 197.8 to 217.9
``dac_data[39:20]``                                     notch south   M5     x = 197.9 to 216.2
======================================================  ============  =====  ==========================

Every pin touches its edge, the notch pins included. The 42 notch pins are 0.3 um long, start 2 um
from the notch corner and stand 0.96 um apart, so the data array's pins can abut them across the
notch edge. In the abstract each notch pin lies in a cut of its layer's obstruction that reaches 0.072 um to
either side of the pin. That is the spacing that M4 and M5 ask of a wide shape, because the router
takes the obstruction for wide metal, and a cut of the minimum spacing (0.024 um) left a marker on
either side of every pin in the trial below.

Notch routing trial
~~~~~~~~~~~~~~~~~~~

``make checks.notch_trial`` reads the kit's technology and cell LEFs and the top's abstract, writes a
stand-in for the data array that fills the notch, and routes the 42 notch nets on M2 to M7 with the
global and the detailed router. The stand-in has a pin opposite each notch pin, on the same layer and
of the same size, 0.2 um inside its own edge so that every net needs a wire across the notch edge. Its
obstruction leaves a 1 um band free along both shared edges. The trial passes only when every net is
routed onto both of its pins with no router marker. ``NOTCH_TRIAL_ABSTRACT`` names another abstract.

=================================  ===================  ===========  =============================  ======
Abstract                           Notch pins           Markers      Nets                           Result
=================================  ===================  ===========  =============================  ======
release 1.0 (run boyle_dir-r11)    0.1 um short of the  104 shorts   42 of 42 wired, 16.710 um,     FAIL
                                   edge                 with the     each through the obstruction
                                                        obstruction
run boyle_dir-r17                  on the edge, cut     0            42 of 42 routed, 10.334 um     PASS
                                   over each pin
run boyle_dir-r22                  on the edge, cut     0            42 of 42 routed, 10.334 um     PASS
                                   over each pin
=================================  ===================  ===========  =============================  ======

On the release 1.0 abstract the router took the wires to the west pins through M2 and M3 and to the
south pins through M5 to M7, so every net crossed the top's obstruction on two or three layers.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - clock
     - source
     - frequency
   * - ``core_clk``
     - slice clock root
     - 800 MHz in functional mode, 100 MHz in shift
   * - ``hclk``
     - fabric clock
     - 200 MHz in functional mode, asynchronous to ``core_clk``, 100 MHz in shift

The ``core_clk`` tree is balanced over both levels. From the port, a trunk of SLVT buffers runs
along the spine and the channels to the clock port of each partition, and the partition's own tree
(164.6 ps in its SS view, 134.9 ps at TT, 120.1 ps at FF) ends at its flops and SRAMs. The top's
own registers are padded to the same arrival. ``hclk`` has a short tree of its own in the
south-west corner and is not balanced with ``core_clk``.

Insertion from the ``core_clk`` port to every flop and SRAM clock pin must be at most 595 ps at SS
with the 5% late derate, and the spread of arrival over every such pin of both levels at most
100 ps. The flat timing check over both levels (run boyle_dir-r22 with dir_bank-r8) gives:

==========  ===========================  ================  ================  ================
Corner      Insertion, latest, derated   Skew              Setup             Hold
==========  ===========================  ================  ================  ================
SS          435.0 ps                     68.8 ps           +36.2 ps          +29.1 ps
FF          309.7 ps                     61.0 ps           +274.0 ps         +12.5 ps
==========  ===========================  ================  ================  ================

Sign-off of the top on its own, with the partition's Liberty views, reads a hold slack of +9.1 ps
at FF on run boyle_dir-r22, on a scan input of the slice time's reported ``mts``
(``g_link[3].u_return.head_valid`` to ``u_slice_time.reported_mts[14]``). The flow repairs hold on
the layout tool's parasitics to a margin of 13 ps (Top floorplan, section "Clock", subsection "Hold
margin"), and its final stage reads +13.5 ps. At the 50 worst endpoints the sign-off command's
extraction reads 0.4 ps less in the median, 2.3 ps less at the 90th percentile and up to 11.1 ps
less, and 8.6 ps less on that scan input. Flat timing reads +12.5 ps as the worst of both levels, on
a scan input of every partition (``u_ingress.u_request_queue.entry_valid[0]``, where the partition's
own sign-off reads +12.4 ps on the same path). Its report lists the 20 worst ``core_clk`` paths, all
inside the partitions, so the top's worst is known only for run boyle_dir-eco2 (+12.0 ps, on the
output port ``xrs0_data[25]``).

The chip's slice root must account for this insertion when it balances the crossbar, the data array
and the network against the block.

The latency to expect at each partition clock port, and at the sinks behind it, is given below as
propagated arrival from the ``core_clk`` port without derate. It comes from the clock arrival table
of run boyle_dir-r22 (flat timing over both levels with dir_bank-r8), which lists every partition
clock port, flop group and SRAM clock pin by instance at SS and FF.

=============  ============  ============  ===============  ===============  ===============  ===============
Instance       Port SS (ps)  Port FF (ps)  Flops SS (ps)    Flops FF (ps)    SRAMs SS (ps)    SRAMs FF (ps)
=============  ============  ============  ===============  ===============  ===============  ===============
``u_bank0``    228.9         159.2         370.9 to 395.5   249.1 to 276.8   346.0 to 357.1   234.0 to 251.9
``u_bank1``    230.5         161.5         370.5 to 395.0   250.1 to 277.9   345.5 to 356.7   234.9 to 253.0
``u_bank2``    247.6         177.3         389.7 to 414.3   267.3 to 294.9   364.8 to 375.9   252.1 to 270.0
``u_bank3``    232.8         169.8         373.8 to 398.3   259.0 to 286.7   348.8 to 360.0   243.9 to 261.8
``u_bank4``    236.9         164.3         376.9 to 401.4   253.0 to 280.7   351.9 to 363.1   237.8 to 255.8
``u_bank5``    236.6         172.5         378.6 to 403.1   262.4 to 290.0   353.6 to 364.7   247.2 to 265.1
``u_bank6``    235.6         169.6         376.6 to 401.1   258.9 to 286.6   351.6 to 362.7   243.7 to 261.7
``u_bank7``    234.7         171.1         375.7 to 400.3   260.4 to 288.1   350.8 to 361.9   245.2 to 263.2
=============  ============  ============  ===============  ===============  ===============  ===============

The top's 4,601 ``core_clk`` flops lie between 367.8 and 411.0 ps at SS (mean 398.1 ps) and between
243.5 and 274.1 ps at FF (mean 263.0 ps). Its 105 ``hclk`` flops lie between 84.7 and 87.6 ps at SS
and between 50.5 and 53.5 ps at FF. The Liberty views of the top carry the latency of each clock
port as clock-tree arcs.

Port timing
-----------

The port budgets at SS are listed in Interface, section "Ports". Each input and output delay counts
from the mean clock arrival of the top level's own registers, not from the clock port. For
``core_clk`` that mean is 398.1 ps after the port at SS and 263.0 ps at FF on run boyle_dir-r22. The
budgets assume a BUFx4 driver on every input and 5 fF on every output, at SS (0.63 V, 100 C) with 5%
on-chip variation. Every minimum delay is 0.

Timing exceptions
-----------------

The constraints of the func and shift modes hold these exceptions. The last two rows are inside the
block and need no action from the chip.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - paths
     - exception
     - reason
   * - ``hclk`` to ``core_clk`` and back
     - at most one core period (1,250 ps, 10 ns in shift) without clock latency, no hold check
     - The clocks are asynchronous. The register port crosses by a request and acknowledge
       handshake, and after a core reset by a handshake of two flags, through two-flop
       synchronizers. The held data must settle before the synchronized request reaches it.
   * - ``core_rst_n`` and ``hresetn`` to every register
     - at most one core period without clock latency, no hold check
     - Both resets are asserted asynchronously and released through their own synchronizers.
       Assertion that reaches an output through a synchronizer's clear is untimed, because the far
       side is in reset with it.
   * - ``slice_id`` to every register
     - at most one core period without clock latency, no hold check
     - The strap is wired on the die and changes only while ``core_rst_n`` is asserted.
   * - ``scan_en``, ``test_mode``
     - held at 0 in func and at 1 in shift
     - Scan is off in functional mode, and ``test_mode`` holds the reset synchronizers released
       during shift.
   * - ``scan_in``, ``scan_out`` in func
     - 125 ps each way
     - The chain ends carry nothing in functional mode, and the banks' chain ends run from as far
       as the north row.
   * - every port in shift
     - 2,000 ps each way, the scan ends against both clocks
     - Shift keeps the functional inputs away from the registers, and a top chain may run on either
       clock.
   * - request link into each partition
     - at most 750 ps to the partition pin, without clock latency
     - This is the top's share of the cycle (Partition port budgets).
   * - result link out of each partition
     - at most 772.5 ps from the partition pin, without clock latency
     - This is the top's share of the cycle less the setup uncertainty (Partition port budgets).

Inside the partition the SRAM cells carry a derate of 10% each way instead of 5%, because their
timing view is typical only.

Resets
------

``core_rst_n`` and ``hresetn`` are asynchronous, active low, and may be asserted independently. Each
must stay low for at least two cycles of its running clock.

A core reset loses every line and owner in the directory, so it must be part of a reset or flush of
the slice and of the cores' private caches. The sequence is:

#. Assert ``core_rst_n`` together with the reset of the data array's command and return queues and
   of the crossbar's pairing state for this slice. These must be released before the block's
   request ports reopen, or the pairing of responses with data stays wrong.
#. Release ``core_rst_n``. Every bank clears its 256 sets.
#. From the fourth ``hclk`` edge after ``core_rst_n`` fell, wait until FABRIC_STATUS[0] reads 0
   before any core-side register access. The register port sees the core reset through a
   synchronizer and a handshake with the core side, and answers core-side accesses with ERROR until
   then.
#. Poll STATUS until clear_done reads 1.
#. Write MTIME with a time after every lease that any core may still hold.
#. Set CONTROL.enable. The block sends MTIME to the banks and then opens its request ports.

A fabric reset alone leaves the directory running. What each reset does at the ports is given in
Interface, section "Resets".

Rules for the neighbours
------------------------

The block is correct only if the crossbar, the data array and the cores keep the rules in Interface,
section "Rules for the cores, crossbar and data array". Those that bear on integration are:

* The data array takes commands without waiting on the block, and ``dac_ready`` falls only for a
  bounded time that does not depend on the block's other ports.
* Commands to one (bank, set, way) take effect in command order on either slot. A read returns no
  data until every earlier FILL or WB_ACCEPT to its place has landed. The block has no completion
  input and relies on this order.
* A FILL loads a line from memory only after every earlier command that evicted that line's data has
  written it to memory, on either slot.
* The data array returns the data of each slot in that slot's command order.
* The crossbar always takes responses, with ``xrs0_ready`` and ``xrs1_ready`` low only for a bounded
  time. It pairs the k-th data-bearing grant of channel ``s`` with the k-th data returned on slot
  ``s``, and hands the data of each WB_ACK with data to slot ``s`` in WB_ACK order.
* The data array's command and return queues and the crossbar's pairing state are reset together
  with ``core_rst_n``.
* A core holds a recall while it has a request outstanding for the line.

Power
-----

The block has one supply, ``VDD``, and ground, ``VSS``. Its supply pins are the M9 straps, 2.0 um
wide on an 8 um pitch across the whole L (VSS centred at x = 2.54 um and every 8 um after it, VDD
4 um east of each). The grid below them is M8 straps of the same width and pitch, M7 straps that
also feed the partitions' M6 supply pins, and the cell rails.

The block is fed from 90 supply bumps on a 40 um checkerboard of 16 um pads, the first pad centred
at (20, 20) um. A bump is VDD where its row and column numbers add up to an even number, and VSS
otherwise. Pads that would reach into the notch are left out. Each bump feeds the two M9 straps of
its net under the pad at three points, at its centre and 5 um to either side, which gives 270 feed
points a net. The map is generated from the grid into the sign-off configuration, so it follows the
straps when the grid changes. The drop figures below take the supply at these points.

Static IR drop is judged at SS (0.63 V, 100 C) and is at most 3% of that supply inside the block,
1% (6.3 mV) in the partitions and 2% (12.6 mV) at the top, counted from the bumps with 4 mW for each
of the 32 SRAMs. The chip's own drop above the bumps is outside this share.

In the sign-off run on boyle_dir-r22, with each partition at the 29.04 mW of its own run
(dir_bank-r8, SS workload), the top drops 9.89 mV (1.57%) on VDD at ``u_bank2`` and 9.65 mV (1.53%)
on VSS at ``u_bank3``. The partition's own drop in its run is 2.52 mV (0.40%). A
sign-off run whose partition had not been judged by a run of its own counts the partitions only at
the power that their Liberty view states, 13.5 mW for the whole block, and reads a drop that leaves
out their current, so the partition is signed off first.

Scan
----

The block has 56 chains. On run boyle_dir-r22 chains 0 to 6 hold the top's ``core_clk`` flops (656
or 657 each) and chain 7 its 98 ``hclk`` flops, and chains ``8 + 6b`` to ``13 + 6b`` run through bank
``b`` (781 or 782 flops each).
No chain mixes clocks. In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
100 MHz from the tester. ``test_mode`` must be 1 throughout scan so that the reset synchronizers
stay released.

Hand-off views
--------------

``make handoff`` builds the views of both levels from the final databases into
``build/handoff/dir_bank`` and ``build/handoff/boyle_dir``. None is committed.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - view
     - content
   * - GDS
     - the top with the eight partitions merged, and the partition alone. The SRAM cells are
       empty, because the kit has no layout for them.
   * - LEF
     - the abstract of each level. The top's obstructions are cut back to the L, so the notch is
       free.
   * - Liberty
     - timing views of each level at SS, TT and FF, each with the clock-tree latency of its clock
       ports. Each corner is written in a session of its own and without driving cells, so no
       driver delay enters the clock arcs.
   * - netlist
     - the final gate-level netlist of each level
   * - SPEF
     - extracted parasitics of each level at ss, tt and ff. The kit has one set of extraction rules,
       so the three files are the same.
   * - SDC
     - the constraints of each level for the func and shift modes at SS, TT and FF, one file each
       (``boyle_dir.func.ss.sdc`` and so on). They source no file and carry every figure, and each
       port delay names its reference pin.
   * - budgets
     - the partition's port budgets, as the document Partition port budgets. Their figures are in
       the partition's constraint files.

The project's constraints set each port delay against the clock pin of the register nearest the
mean clock arrival, which is found on the layout. The handed constraint files (runs dir_bank-r8 and
boyle_dir-r22) are written by the timer (``write_sdc``) after it reads those constraints, in one
session a level, mode and corner, on the final database with its SPEF and the Liberty of that
corner. The top's sessions take the partition's view of the same corner. Compared
between corners, the files of a mode hold the same delay figures and differ only in their reference
pins, because a different register lies nearest the mean at each corner, so each corner has a file of
its own. The files propagate the clocks and hold the case analysis, derates and exceptions of the
project's constraints without their comments. The reasons are given in section "Timing exceptions"
above. The top's files hold about 0.95 MB each, since the timer writes every register of
``all_registers`` out by name.

``make handoff.check`` reads the folder back, one session a level and one for each constraint file.
It checks that every file is there and not empty, the SPEF headers and the GDS structures, and that
each abstract reads with its signal pins, supply pins and obstructions and, at the top, with no
obstruction at the north-east corner. It links each netlist against the Liberty views and requires a
timing view for every cell, and requires of each Liberty view its cell, the same pins as the
abstract and the netlist, and clock-tree latency arcs on every clock port. It fails every constraint
file in the folder that sources a file, names the sign-off command's helper or the checkout's
``constraints`` folder, or holds a port delay without a reference pin. Each constraint file is read
in its own session with the level's netlist and the Liberty and SPEF of its corner, with no SPEF net
unmatched and no object query left empty. Any failed item fails the target. On the views of runs
boyle_dir-r22 and dir_bank-r8 all 126 items pass, 65 for the top and 61 for the partition.

Not checked
-----------

* The spine on the west edge is 24 um wide and misses the 12 um channel limit. A 12 um spine did not
  route on M1 to M7 in any placement that was tried (runs boyle_dir-r9, boyle_dir-r12 and, with
  two-beat links, boyle_dir-r18), so this miss is open and is listed among the pending items, not
  met. Every other channel is within the limit.
* The sign-off command's DRC deck ran on 404 of the top's 2,016 windows (run boyle_dir-r22) and 36
  of the partition's 144 (run dir_bank-r8), as it samples them. The other windows were not run.
* On run boyle_dir-r22 the early tap of the output registers without a clock gate stands at
  367.6 ps at SS after the tree stage's repair (placement parasitics), 10.6 ps below the tree's
  target of 378.2 ps rather than 25 ps below it (Top floorplan, section "Output registers").
  Sign-off's port timing and port-register skew pass on that layout, so the budgets hold, but only
  part of the advance that the specification plans for those registers is taken.
* The notch routing trial stands a rectangle with pins of its own choosing in for the data array,
  and routes the 42 notch nets alone. The data array's own abstract and its router have not been
  tried against the top.
* Flat timing over both levels covers SS and FF only, not TT. The clock-tree arcs of the top's
  Liberty views have not been compared with the clock arrival table.
* The SRAM has a typical-only timing view, so SRAM timing at SS and FF, in the Liberty views and in
  every figure above, is an estimate.
* A FILL can read memory before an earlier eviction of the same line from another place of the data
  array has landed, because Interface orders the data array's commands only per place and the block
  has no completion input. With a data array that delays fills, a line evicted moments before (after
  a flush writeback, or as a shared line whose data was written back) can be refilled with stale data.
  This is open. A mend needs either a data array that makes an evicted line's data visible to later
  memory reads at once, which changes the data-array rules of Interface, or a completion input
  (Verification, section "Known misses").

900 MHz grade
-------------

The 900 MHz grade (Specification, section "900 MHz grade") is placed in the same way as the 800 MHz
block. Its outline, pins, resets and rules for the neighbours are those of the sections above, and
its power grid is built by the same settings. The figures below are those of run boyle_dir_900-r8
for the top and run dir_bank_900-r3 for the partition, from the same commits as the 800 MHz block.

The pin placer orders the two slots of each crossbar channel on its own, and on run boyle_dir_900-r8
it put slot 1 below slot 0, the reverse of run boyle_dir-r22: ``xrq1_*`` stand at y = 108.6 to
145.9 um and ``xrq0_*`` at 146.3 to 183.5 um, ``xrs1_*`` at 195.8 to 233.1 um and ``xrs0_*`` at
233.4 to 270.7 um. The ranges of the pin table hold for both products.

The timing exceptions are those of section "Timing exceptions" at the grade's period. The bounds of
one core period are 1,111 ps, the request link must reach each partition pin within 666.6 ps, and the
result link has 682.15 ps from the partition pin.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - clock
     - source
     - frequency
   * - ``core_clk``
     - slice clock root
     - 900 MHz (1.111 ns) in functional mode, 100 MHz in shift
   * - ``hclk``
     - fabric clock
     - 200 MHz in functional mode, asynchronous to ``core_clk``, 100 MHz in shift

The partition's own tree takes 152.5 ps in its SS view, 124.5 ps at TT and 110.3 ps at FF. The
limits of 595 ps of insertion and 100 ps of skew are those of the 800 MHz block. The flat timing
check over both levels (run boyle_dir_900-r8 with dir_bank_900-r3) gives:

==========  ===========================  ================  ================  ================
Corner      Insertion, latest, derated   Skew              Setup             Hold
==========  ===========================  ================  ================  ================
SS          408.2 ps                     61.2 ps           +20.6 ps          +32.8 ps
FF          288.1 ps                     46.7 ps           +197.5 ps         +11.9 ps
==========  ===========================  ================  ================  ================

The worst setup path at SS lies inside every partition (``u_walk.raise_offset_q[1]`` to
``u_walk.fill_time[3]``). The worst hold at FF is on a response output (``u_response1.out_data[9]``
to the port ``xrs1_data[9]``). Of the 20 worst ``core_clk`` hold paths in the report, seven run from
``u_response1`` to ``xrs1_data`` ports (11.9 to 12.9 ps) and the others lie inside the partitions
(12.5 to 13.0 ps). In shift mode the check passes with the same insertion and skew, and hold is
+32.8 ps at SS and +11.9 ps at FF.

Sign-off of the top on its own, with the partition's Liberty views, reads a setup slack of +6.1 ps at
SS on bank 3's request link (``u_dispatch.link_data[350]`` to ``u_bank3/req_data[77]``) and a hold
slack of +11.0 ps at FF on a return buffer (``g_link[0].u_return.older[42]`` to
``g_link[0].u_return.head_data[42]``). The flow's final stage reads +3.1 ps on the same setup path
and +13.1 ps of hold on another return buffer (``g_link[3].u_return.head_data[81]`` to
``head_data[83]``). Those sign-off figures come from its ``slack``, ``electrical`` and ``clocks``
checks, which all pass.

The propagated arrival from the ``core_clk`` port without derate comes from the clock arrival table
of run boyle_dir_900-r8 (flat timing over both levels with dir_bank_900-r3).

=============  ============  ============  ===============  ===============  ===============  ===============
Instance       Port SS (ps)  Port FF (ps)  Flops SS (ps)    Flops FF (ps)    SRAMs SS (ps)    SRAMs FF (ps)
=============  ============  ============  ===============  ===============  ===============  ===============
``u_bank0``    216.0         147.6         354.0 to 373.8   236.3 to 259.4   335.1 to 339.6   227.7 to 238.8
``u_bank1``    225.1         156.4         362.7 to 382.4   244.8 to 267.9   343.7 to 348.3   236.2 to 247.3
``u_bank2``    229.9         162.4         368.5 to 388.2   251.3 to 274.4   349.5 to 354.0   242.8 to 253.8
``u_bank3``    209.0         149.0         346.5 to 366.2   237.2 to 260.3   327.5 to 332.1   228.7 to 239.7
``u_bank4``    224.8         153.9         361.6 to 381.3   241.7 to 264.9   342.6 to 347.2   233.2 to 244.3
``u_bank5``    224.1         160.3         362.1 to 381.9   248.9 to 272.0   343.2 to 347.7   240.4 to 251.4
``u_bank6``    222.6         158.1         360.6 to 380.3   246.7 to 269.8   341.6 to 346.1   238.1 to 249.2
``u_bank7``    221.4         158.6         359.5 to 379.2   247.2 to 270.3   340.5 to 345.0   238.7 to 249.7
=============  ============  ============  ===============  ===============  ===============  ===============

The top's 4,601 ``core_clk`` flops lie between 363.6 and 388.7 ps at SS (mean 376.1 ps) and between
238.7 and 264.0 ps at FF (mean 248.3 ps). Its 105 ``hclk`` flops lie between 74.8 and 76.8 ps at SS
and between 45.5 and 47.3 ps at FF.

Port timing
~~~~~~~~~~~

The grade keeps the port budgets of Interface, section "Ports", in picoseconds, so at 1.111 ns each
input and output has 139 ps less of the cycle than in the 800 MHz block. Each delay counts from the
mean clock arrival of the top's own registers, 376.1 ps after the port at SS and 248.3 ps at FF in the
arrival table above. Sign-off of the top takes its reference at 371.4 ps at SS and 248.2 ps at FF,
and finds every one of the 690 port registers within 15.5 ps of it at SS, against 5% of the period
(55.6 ps). Every minimum delay in the constraints is 0.

The layout repairs the hold of the output ports against a minimum output delay of -15 ps, because
flat timing counts the budgets from the mean arrival of every flop of both levels, which lies about
17 ps later at FF (Partition port budgets, section "Hold between the trees"). The handed constraints
keep the minimum of 0.

Power
~~~~~

The partition's sign-off on dir_bank_900-r3 reads 33.18 mW at SS on the workload run, against 29.04 mW
at 800 MHz (dir_bank-r8). The top's sign-off counts each partition at the power of that run, and on run
boyle_dir_900-r8 it reads 277.7 mW for the block.

The grade's drop is judged at SS like the 800 MHz block's, with shares of 0.6% of 0.63 V (3.78 mV) in
the partition and 2.4% (15.1 mV) at the top (Partition port budgets, section "Static drop"). In the
sign-off runs on dir_bank_900-r3 and boyle_dir_900-r8 the partition drops 2.41 mV (0.38%), and the top,
with each partition at 33.18 mW, 11.3 mV (1.79%) on VDD and 11.0 mV (1.75%) on VSS.

Scan
~~~~

The grade has the 56 chains of the 800 MHz block. Chains 0 to 6 hold the top's ``core_clk`` flops
(656 or 657 each), chain 7 its 98 ``hclk`` flops, and chains ``8 + 6b`` to ``13 + 6b`` run through
bank ``b`` (781 or 782 flops each). Shift mode is that of section "Scan".

Hand-off views
~~~~~~~~~~~~~~

``make grade900.handoff`` builds the views of both levels of the grade from its final databases into
``build/handoff_900/dir_bank`` and ``build/handoff_900/boyle_dir``. The views, their names and the way
the constraint files are written are those of section "Hand-off views", with the grade's constraints
at 1.111 ns. The partition's budgets document is Partition port budgets, whose section "900 MHz grade"
holds the grade's figures.

``make grade900.handoff.check`` reads the folder back with the items of section "Hand-off views".
On the views of runs boyle_dir_900-r8 and dir_bank_900-r3 all 126 items pass, 65 for the top and
61 for the partition.

Not checked
~~~~~~~~~~~

* The spine is 24 um wide, as in the 800 MHz block, and the grade's floorplan check fails on it too.
* The DRC deck ran on 36 of the partition's 144 windows (run dir_bank_900-r3) and on 404 of the
  top's 2,016 windows (run boyle_dir_900-r8). The other windows were not run.
* The notch trial's limits of section "Not checked" hold for the grade, and flat timing covers SS and
  FF only.
* The SRAM's timing view is typical only, and the grade's SRAM-to-SRAM update keeps 25.0 ps on the
  flow's extraction of run dir_bank_900-r2, so that margin is an estimate.
* The gap between the flow's hold and sign-off's at the top's 50 worst endpoints is 0.1 ps at
  least, 3.3 ps in the median, 5.3 ps at the 90th percentile and 17.3 ps at most on run
  boyle_dir_900-r8. The top's repair keeps the 800 MHz margin of 13 ps, which was chosen from the
  gaps of the 800 MHz layouts.
* The timed reset-edge runs of Verification, section "Reset edge on the routed tops", read a
  20 ns reset on reads only. A short reset that cuts a write was not run on the routed tops.
