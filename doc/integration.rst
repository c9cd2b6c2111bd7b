Integration
===========

Boyle-DIR is a hard block for one L2 slice, placed once per slice. It is an L of
about 334 x 552 um whose north-east notch, about 155 x 356 um from x = 180 um and
y = 196 um, is left to the slice's data array. The block's behaviour at its ports
is given in Interface and its design in Specification.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - edge
     - pins
   * - west
     - ``core_clk``, ``hclk`` (at the south end), ``core_rst_n``, both request
       and both response channels
   * - notch west and notch south
     - ``dac_valid``, ``dac_ready``, ``dac_data``, grouped near the notch corner
   * - south
     - ``orc_*``, the AHB-Lite port and ``hresetn``, ``slice_id``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``

The block routes signals on M1 to M7 and power on M7, M8 and M9.

The port timing budgets at SS are the specification's and are listed in
Interface, section "Ports". They are met at SS, 0.63 V, 100 C with 5% OCV, and
hold also at FF.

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
     - 200 MHz in functional mode, asynchronous to ``core_clk``, 100 MHz in
       shift

Insertion from the ``core_clk`` port to every flop and SRAM clock pin is at most
595 ps at SS, and the spread over every sink of the block is at most 100 ps. The
chip's slice root must account for this insertion when it balances the crossbar,
the data array and the network against the block. The output registers are
planned to be clocked about 450 ps after the clock port at SS.

Resets
------

``core_rst_n`` and ``hresetn`` are asynchronous, active low, and may be asserted
independently. Each must stay low for at least two cycles of its running clock.

A core reset loses every line and owner in the directory, so it must be part of a
reset or flush of the slice and of the cores' private caches. The sequence is:

#. Assert ``core_rst_n`` together with the reset of the data array's command and
   return queues and of the crossbar's pairing state for this slice. These must be
   released before the block's request ports reopen, or the pairing of responses
   with data stays wrong.
#. Release ``core_rst_n``. The block clears its arrays, which takes about 512
   core cycles.
#. Poll STATUS until clear done reads 1.
#. Write MTIME with a time after every lease that any core may still hold.
#. Set CONTROL.enable. The block then opens its request ports.

A fabric reset alone does not disturb the directory. Software reads
FABRIC_STATUS before touching core-side registers after either reset.

Obligations
-----------

The block relies on its neighbours as stated in Interface, section "Rules for the
cores, crossbar and data array". In short, the crossbar must always take
responses and pair data by slot, the data array must take commands without
waiting on the block and keep the per-place command order across both slots,
and the cores must hold a recall while they have a request outstanding for the
line.

Scan
----

The block has 36 chains: chains 0 to 2 on ``core_clk``, chain 3 on ``hclk``, and
four chains in each of the eight banks. In shift mode ``scan_en`` and
``test_mode`` are 1 and both clocks run at 100 MHz from the tester. ``test_mode``
must be 1 throughout scan so that the reset synchronizers stay released.

Power
-----

The block has one supply, ``VDD``, and ground, ``VSS``, brought out as M9 straps
under bumps on a pitch of about 40 um. Static IR drop inside the block is at most
3% of the supply, 1% in the partitions and 2% at the top, counted from the bumps
with 4 mW for each of the 32 SRAMs. The chip's own drop above the bumps is outside
this share.

Hand-off views
--------------

The flow produces these views from a clean checkout, and make builds them. None
is committed.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - content
   * - GDS
     - the top with the partitions merged, and the partition alone
   * - LEF
     - the top's abstract, with the notch as its outline, and the partition's
       abstract
   * - Liberty
     - timing views of the top and of the partition at SS and FF
   * - netlist
     - the routed gate-level netlist of the top and of the partition
   * - SPEF
     - extracted parasitics of the top and of the partition
   * - SDC
     - constraints of both levels for the func and shift modes, with the
       partition's port budgets

The SRAM has a typical-only timing view, so SRAM timing in the Liberty and SDC
views is an estimate.
