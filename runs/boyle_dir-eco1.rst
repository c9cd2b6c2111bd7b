boyle_dir-eco1: RECALL_COUNT added on the routed top of release 1.3
=====================================================================

ECO 1 (Specification, section "ECO 1") was made by ``make eco.final`` at commit 482c825 on the
routed top of release 1.3, which make rebuilt first from the frozen RTL and scripts, and then given a
whole sign-off run with ``signoff/boyle_dir_eco.toml``, which ended in SIGNOFF PASS. The partition is
that of run dir_bank-r7, rebuilt in the same build folder, and its own sign-off run passed too.

What the stage did
------------------

The patched copy was synthesized with the release's script. The cone search found 33 added registers
and 73 changed ones (``response_data``, the register port's read data, ``hreadyout``, ``hresp``,
``request_index``, ``request_write`` and state), and 440 cone gates. The stage removed 295 cells of
the old cones, placed 440 gates and 33 flops by their pins with every released cell locked (largest
displacement 17.1 um), joined the flops to nine ungated leaves of the core tree (``south_2`` and
``middle_2``, at most four a leaf), stitched them into the core chain ahead of
``u_register_file.armed``, rerouted the changed nets and repaired only them (11 design-repair
buffers, 10 hold buffers, 50 ps setup margin). The bank 3 link pin ``rebuffer5600/A`` reads 120.5 ps
after its reroute on the planned layers (155.4 ps on release 1.3's sign-off extraction). From the
patched copy to the GDS the stage took 94 s.

A first build of this commit's predecessor failed sign-off's equivalence on ``request_index[0]``
and ``[1]`` and read RECALL_COUNT as 0 in every gate-level run: the random compare had not seen that
those two bits load on the new word 12. The cone search now takes a neighbourhood round for every
changed bus, and the rebuilt layout passes.

Sign-off
--------

::

  PASS  frozen       10 of 10 items passed, 89 s
          note: placement: frozen.except allows 295 changes
          note: clock_tree: frozen.except allows 33 changes
  PASS  equiv        6 of 6 items passed, 77 s
  PASS  gatesim      24 of 24 items passed, 254 s
  PASS  mutants      2 of 2 items passed, 878 s
  PASS  drc          3 of 3 items passed, 1483 s
  SIGNOFF PASS boyle_dir_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS dir_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - boyle_dir-r19
     - boyle_dir-eco1
   * - setup at SS, sign-off
     - +47.6 ps
     - +46.6 ps
   * - hold at FF, sign-off
     - +10.9 ps
     - +11.0 ps
   * - IR drop, worst rail
     - 1.91% (VSS)
     - 1.93%
   * - clock skew, sign-off
     - 67.0 ps
     - 54.8 ps
   * - top cells
     - 26,113
     - 26,335 (flow) 
   * - frozen figures
     - 
     - 495 added, 295 removed, 0 resized, 0 moved, 1,474 nets rerouted
   * - mutants, all and control
     - 90% and 95%
     - 90% and 95%
   * - coverage, lines and branches
     - 
     - 98.6% and 98.1%

Not done or unchecked
---------------------

* The flat timing over both levels, the scan shift run, the four-state run, the hold-buffer and SLVT
  checks and the hand-off read-back were not run on this layout, and no clean-checkout release run
  was made. The IR figure is sign-off's worst rail; the two rails and the worst instance were not
  written out apart.
* The wrap of RECALL_COUNT (the preset build of the bench) is not run in sign-off.
* The testbench found a fault of the release RTL: a write of MTIME with enable 0 more than 2^30
  past LTIME reads back as ``LTIME - 2^30``, where Interface, section "Registers", says that it
  loads as written. A fix of ``slice_time`` passes a unit run, but its cone (1,302 cells, the
  serial compares of all 32 MTIME bits) missed setup by 481.8 ps after the ECO's repair, so it is
  not in ECO 1.
* The equivalence tool's own check of the ECO netlist ends without an answer and so fails.
