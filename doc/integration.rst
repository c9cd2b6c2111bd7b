Integration
===========

Boyle-DIR is a hard block for one L2 slice, placed once per slice. It is an L whose north-east
notch is left to the slice's data array, and its pins face the crossbar on the west edge, the data
array on the two notch edges and the network, register fabric and tester on the south edge. The
block's behaviour at its ports is given in Interface and its design in Specification. The shipped
top is the top level's own build from the RTL (``build/boyle_dir``, sign-off configuration
``signoff/boyle_dir.toml``). The figures below are those of the layouts of release 1.6, run
boyle_dir-eco2 (the top of ECO 2, made on ECO 1's top of run boyle_dir-eco1) for the top and run
dir_bank-r7 for the partition, except where a section names another run. ECO 2 left the outline, the
pins and the partitions as they were on ECO 1, which sign-off's frozen check confirms on
boyle_dir-eco2.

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
and both clocks are on M6. Pins of one edge stand at least 0.384 um apart, and each bus is in bit
order.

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
run boyle_dir-eco2                 on the edge, cut     0            42 of 42 routed, 10.334 um     PASS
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
(201.7 ps in its SS view, 159.5 ps at TT, 139.5 ps at FF) ends at its flops and SRAMs. The top's
own registers are padded to the same arrival. ``hclk`` has a short tree of its own in the
south-west corner and is not balanced with ``core_clk``.

Insertion from the ``core_clk`` port to every flop and SRAM clock pin must be at most 595 ps at SS
with the 5% late derate, and the spread of arrival over every such pin of both levels at most
100 ps. The flat timing check over both levels (run boyle_dir-eco2 with dir_bank-r7) gives:

==========  ===========================  ================  ================  ================
Corner      Insertion, latest, derated   Skew              Setup             Hold
==========  ===========================  ================  ================  ================
SS          450.2 ps                     67.3 ps           +20.0 ps          +29.0 ps
FF          307.2 ps                     50.3 ps           +267.8 ps         +11.8 ps
==========  ===========================  ================  ================  ================

Sign-off of the top on its own, with the partition's Liberty views, reads a hold slack of +12.9 ps
at FF on run boyle_dir-eco2, on a register path of the command queue (``u_command.skid_data[2]`` to
``u_command.out_data[2]``). Release 1.3 read +10.9 ps on a scan input of the slice time's reported
``mts``, which ECO 1 gave a delay cell. The flow repairs hold on the layout tool's parasitics to a
margin of 13 ps (Top floorplan, section "Clock", subsection "Hold margin"). At the 50 worst endpoints
the sign-off command's extraction reads 0.5 ps less in the median, 1.8 ps less at the 90th
percentile and up to 10.1 ps less on release 1.3, and 0.5 ps, 1.4 ps and up to 5.1 ps less on
boyle_dir-eco2. The flow's final stage reads +13.0 ps. Flat timing reads +11.8 ps as the worst of both
levels, on a scan input of every partition (``u_ingress.beat[50]``, where the partition's own
sign-off reads +11.7 ps), and +12.0 ps as the worst of the top, on an output port
(``xrs0_data[25]``).

The chip's slice root must account for this insertion when it balances the crossbar, the data array
and the network against the block.

The latency to expect at each partition clock port, and at the sinks behind it, is given below as
propagated arrival from the ``core_clk`` port without derate. It comes from the clock arrival table
of run boyle_dir-eco2 (flat timing over both levels with dir_bank-r7), which lists every partition
clock port, flop group and SRAM clock pin by instance at SS and FF.

=============  ============  ============  ===============  ===============  ===============  ===============
Instance       Port SS (ps)  Port FF (ps)  Flops SS (ps)    Flops FF (ps)    SRAMs SS (ps)    SRAMs FF (ps)
=============  ============  ============  ===============  ===============  ===============  ===============
``u_bank0``    206.1         138.2         388.3 to 413.7   259.0 to 281.3   370.4 to 374.2   249.3 to 254.2
``u_bank1``    199.1         136.6         381.9 to 407.4   257.9 to 280.2   364.1 to 367.9   248.1 to 253.0
``u_bank2``    209.3         146.8         393.2 to 418.6   268.6 to 290.9   375.3 to 379.1   258.9 to 263.8
``u_bank3``    210.3         149.1         393.2 to 418.7   270.3 to 292.6   375.4 to 379.2   260.5 to 265.4
``u_bank4``    197.6         131.6         379.3 to 404.8   252.1 to 274.4   361.5 to 365.3   242.3 to 247.2
``u_bank5``    209.7         148.4         392.3 to 417.8   269.4 to 291.7   374.5 to 378.3   259.6 to 264.6
``u_bank6``    209.5         146.2         392.6 to 418.0   267.6 to 289.9   374.7 to 378.5   257.8 to 262.7
``u_bank7``    209.6         147.6         392.5 to 418.0   268.8 to 291.1   374.7 to 378.5   259.0 to 263.9
=============  ============  ============  ===============  ===============  ===============  ===============

The top's 4,589 ``core_clk`` flops lie between 381.0 and 428.7 ps at SS (mean 417.5 ps) and between
250.9 and 289.4 ps at FF (mean 275.2 ps). Its 102 ``hclk`` flops, four more than on ECO 1, lie
between 78.0 and 79.5 ps at SS and between 47.0 and 48.2 ps at FF. The Liberty views of the top carry
the latency of each clock port as clock-tree arcs.

Port timing
-----------

The port budgets at SS are listed in Interface, section "Ports". Each input and output delay counts
from the mean clock arrival of the top level's own registers, not from the clock port. For
``core_clk`` that mean is 417.5 ps after the port at SS and 275.2 ps at FF on run boyle_dir-eco2
(424.0 and 280.7 ps on release 1.2). The budgets assume a BUFx4 driver on every input and 5 fF on
every output, at SS (0.63 V, 100 C) with 5% on-chip variation. Every minimum delay is 0.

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

In the sign-off run on boyle_dir-r20, with each partition at the 29.04 mW of its own run
(dir_bank-r8, SS workload), the top drops 10.3 mV (1.64%) on VDD at the clock stage of ``u_bank2``
and 10.4 mV (1.65%) on VSS at the clock root. The partition's own drop in its run is 2.52 mV (0.40%). A
sign-off run whose partition had not been judged by a run of its own counts the partitions only at
the power that their Liberty view states, 13.5 mW for the whole block, and reads a drop that leaves
out their current, so the partition is signed off first.

Scan
----

The block has 56 chains. On run boyle_dir-eco2 chains 0 to 6 hold the top's ``core_clk`` flops (650
each, and 684 on chain 5, which took ECO 1's registers) and chain 7 its 96 ``hclk`` flops, and chains
``8 + 6b`` to ``13 + 6b`` run through bank ``b`` (777 or 778 flops each).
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
mean clock arrival, which is found on the layout. The handed constraint files of release 1.5 (runs
dir_bank-r7 and boyle_dir-eco2) were written by the timer (``write_sdc``) after it read those
constraints, in one session a level, mode and corner, on the final database with its SPEF and the
Liberty of that corner. The top's sessions took the partition's view of the same corner. Compared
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
unmatched and no object query left empty. Any failed item fails the target. On the views of release
1.5 (runs boyle_dir-eco2 and dir_bank-r7, release 1.5 run) all 126 items pass, 65 for the top and
61 for the partition.

Not checked
-----------

* The spine on the west edge is 24 um wide and misses the 12 um channel limit. A 12 um spine did not
  route on M1 to M7 in any placement that was tried (runs boyle_dir-r9, boyle_dir-r12 and, with
  two-beat links, boyle_dir-r18), so this miss is open and is listed among the pending items, not
  met. Every other channel is within the limit.
* The sign-off command's DRC deck ran on 404 of the top's 2,016 windows (run boyle_dir-eco2) and 36
  of the partition's 144 (run dir_bank-r7), as it samples them. The other windows were not run.
* On run boyle_dir-r17, whose tree stage builds the tree of r16 from the same placement before its
  repair, the early tap of the output registers without a clock gate stands on the tree's target
  (401.2 ps at SS, placement parasitics) rather than 25 ps below it, because its
  padding stages gave more delay than the tree stage counted (Top floorplan, section "Output
  registers"). Sign-off's port timing and port-register skew pass on that layout, so the budgets
  hold, but the advance that the specification plans for those registers is not taken.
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
its power grid is built by the same settings. The figures below are those of the grade's layouts of
release 1.6, run boyle_dir_900-r4 for the top and run dir_bank_900-r2 for the partition.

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

The partition's own tree takes 181.9 ps in its SS view, 147.5 ps at TT and 129.9 ps at FF. The
limits of 595 ps of insertion and 100 ps of skew are those of the 800 MHz block. The flat timing
check over both levels (run boyle_dir_900-r4 with dir_bank_900-r2) gives:

==========  ===========================  ================  ================  ================
Corner      Insertion, latest, derated   Skew              Setup             Hold
==========  ===========================  ================  ================  ================
SS          439.7 ps                     64.4 ps           +15.9 ps          +32.5 ps
FF          301.3 ps                     43.6 ps           +157.1 ps         +12.8 ps
==========  ===========================  ================  ================  ================

The worst setup path at SS runs from the head of bank 3's return buffer into a response output
register (``g_link[3].u_return.head_data[35]`` to ``u_response1.out_data[44]``), which is tapped
early and loses that advance in setup. The worst hold at FF lies inside every partition
(``u_walk.fill_time[17]`` to ``u_issue.stage_base[15]``). The report lists the 20 worst
``core_clk`` hold paths, and all of them lie inside the partitions (12.8 to 13.2 ps). In shift mode the check passes with the same insertion and skew, and hold is +30.5 ps at SS and
+12.8 ps at FF.

Sign-off of the top on its own, with the partition's Liberty views, reads a setup slack of +6.8 ps at
SS from ``xrs1_ready`` to the clock gate of the response head (``u_response1.u_head_gate``) and a hold
slack of +6.1 ps at FF on a return buffer (``g_link[3].u_return.older[62]`` to
``g_link[3].u_return.head_data[62]``). The flow's final stage reads +12.2 ps on the same setup path
and +13.2 ps of hold on another path of that buffer (``older[14]`` to ``head_data[14]``). Those
sign-off figures come from its ``slack``, ``electrical`` and ``clocks`` checks, which all pass.

The propagated arrival from the ``core_clk`` port without derate comes from the clock arrival table
of run boyle_dir_900-r4 (flat timing over both levels with dir_bank_900-r2).

=============  ============  ============  ===============  ===============  ===============  ===============
Instance       Port SS (ps)  Port FF (ps)  Flops SS (ps)    Flops FF (ps)    SRAMs SS (ps)    SRAMs FF (ps)
=============  ============  ============  ===============  ===============  ===============  ===============
``u_bank0``    206.9         138.8         369.8 to 395.1   245.9 to 272.4   355.1 to 357.7   243.3 to 250.0
``u_bank1``    215.4         146.9         377.9 to 403.2   253.8 to 280.3   363.2 to 365.8   251.2 to 257.9
``u_bank2``    205.8         142.8         369.1 to 394.3   250.0 to 276.5   354.4 to 357.0   247.4 to 254.1
``u_bank3``    208.1         146.7         371.4 to 396.6   254.0 to 280.5   356.6 to 359.2   251.4 to 258.1
``u_bank4``    220.0         148.6         382.8 to 408.0   255.5 to 282.1   368.1 to 370.6   253.0 to 259.7
``u_bank5``    215.6         153.0         379.1 to 404.3   260.4 to 286.9   364.4 to 366.9   257.8 to 264.5
``u_bank6``    211.5         147.7         374.6 to 399.8   254.9 to 281.4   359.9 to 362.4   252.3 to 259.0
``u_bank7``    214.7         152.8         378.0 to 403.2   260.0 to 286.6   363.3 to 365.8   257.5 to 264.2
=============  ============  ============  ===============  ===============  ===============  ===============

The top's 4,589 ``core_clk`` flops lie between 371.9 and 418.8 ps at SS (mean 401.7 ps) and between
244.6 and 277.9 ps at FF (mean 264.7 ps). The earliest are the response output registers on their
early tap. Its 102 ``hclk`` flops lie between 73.7 and 74.9 ps at SS and between 45.0 and 46.0 ps at
FF.

Port timing
~~~~~~~~~~~

The grade keeps the port budgets of Interface, section "Ports", in picoseconds, so at 1.111 ns each
input and output has 139 ps less of the cycle than in the 800 MHz block. Each delay counts from the
mean clock arrival of the top's own registers, 401.7 ps after the port at SS and 264.7 ps at FF in the
arrival table above. Sign-off of the top takes its reference at 396.0 ps at SS and 263.9 ps at FF,
and finds every one of the 688 port registers within 28.0 ps of it at SS, against 5% of the period
(55.6 ps). Every minimum delay in the constraints is 0.

The layout repairs the hold of the output ports against a minimum output delay of -15 ps, because
flat timing counts the budgets from the mean arrival of every flop of both levels, which lies about
17 ps later at FF (Partition port budgets, section "Hold between the trees"). The handed constraints
keep the minimum of 0.

Power
~~~~~

The partition's sign-off on dir_bank_900-r3 reads 33.18 mW at SS on the workload run, against 29.04 mW
at 800 MHz (dir_bank-r8). The top's sign-off counts each partition at the power of that run, and on run
boyle_dir_900-r5 it reads 277.5 mW for the block.

The grade's drop is judged at SS like the 800 MHz block's, with shares of 0.6% of 0.63 V (3.78 mV) in
the partition and 2.4% (15.1 mV) at the top (Partition port budgets, section "Static drop"). In the
sign-off runs on dir_bank_900-r3 and boyle_dir_900-r5 the partition drops 2.41 mV (0.38%), and the top,
with each partition at 33.18 mW, 12.2 mV (1.94%) on VDD and 13.6 mV (2.16%) on VSS.

Scan
~~~~

The grade has the 56 chains of the 800 MHz block. Chains 0 to 6 hold the top's ``core_clk`` flops
(654 on chain 0 and 655 on each of the others), chain 7 its 96 ``hclk`` flops, and chains ``8 + 6b``
to ``13 + 6b`` run through bank ``b`` (777 or 778 flops each). Shift mode is that of section "Scan".

Hand-off views
~~~~~~~~~~~~~~

``make grade900.handoff`` builds the views of both levels of the grade from its final databases into
``build/handoff_900/dir_bank`` and ``build/handoff_900/boyle_dir``. The views, their names and the way
the constraint files are written are those of section "Hand-off views", with the grade's constraints
at 1.111 ns. The partition's budgets document is Partition port budgets, whose section "900 MHz grade"
holds the grade's figures.

``make grade900.handoff.check`` reads the folder back with the items of section "Hand-off views".
On the views of runs boyle_dir_900-r4 and dir_bank_900-r2 all 126 items passed in the release 1.6 run, 65 for the top and
61 for the partition. On the views of
run boyle_dir_900-r3 all 126 items passed, 65 for the top and 61 for the partition.

Not checked
~~~~~~~~~~~

* The spine is 24 um wide, as in the 800 MHz block, and the grade's floorplan check fails on it too.
* The DRC deck ran on 36 of the partition's 144 windows (run dir_bank_900-r2) and on 404 of the top's 2,016 windows (release 1.6 run, boyle_dir_900-r4). The other
  windows were not run. The whole sign-off of run boyle_dir_900-r3 ran it on 404 of 2,016 windows.
* The notch trial's limits of section "Not checked" hold for the grade, and flat timing covers SS and
  FF only.
* The SRAM's timing view is typical only, and the grade's SRAM-to-SRAM update keeps 25.0 ps on the
  flow's extraction, so that margin is an estimate.
* The gap between the flow's hold and sign-off's at the top's worst endpoints is 0.0 ps at
  least, 4.8 ps in the median, 7.9 ps at the 90th percentile and 8.6 ps at most on run boyle_dir_900-r4. The top's repair keeps
  the 800 MHz margin of 13 ps, which was chosen from the gaps of the 800 MHz layouts.
* The timed reset-edge runs of Verification, section "Reset edge on the routed tops", are on record
  for the routed tops of ECO 1 and ECO 2 only, not for the grade's top.
