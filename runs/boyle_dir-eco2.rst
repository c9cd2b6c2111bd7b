boyle_dir-eco2: the register port's view of the core reset, on the top of ECO 1
================================================================================

ECO 2 (Specification, section "ECO 2") gives the register port a two-flop synchronizer on ``hclk``
for its view of the core reset, answers a core-side access three ``hclk`` edges after it takes the
acknowledge, and keeps the request's index, write flag and data through a fabric reset (review rows
E2 and E11). It is a scripted stage on the final top of ECO 1, run boyle_dir-eco1, which make
rebuilds first from the frozen RTL and scripts and ECO 1's patches. The figures below are those of
the release 1.5 run, ``make signoff`` from a clean checkout of commit a392cde, whose sign-off of
``signoff/boyle_dir_eco2.toml`` ended in SIGNOFF PASS. The partition is that of run dir_bank-r7,
rebuilt in the same run.

What the stage did
------------------

The twice-patched copy was synthesized in the release's forms. Against ECO 1's synthesis the cone
search found 4 added registers (the synchronizer's two stages and ``settle``) and 74 changed ones
(the state, ``hreadyout``, ``hresp``, ``request``, ``ahb_hrdata``, ``request_index``,
``request_write`` and ``request_wdata``). Their cones were copied whole, 279 gates, since ECO 1's
database keeps the release's cell names and a released net cannot be found from ECO 1's synthesis.

The stage added 279 gates and 4 flops and removed 250 cells of the old cones, 117 of them ECO 1's,
with every cell of ECO 1 locked. The flops joined two ungated ``hclk`` leaves (``clknet_leaf_1_hclk``
and ``clknet_leaf_2_hclk``, two each, 2.4 to 7.6 um from their buffers). The synchronizer's first
stage stayed a plain flop off the chains, and the other three were stitched into the ``hclk`` chain
ahead of ``u_register_port.hresp``. Repair of the new paths kept the 70 ps setup margin, and 22
endpoints of ECO 1 whose hold at FF fell by 0.3 ps or more got a delay cell, most of them
``request_wdata`` flops whose new cones come from the AHB-Lite pins. The router left no marker.
The flow's final stage reads setup +57.0 ps at SS and hold +13.0 ps at FF, as on ECO 1, with 26,577
cells of 3,894.7 um2.

From ECO 1's final database to ECO 2's GDS the stage took 261 s in the release run: 25 s for the
synthesis of the patched copy, 59 s for the cone search, 104 s for the edit, 7 s for the final stage
and 66 s for the GDS.

Cause and fix of the misses on the way
--------------------------------------

* The first build stopped in the sweep of dead gates: a gate of the old decode still loaded the
  held ``test_mode`` tree, whose net refused the disconnect (review row G3). The sweep now lifts the
  hold on such a net for the disconnect. ECO 1's stage ran again with the change and wrote a database
  of the same content, so its final database stayed the signed-off one.
* The second build stitched the synchronizer's first stage into the ``hclk`` chain, which the
  floorplan check fails (review row G1). A new synchronizer first stage is now made a plain flop and
  left off the chains, as the scan swap leaves every first stage, and the check passes with 11
  synchronizer flops exempt.

Sign-off
--------

::

    PASS  frozen       10 of 10 items passed, 235 s
            note: placement: frozen.except allows 250 changes
            note: clock_tree: frozen.except allows 4 changes
    PASS  equiv        6 of 6 items passed, 203 s
    PASS  crossings    9 of 9 items passed, 240 s
    PASS  bench        16 of 16 items passed, 500 s
    PASS  ir           2 of 2 items passed, 1162 s
    PASS  mutants      2 of 2 items passed, 2294 s
    PASS  drc          3 of 3 items passed, 4014 s
    SIGNOFF PASS boyle_dir_eco2: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Setup at SS is 45.670 ps against ECO 1's 45.667 ps, and hold at FF 12.865 ps on both, so ECO 2
moved no released path that limits the top. ``make eco2.equiv`` proved the final netlist equal to
the twice-patched RTL in both steps, and the floorplan check passes every item but the spine's
channel width.

.. list-table::
   :header-rows: 1

   * - figure
     - boyle_dir-eco1 (release 1.4)
     - boyle_dir-eco2
   * - setup at SS, sign-off
     - +45.667 ps
     - +45.670 ps
   * - hold at FF, TT, SS, sign-off
     - +12.9, +21.2, +35.0 ps
     - +12.9, +21.2, +35.0 ps
   * - flat timing, setup SS and hold FF
     - +20.0 and +11.4 ps
     - +20.0 and +11.8 ps
   * - flat insertion SS and FF
     - 450.2 and 307.2 ps
     - 450.2 and 307.2 ps
   * - flat skew SS and FF
     - 67.3 and 50.3 ps
     - 67.3 and 50.3 ps
   * - port-register skew, SS
     - 36.8 ps
     - 36.8 ps
   * - static drop VDD and VSS
     - 1.62% and 1.93%
     - 1.62% and 1.92%
   * - top power, TT workload
     - 248.5 mW, top cells 13.51 mW
     - 248.5 mW, top cells 13.49 mW
   * - top cells
     - 26,520, 3,891.0 um2
     - 26,577, 3,894.7 um2
   * - hold buffers, top
     - 792, 1.54%
     - 813, 1.57% (139 of them ECO delay cells)
   * - SLVT share, top
     - 11.9%
     - 11.9%
   * - scan chains of the top
     - 56, longest 684 flops
     - 56, longest 684 flops, the ``hclk`` chain 96 flops
   * - frozen figures
     - 736 added, 329 removed, 0 resized, 0 moved, 2,182 nets rerouted
     - 307 added, 250 removed, 0 resized, 0 moved, 815 nets rerouted
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - coverage, lines and branches
     - 98.6% and 98.1%
     - 98.6% and 98.1%

The timed reset-edge runs (Verification, section "Reset edge on the routed tops") found 353 of 14,400
trials failing on ECO 1's routed netlist and none on ECO 2's.

Not done or unchecked
---------------------

* The timed runs cover reads at SS and FF with the assertion of ``core_rst_n`` before an ``hclk``
  edge. Writes, TT, the release of the reset, ``hresetn`` and metastability itself were not run.
* The claim that a fabric reset keeps the access needs ``core_clk`` at least twice ``hclk`` (review
  row G2). The bench checks it at 800 and 200 MHz and, in ECO 2's patch, at a faster ``hclk``.
* A sign-off run of the ECO 2 top made before the release run, in a build folder whose partition
  GDS had been written again after the partition's own sign-off, failed only its ``levels`` item.
  The partition then counted only at its Liberty view's power (13.5 mW for the whole block), and
  the drop read 1.30% and 1.64%, which left out the partitions' current. The release run signs off
  the partition first, and its figures are those above.
