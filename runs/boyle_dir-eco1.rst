boyle_dir-eco1: RECALL_COUNT and the MTIME fix on the routed top of release 1.3
===============================================================================

ECO 1 (Specification, section "ECO 1") adds the core-side register RECALL_COUNT and mends the
MTIME load of ``slice_time`` (Interface, sections "Registers" and "Times"), as a scripted stage on
the routed top of release 1.3, which make rebuilds first from the frozen RTL and scripts. The figures
below are those of the release 1.4 run, ``make signoff`` from a clean checkout of commit 4f39e9c,
whose sign-off of ``signoff/boyle_dir_eco.toml`` ended in SIGNOFF PASS. The partition is that of run
dir_bank-r7, rebuilt in the same run, and its own sign-off passed too.

What the stage did
------------------

The release's synthesis was run again to write the forms it chose for each operator, and gave the
release's netlist unchanged. The patched copy was synthesized in the same forms. The cone search
found 34 added registers (``recall_seen``, 32 count bits and ``write_loaded``) and 106 changed ones
(``response_data``, the register port's read data, ``hreadyout``, ``hresp``, ``request_index``,
``request_write`` and state, the 32 bits of ``mtime`` and ``mtime_send``), and 415 cone gates after
reuse. Of the nets that equal a released net in every round (545, and 98 complements), the stage
took 172 from the release, 22 through a new inverter, and copied 95 whose released inverter or
buffer no longer carried its synthesized source.

The stage added 532 gates and 34 flops and removed 329 cells of the old cones, with every released
cell locked. It joined the flops to ten ungated leaves of the core tree (``south_2`` and
``middle_2``, at most four a leaf), stitched them into the core chain ahead of
``u_register_file.request_count[13]``, and routed the changed nets again. Repair of the new paths
aimed at 70 ps of setup (64 cells resized, 42 design-repair buffers, 11 hold buffers), and 117
released endpoints that lost 0.3 ps or more of hold at FF got a delay cell. The bank 3 link pin
``rebuffer5600/A`` reads 115.5 ps after its reroute on the planned layers (155.4 ps on release
1.3's sign-off extraction). The flow's final stage reads setup +57.0 ps at SS and hold +13.0 ps at
FF, with 26,520 cells of 3,891.0 um2.

From the release's synthesis to the GDS the stage took 258 s: 18 s for the release's synthesis
again, 19 s for the patched copy, 75 s for the cone search, 88 s for the edit, 12 s for the final
stage and 43 s for the GDS.

Cause and fix of the misses on the way
--------------------------------------

* The first build of the MTIME fix copied the whole cone of the 32 ``mtime`` bits (1,302 cells),
  which missed setup by 481.8 ps after the stage's repair. A second, with the synthesis forms of the
  release, copied 1,154 cells and missed by 891.9 ps on the RECALL_COUNT counter, because the patch had
  moved synthesis of the whole top to another build. With both the forms and the reuse of released
  nets the MTIME cone fell from 709 to 104 gates, and the stage's setup rose from -494.6 ps to
  +49.4 ps.
* That build failed sign-off's equivalence on 36 registers (every ``mtime`` bit, ``mtime_send``,
  ``response_data[1]`` and ``[5]``, ``ahb_hrdata[12]``): 28 released inverters kept their names but
  drove the other polarity after the release's flow had rewired them. A released inverter or buffer
  is now taken only while its input still carries its synthesized source, and equivalence passes.
* On the next build sign-off read setup +33.4 ps at SS on the MTIME paths, 14 ps below the stage's
  extraction, and hold +7.8 ps at FF on a released scan hop (``reported_mts[6]``), whose capture
  clock came 3 ps later beside the new wires. The setup margin of the new paths went from 50 to
  70 ps, and released endpoints that lost hold got delay cells. With a 1 ps threshold 30 endpoints
  were mended and sign-off read +9.8 ps, since the worst of them had lost 1.1 ps at sign-off but less
  than 1 ps in the flow. With 0.3 ps, 117 endpoints were mended and sign-off reads +12.9 ps.

Sign-off
--------

::

  PASS  slack        42 of 42 items passed, 219 s
  PASS  frozen       10 of 10 items passed, 257 s
          note: placement: frozen.except allows 329 changes
          note: clock_tree: frozen.except allows 34 changes
  PASS  equiv        6 of 6 items passed, 287 s
  PASS  bench        16 of 16 items passed, 413 s
  PASS  gatesim      24 of 24 items passed, 764 s
  PASS  ir           2 of 2 items passed, 1194 s
  PASS  mutants      2 of 2 items passed, 2128 s
  PASS  drc          3 of 3 items passed, 4162 s
  SIGNOFF PASS boyle_dir_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
  SIGNOFF PASS dir_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - boyle_dir-r19 (release 1.3)
     - boyle_dir-eco1 (release 1.4)
   * - setup at SS, sign-off
     - +47.6 ps
     - +45.7 ps
   * - hold at FF, TT, SS, sign-off
     - +10.9, +21.1, +35.0 ps
     - +12.9, +21.2, +35.0 ps
   * - flat timing, setup SS and hold FF
     - +20.0 and +10.4 ps
     - +20.0 and +11.4 ps
   * - flat insertion SS and FF
     - 449.4 and 307.1 ps
     - 450.2 and 307.2 ps
   * - flat skew SS and FF
     - 67.0 and 50.4 ps
     - 67.3 and 50.3 ps
   * - port-register skew, SS
     - 36.6 ps
     - 36.8 ps
   * - static drop VDD and VSS
     - 1.62% and 1.91%
     - 1.62% and 1.93% (worst instance clock_gates_3_1)
   * - top power, TT workload
     - 248.4 mW
     - 248.5 mW
   * - top cells
     - 26,113, 3,850.3 um2
     - 26,520, 3,891.0 um2
   * - hold buffers, top
     - 664, 1.35%
     - 792, 1.54% (117 of them ECO delay cells)
   * - SLVT share, top
     - 12.0%
     - 11.9%
   * - planned link pins over 150 ps, SS
     - 1 (155.4 ps)
     - 0
   * - scan chains of the top
     - 56, longest 650 flops
     - 56, longest 684 flops
   * - frozen figures
     - -
     - 736 added, 329 removed, 0 resized, 0 moved, 2,182 nets rerouted
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - coverage, lines and branches
     - -
     - 98.6% and 98.1%

Not done or unchecked
---------------------

* Setup at SS is 1.9 ps below release 1.3's. The worst path is a released result link of bank
  3 (``u_bank3/res_data[69]`` to ``g_link[3].u_return.head_data[69]``), whose net of
  ``load_slew12310`` gained 0.6 fF beside a new wire in the spine. The stage keeps setup only on the
  new paths, since keeping it on released ones would resize released cells.
* The wrap of RECALL_COUNT (the preset build of the bench) is not run in sign-off, because the mutant
  run cannot build a bench that reaches into the design by name.
* Review rows E2 (``core_in_reset`` enters the ``hclk`` state machine without a synchronizer) and
  E11 (a fabric reset relies on the clock ratio) stay open in the release RTL, and no test reaches
  the window of the E1 fix.
* The release's top configuration (``signoff/boyle_dir.toml``) still reads the frozen RTL, whose
  ``mtime_write`` run fails, so its bench, coverage and mutant checks are on the pending list.
