Project checks
==============

Sign-off judges Boyle-DIR one level at a time, but several of its targets show only in the
layout's structure or across both levels together. The scripts in ``scripts/`` measure them.
Each prints one ``PASS`` or ``FAIL`` line for every item and exits with an error if any item
fails. A missing input, a tool that stops, a file that cannot be parsed or an empty result is a
failure. Outputs go to ``build/checks``.

Make targets
------------

===============================  ==============================================  ================================
Target                           Measures                                        Default input
===============================  ==============================================  ================================
``checks.floorplan.dir_bank``    Partition floorplan, scan chains and layers     ``build/dir_bank/3_place.odb``
``checks.floorplan.boyle_dir``   Top floorplan, channels, scan chains, layers    ``build/boyle_dir/3_place.odb``
``checks.vt_share``              SLVT share of cells                             ``5_route.v`` of both levels
``checks.hold_buffers``          Hold-buffer share of cell area                  ``5_route.v`` of both levels
``checks.four_state``            Unknown controls after reset                    RTL of both levels
``checks.recall_wrap``           RECALL_COUNT across 2^32 (Verification,         ``tb/bench.f``, the RTL and
                                 section "Run recall_count")                     bench of the checkout
``checks.scan.dir_bank``         Shift through every partition chain             ``build/dir_bank/3_place.v``
``checks.scan.boyle_dir``        Shift through every chain of the block          ``3_place.v`` of both levels
``checks.flat_timing``           Flat timing, insertion, skew, arrival table     ``5_route.v`` and SPEF
``checks.cells``                 The top's cells by origin                       synthesized and final netlists
``checks.notch_trial``           Route from a stand-in data array to the notch   ``build/boyle_dir/views/``
                                 pins through the top's abstract                 ``boyle_dir.lef``
``checks.wire_plan``             Slew of the planned links and of every top      ``6_final.odb`` of the top and
                                 load pin at SS                                  sign-off's ``SS.spef``
``checks.hold_gap``              The flow's hold slack against sign-off's at     ``6_final.odb``, ``6_final_ff.spef``,
                                 sign-off's 50 worst endpoints at FF             sign-off's ``sta.tsv``
``checks.partition_inputs``      The partition's slack with the slews that the   ``6_final.odb`` of both levels and
                                 top delivers at its inputs, at SS, TT and FF    sign-off's SPEF of each corner
``top.equiv``                    The top's final netlist against the RTL         ``build/boyle_dir/6_final.v``
``checks.ci``                    The partition's floorplan check                 as above
``checks``                       All of the above but ``checks.ci``, and the
                                 mutant proofs (``make formal``)
===============================  ==============================================  ================================

Inputs are make variables and can be given on the command line, for example
``DIR_BANK_CHECK_DESIGN`` for the floorplan check, which reads a database or a DEF.
``DIR_BANK_SPEF`` and ``BOYLE_DIR_SPEF`` name the extracted parasitics with ``%`` in place of
the corner (``ss``, ``ff``). The scan run of a level needs the chain trace that its floorplan
check writes on the database of the same stage, so the floorplan check runs first.

Floorplan and scan
------------------

``check_floorplan.tcl`` runs in the router's shell on a placed database. It reads the flow's
settings from ``flow/LEVEL/setup.tcl`` as plain assignments, and the top routing layer from the
level's sign-off limits.

==================  ==========================================================  =================
Item                Measure                                                     Limit
==================  ==========================================================  =================
utilization         Logic cell area over row area, less hard blockages          53 to 55%
                    (partition, placed)
keep-out            No placed cell inside a macro grown by the flow's halo      none inside
                    (``array_halo_x``, ``array_halo_y``) or inside a hard
                    blockage
pins                Edge touched by every signal pin                            see below
orientation         Side faced by each SRAM's pins, from its pin shapes         tag east, time
                                                                                west
array columns       Tag arrays against the time arrays                          tag arrays west
partition           Lower-left corner and side faced by each partition's ports  specification's
                                                                                table, 0.5 um
channels            Gap from every partition to its nearest neighbour or        12 um
                    outline edge, in each direction, the west edge included
                    (top)
scan chains         Chains from ``scan_in[i]`` through buffers and inverters    one a port,
                    to ``scan_out[i]``, through partitions at the top           unbroken
scan length         Flops on the longest chain                                  800
scan clocks         Clock port that each flop's clock traces back to            one a chain
scan synchronizers  First stages of synchronizers (``*first_stage*``) on a      none
                    chain, and the last flop of every chain
scan coverage       Flops on no chain, besides synchronizer first stages and    none
                    asynchronous-reset flops
layers setting      Highest layer of ``signal_layers`` and ``clock_layers``     M6 partition,
                                                                                M7 top
layers pins         Highest layer of any signal pin                             as above
layers wires        Highest layer of any routed signal wire                     as above
==================  ==========================================================  =================

The specification's target is 54% utilization, and the outline is fixed at RTL freeze so
that synthesis lands on it. The band of 4 points each way is about 220 um2 of cells, or 1,900
cells of the partition's mean size. A change of the RTL within it is taken without moving the
outline, and one beyond it resizes the outline. Row area stands for the specification's
placeable area, because the rows are cut at the halos and the strip between stacked arrays is
a hard blockage.

The partition must have every signal pin on its east edge. At the top, pins are judged
against the edges of the L outline:

======================================================================  ==================
Ports                                                                   Edge
======================================================================  ==================
``core_clk``, ``hclk``, ``core_rst_n``, ``xrq*``, ``xrs*``              west
``dac_*``                                                               either notch edge
``orc_*``, ``ahb_*``, ``hresetn``, ``slice_id``, ``scan_en``,           south
``test_mode``, ``scan_in``, ``scan_out``
======================================================================  ==================

A pin lies on an edge when one of its shapes touches it, the notch pins included. The notch
routing trial (Integration, section "Notch routing trial") shows that the data array's router can
reach them through the top's abstract.

The channel limit applies to every channel, the spine on the west edge included. The spine holds
the ports and the top logic and is 24 um wide (Specification, section "Top outline"), so the check
fails on it, and the miss stays open (Design review C4).

A port that no row names fails. Chains are required once the logic is placed, because
stitching follows the first global placement. Before that the scan items print ``SKIP``, and so
does the wire item before routing. The chain trace (length and inversion of each chain) goes
to ``build/checks/LEVEL/chains.txt`` for the scan run.

Not covered: the halo values themselves against the specification's area table, pin order
and spacing within an edge, the power grid, congestion, and the chain order (stitching by
placement is taken as given).

SLVT share
----------

``vt_share.py`` counts the logic cells of each level's netlist by threshold flavour, leaving
out taps, fillers and decaps, and counts the partition once for each of its instances in the
top. The specification's limit is 32% SLVT of cells. It is applied to each level and to the
whole block. Cells are counted by number, not by area or leakage.

Hold buffers
------------

``hold_buffers.py`` takes the buffers that hold repair inserts, which the router names
``hold`` and a number, and divides their area (from the cell LEFs) by the logic cell area of
the same netlist. The specification's limit is under 10% of standard-cell area, for each level
and for the whole block with eight partition copies. Buffers that other steps add on a hold
path (resizing, clock tree, a renamed ECO buffer) are not counted, and a hold buffer that a
later step resized or renamed is missed.

Four-state run
--------------

``four_state_tb.sv`` runs the RTL of both levels in four-state simulation, with the SRAMs'
memory starting unknown. Both resets are asserted at time zero and released at a falling
clock edge. Software then writes ``MTIME`` and sets ``CONTROL.enable``, polls ``STATUS`` until
the request ports open, and 2,000 core cycles of requests with random known fields are offered
on both channels, with responses, commands and recalls always taken.

From the release of each reset, every control below is sampled at each falling edge of its
clock and must never be unknown:

========================  =========================================================================
Clock                     Controls
========================  =========================================================================
``core_clk``              ``xrq0_ready``, ``xrq1_ready``, ``xrs0_valid``, ``xrs1_valid``,
                          ``dac_valid``, ``orc_valid``, and on each partition link ``req_valid``,
                          ``req_credit``, ``wb_credit``, ``res_valid``, ``res_credit`` and
                          ``recall_credit``
``hclk``                  ``ahb_hreadyout``, ``ahb_hresp``
========================  =========================================================================

The run also fails if the ports never open or no request is taken. Data buses, a reset of one
domain alone, and responses held back by the crossbar or the data array are not covered. The
bench covers them.

Scan shift
----------

``scan_shift_driver.sv`` drives every chain of a stitched netlist in shift mode (``scan_en``
and ``test_mode`` at 1, both clocks at 10 ns), with the kit's cell models and no cell delays.
Every flop output is given 10 ps in a run-time copy of the models, to avoid a race between
flops behind clock buffers of different depth. The chains are first flushed with 2,048 zeros,
then a random pattern of 2,560 bits is shifted in. A chain passes when its output repeats the
pattern at a delay and polarity equal to the traced length and inversion (at the top, the
partition's chain is added to the top's part). The ASAP7 scan flop has only an inverted
output, so a chain inverts once for every flop.

Capture, the test logic of clock gates in capture mode, and the function of the reset
synchronizers in test mode are not covered.

Flat timing and clock arrival
-----------------------------

``flat_timing.tcl`` runs in the router's shell, one corner (SS or FF) a session. It reads the
top's netlist and the partition's netlist, links the top, reads the top's functional
constraints with propagated clocks, the top's SPEF and the partition's SPEF once for each
instance (``read_spef -path u_bankN``).

=============  ================================================================  ====================
Item           Measure                                                           Limit
=============  ================================================================  ====================
parasitics     SPEF read for the top and every partition copy                    both present
setup, hold    Worst and total negative slack over both levels                   WNS of 0 or more
insertion      Late rising arrival, with the constraints' 5% derate, at every    595 ps
               ``core_clk`` flop and SRAM clock pin of both levels
skew           Spread of rising arrival without derate over the same pins        100 ps
=============  ================================================================  ====================

The figures are the specification's. Each corner is judged on its own. A partition's clock
port is timed at the first cell inside the partition on that net, since a hierarchical pin
has no arrival of its own. Flops are grouped by instance path up to the first ``u_`` scope
below their level, and ``(own)`` stands for the level's own registers.

``clock_table.py`` joins both corners into ``build/checks/flat_timing/clock_arrival.csv``,
with one row for every partition clock port, flop group and SRAM, giving the count and the
minimum, maximum and mean arrival in ps at each corner. ``clock_arrival.rst`` beside it sums
the rows for each instance.

The shift mode, the ``hclk`` tree's insertion (its flops are in the table but not judged),
clock slew, and the port budgets of each level are left to sign-off. The SRAM timing view is
typical only, so figures that pass through an SRAM are estimates.

Wire plan slews
---------------

``wire_plan_check.tcl`` runs in the router's shell on the top's final database with sign-off's
SS extraction, the functional constraints and the partition's SS view. For each bank it reads
the slew at every link input pin of the partition, at every planned repeater's input and at
every load that a repeater drives, and then at every input pin of the top. Every pin must be
at or under the wire plan's 150 ps (``WIRE_PLAN_SLEW``). The report lists the worst slew and
the count over the limit for each bank and for the whole top, and the first 20 pins over it.
Since the extraction is sign-off's, the check runs after the sign-off command. It does not
analyze noise from neighbouring wires.

Hold gap
--------

``hold_gap.tcl`` takes the 50 endpoints with the least hold slack in sign-off's FF table
(``timing/MODE/FF/sta.tsv``) of each mode, reads the top's final database with the flow's own
FF extraction and the same mode's constraints, and gives each endpoint's hold slack as the flow
sees it. The report lists both slacks and their gap (the flow's less sign-off's) for each
endpoint, with the least, median, mean, 90th percentile and largest gap. It fails on a table
line it cannot read, on fewer than 50 endpoints, and on an endpoint that the layout lacks. It
sets no limit. The top's hold margin is taken from its figures (Top floorplan, section
"Clock", subsection "Hold margin").

Partition input edges
---------------------

``partition_inputs.tcl`` runs in the router's shell, one level and one corner a session, at SS, TT
and FF in the functional mode. Each level is read as its sign-off reads it: the corner's libraries,
the final database, sign-off's extraction of that corner (read before the constraints, which take
the port budgets' reference pin from the arrivals, and again after them), the functional
constraints, propagated clocks and on-chip variation. The top is read with the partition's timing
view of the corner. At the top, the script reads the slew at every input pin of each ``dir_bank``
instance, clock pins left out, and keeps the largest (late) and the least (early) slew. The
partition is then timed with its own driving cell and again with each delivered edge assigned to
every data input:

=========  ======================================  ====================
Edge       Slew on every data input                Checks
=========  ======================================  ====================
delivered  largest slew that the top delivers      setup at SS, hold
plan       the wire plan's 150 ps                  setup and hold at SS
           (``PARTITION_INPUTS_PLAN_SLEW``)
sharpest   least slew that the top delivers        hold
=========  ======================================  ====================

The driving cell hides an input transition, so the slew is assigned at the ports, which keeps the
cell's delay and changes only the edge. The report gives, for each check and edge, the worst slack
of the partition and of the paths that start at a data input, their change from the driving cell's
edge, and the start and end points of both paths. A negative slack with any delivered edge fails, as
does a missing file, a pin without a slew or a level without paths.

The final databases are ``PARTITION_INPUTS_DESIGN`` and ``PARTITION_INPUTS_TOP``, and the sign-off
folders of the two levels, whose ``parasitics/`` hold the SPEF of each corner, are
``PARTITION_INPUTS_SIGNOFF`` and ``PARTITION_INPUTS_TOP_SIGNOFF``. ``PARTITION_INPUTS_CORNERS``
limits the run to some corners. Since the extractions are sign-off's, the check runs after the
sign-off command at both levels.
The shift mode, setup at TT and FF, a slew for each pin of its own, rise and fall edges apart, the
partition's slew limits under the slower edges, and noise are not covered.

Top equivalence
---------------

``make top.equiv`` proves the final netlist of the shipped top (``build/boyle_dir/6_final.v``) equal
to the RTL in ``rtl/``. The proof goes through the top's synthesized netlist (``1_synth.v``) in two
steps, because one proof of the routed top against the RTL did not finish within 610 s. The rule lies
in ``scripts/top_equiv.mk`` and writes each step's job, inputs and log to
``build/boyle_dir/equiv/rtl`` and ``build/boyle_dir/equiv/final``. ``make GRADE=900 top.equiv`` runs
the same steps on the grade's top (section "900 MHz grade"). A step passes only when the equivalence
tool exits with 0. Exit 1 (not equivalent), 2 (no answer) and any other code fail, and step 2 runs only
after step 1 has passed.

=====  ==============================  ===============================================  ===========
Step   Compares                        Registers                                        Run time
=====  ==============================  ===============================================  ===========
1      RTL against ``1_synth.v``       Free, guided by the synthesis stages. Every      6.9 s
                                       power-up state of the netlist must act as some
                                       power-up state of the RTL
2      ``1_synth.v`` against           Paired one to one by name and compared from      5.5 s
       ``6_final.v``                   the first cycle, clock gates read as the
                                       enables of their flops
=====  ==============================  ===============================================  ===========

The run times are those of the same two steps on ECO 1's top and patched RTL (build of f6f79d3) on
four threads, where the whole target took 11 to 15 s. Together the steps cover every register and
output of the top, ``scan_out`` aside. The eight ``dir_bank`` instances are boxes, compared at their
pins alone, and the partition's placed netlist is checked by ``make dir_bank.equiv``. In step 2 the
layout's additions (clock tree buffers, the copies of clock gates that it splits off, hold and repair
buffers) must keep the function, while fill and tap cells do not appear in the netlist. Step 2 holds
``scan_en`` at 0 and takes ``scan_out`` off both netlists, because the top's chains are stitched only
in the layout.

Both clocks (``core_clk`` and ``hclk``) are listed. With two clocks the tool's guard against pulses
is turned off, since it gives no answer otherwise (exit 2 at either step), so glitches on clocks and
resets and the crossings between ``core_clk`` and ``hclk`` are not checked by this target. Sign-off
checks the crossings. The shift mode is not covered here (see section "Scan shift"), nor is timing.

The rule was seen to fail on a faulty netlist of ECO 1's top. In a copy of ``6_final.v``, the OA332x1
gate ``eco1__19234_``, which brings bit 5 of RECALL_COUNT into the register file's read data, was
replaced by an AO332x1 on the same nets. Step 2 then exited with 1 after 3.7 s and named
``u_register_file.response_data[5]`` as the point that differs, with the changed gate as the first
suspect. The same change in a copy of ``1_synth.v`` (gate ``_19234_``) made step 1 exit with 1 after
45 s, at ``ahb_hrdata[5]``. Neither copy is kept in the repository.

900 MHz grade
-------------

``make grade900.grade.checks`` runs the checks of the 900 MHz grade (Specification, section "900 MHz
grade"). It calls make with ``GRADE=900``, which reads the grade's settings, and makes ``grade.checks``.
That target holds the checks of the table above except the wrap case of ``recall_count`` and the
mutant proofs, which read RTL that the grade shares with the 800 MHz product and run with the 800 MHz
checks. ``top.equiv`` runs on the grade's top, and the partition's ``dir_bank.equiv`` is added
(Verification, section "900 MHz grade"). ``make signoff`` runs the target as the last step of the
grade's product.

The grade's settings give every check its inputs. The databases and netlists come from
``build/dir_bank_900`` and ``build/boyle_dir_900``, the functional constraints are
``constraints/dir_bank_900.func.sdc`` and ``constraints/boyle_dir_900.func.sdc``, and shift mode reads
the 800 MHz shift constraints. ``CORE_PERIOD_PS`` is 1111, and flat timing fails when the ``core_clk``
period of the constraints it reads differs from it (10,000 ps in shift). The checks that read
sign-off's extraction or timing tables take them from ``build/signoff/dir_bank_900`` and
``build/signoff/boyle_dir_900``, and the notch trial reads the grade's abstract. Outputs go to
``build/checks_900``.

==============================  ================================================================================
Target                          Result on runs dir_bank_900-r3 and boyle_dir_900-r8
==============================  ================================================================================
``checks.floorplan.dir_bank``   FAIL, 1 of 22 items, the utilization of 57.7% (pending row)
``checks.floorplan.boyle_dir``  FAIL, 1 of 31 items, the 24 um spine (section "Floorplan and scan")
``dir_bank.equiv``              PASS, equivalent
``top.equiv``                   PASS, both steps equivalent
``checks.vt_share``             PASS, 23.5% SLVT in the partition, 10.3% at the top, 22.1% over both
``checks.hold_buffers``         PASS, 0.90% of the cell area in the partition, 1.46% at the top, 0.96% over both
``checks.four_state``           PASS
``checks.scan.dir_bank``        PASS, 6 chains
``checks.scan.boyle_dir``       PASS, 56 chains
``checks.flat_timing``          PASS at SS and FF in both modes, 5 items each
``checks.cells``                written, 26,700 cells of the top by origin, 2 unclassified
``checks.notch_trial``          PASS, 42 of 42 nets routed
``checks.wire_plan``            PASS, no planned link pin over 150 ps at SS (worst load pin 279.9 ps)
``checks.hold_gap``             PASS, gap over the 50 worst sign-off endpoints at most 17.3 ps, median 3.3 ps
``checks.partition_inputs``     PASS at SS, TT and FF, the least 12.3 ps at FF
==============================  ================================================================================

The two unclassified cells of the census are the copies of the head-free gate that the grade's
response head gates take (Top floorplan, section "900 MHz grade"). The results come from one
``make grade900.grade.checks`` in the working build at commit 2f1240c.
