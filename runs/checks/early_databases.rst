Checks on the early databases
=============================

The project checks were run on the databases that existed before the partition RTL was
complete. The partition was placed and routed from a partial RTL (7,279 cells after synthesis,
1,619 flops, the four SRAMs in place), and the top was at its floorplan with partitions from a
72 x 172 um abstract, no clock tree and no scan chains. Copies of these databases were taken
into ``build/checks/inputs`` so that the runs could be repeated while the flow moved on. For
flat timing, the routed partition was extracted in the router's shell with the kit's
extraction rules, and the top had no SPEF. Every figure below is therefore an estimate of the
checks' behaviour, not of the design.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 20 34 8 38

   * - Check
     - Input
     - Result
     - Figures
   * - floorplan, partition
     - partition ``3_place.odb``
     - FAIL
     - utilization 19.4%, the 21 other items pass
   * - floorplan, top
     - top ``2_floorplan.def``
     - FAIL
     - banks 1, 5 and 7 face west, no layer settings
   * - vt_share
     - partition ``4_cts.v``, top ``2_floorplan.v``
     - PASS
     - 1.3% SLVT of 88,249 cells
   * - hold_buffers
     - the same
     - PASS
     - 6.72% of 12,479 um2, partition 8.14%
   * - four_state
     - RTL of the working tree
     - FAIL
     - did not compile
   * - scan, partition
     - partition ``3_place.v``
     - PASS
     - 4 chains of 404 and 405 flops
   * - scan, top (by hand)
     - top ``2_floorplan.v`` with the partition
     - FAIL
     - 32 partition chains pass, top chains 0 to 3 tied low
   * - flat_timing
     - top ``2_floorplan.v``, routed partition
     - FAIL
     - see below

The partition's floorplan otherwise holds to the plan. Its four arrays face the datapath
column, tag pins east and time pins west, with 19 um between the pin edges. All 195 signal pins
are on the east edge, no cell lies in a halo, and the four chains run from ``scan_in`` to
``scan_out`` on ``core_clk`` alone, with every flop on a chain:

.. code-block:: text

   FAIL utilization            19.4%, 1166 um2 of cells in 5999 um2 of rows, band 50-58%
   PASS orientation            g_half[0].u_tag.u_macro (tag) MY, pins face east
   PASS array columns          tag arrays west of the time arrays, 19.000 um between pin edges
   PASS scan length            longest chain 405 flops, limit 800
   PASS scan coverage          1619 flops on chains, 0 synchronizer flops exempt
   PASS layers setting         signal_layers M2-M6, limit M6

The top's check found two faults of the floorplan script against the specification. Every
partition is mirrored, so banks 1, 5 and 7 face the channel between the first and second
columns, while the specification's top outline has them as drawn, facing the channel at
x = 168 to 180 um. Either the table or the floorplan must change, and the channel loads
computed in the specification follow the table. The top's setup also sets no routing layers,
so placement and routing could use M8 and M9 for signals:

.. code-block:: text

   FAIL partition              u_bank1 MY at 95.958, 11.880, ports face west (plan 96, 12, east)
   PASS channels               widest 11.988 um of 32 gaps, limit 12 um
   FAIL layers setting         flow/boyle_dir/setup.tcl sets no signal_layers, so the router may take every layer

Flat timing ran at both corners in about three seconds each. With no top clock tree, the top's
``core_clk`` net drives every top flop and partition port directly, which sets the figures:

==========  ==========  ==========  ==============  ==========
Corner      Setup WNS   Hold WNS    Latest sink     Skew
==========  ==========  ==========  ==============  ==========
SS          -1,708 ps   -1,915 ps   1,995 ps        670 ps
FF          -407 ps     -811 ps     841 ps          213 ps
==========  ==========  ==========  ==============  ==========

The arrival table of this run is ``clock_arrival_early.csv``, written by
``scripts/clock_table.py``. At SS the partition ports see 1,230 ps, the partition flops
1,892 to 1,900 ps, and the SRAM clock pins 1,841 to 1,847 ps, about 50 ps ahead of the flops.
The top's flops behind clock gates reach 1,694 ps, and those on the port net 1,230 ps.

Bad inputs
----------

Each script was run once on an input with a known fault, and each failed on it.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Script
     - Input
     - Lines
   * - floorplan
     - partition DEF with ``res_valid`` moved to the north edge and one tag array turned to R0
     - ``FAIL pins east 1 of 195 off the east edge`` and ``FAIL orientation g_half[0].u_tag.u_macro (tag) R0, pins face west``
   * - vt_share
     - partition netlist with every RVT cell renamed SLVT
     - ``FAIL slvt both levels 82.7% SLVT of 88249 cells``
   * - hold_buffers
     - partition netlist with the 646 ``rebuffer`` cells renamed as hold buffers
     - ``FAIL hold dir_bank 11.69% of cell area``
   * - four_state
     - top RTL with the port-only partition of the first RTL commit, whose outputs are undriven
     - 46 items fail, first ``FAIL xrs0_valid: unknown in 14259 of 14264 cycles``
   * - scan shift
     - partition netlist with the ``SI`` pin of one flop of chain 3 tied low, against the trace of the intact database
     - ``FAIL chain 3: the pattern never appears at scan_out``
   * - flat_timing
     - no routed top netlist
     - ``FAIL input ss build/boyle_dir/5_route.v is missing``

Not run
-------

The four-state run could not start on the working tree, because its ``dir_bank.sv``
instantiates ``bank_update``, which no file defines yet. The top's scan chains, its routing
layers in the wires and the insertion and skew of a built tree wait for the top's placement,
clock tree and routing. Flat timing without the top SPEF counts the top's wires as zero, and
the SRAM view is typical only.
