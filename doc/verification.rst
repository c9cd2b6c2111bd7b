Verification
============

The block is verified at its ports by one self-checking testbench, ``boyle_dir_tb``.
It was written from Interface, Specification and Protocol models without reference to
the RTL. The testbench plays the cores, the crossbar, the data array, the recall network
and software, and a reference model checks every response, data-array command and
recall against the rules of Interface.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``tb/boyle_dir_tb.sv``
     - clocks, resets, the design as ``dut``, the port monitors and the runs
   * - ``tb/bench_pkg.sv``
     - message layouts, bank hash, serial time order, run settings, error count
   * - ``tb/directory_model.sv``
     - reference model of the directory and the version history of every line
   * - ``tb/core_agent.sv``
     - 32 cores, 16 on each request channel, with private caches
   * - ``tb/crossbar_port.sv``
     - request driver and response sink of one channel, pairing of grants with data
   * - ``tb/data_array_model.sv``
     - data array with per-place command order, late landing and a memory behind it
   * - ``tb/recall_network.sv``
     - recall sink with ``orc_ready`` backpressure and unordered delivery
   * - ``tb/ahb_master.sv``
     - AHB-Lite master on ``hclk``
   * - ``tb/models/``
     - ``fakeram_256x128`` and ``ICGx1_ASAP7_75t_R`` models for simulator runs
       outside sign-off, written from the macro's and the cell's documented behaviour
   * - ``tb/bench.f``
     - file list of the design, the models and the testbench

Every run drives the ports on the falling edge of its clock and judges the
handshakes just after it, so each transfer is counted at the rising edge where valid
and ready are both high. ``core_clk`` runs at the period given by ``+period_ns`` and
``hclk`` at 5.0 ns with an offset, so the two clocks have no fixed phase. A run ends
with a short summary and ``BENCH PASS``, or with ``BENCH FAIL`` and the count of
errors. A watchdog ends a run after 60,000 core cycles.

Cores
~~~~~

Each core has a logical time ``pts``, up to eight requests outstanding and a private
cache of 64 lines. A load of a cached line inside ``[wts, rts]`` is served locally,
and one past ``rts`` sends a renewal with ``vdiff = pts - wts``. An owner loads and
stores locally, each store at ``max(pts, rts + 1)``. A write grant is followed by a
store at once. The cores keep the rules of Interface, section "Rules for the cores,
crossbar and data array", and the decisions of Protocol models:

* a recall for a line with a read or write outstanding is held until the grant has
  arrived and the store is done, then answered or dropped,
* a recall that finds no owned line is dropped,
* an owner answers a recall, and evicts an owned line, with one WRITEBACK whose
  ``pts`` is its ``rts`` and whose ``vdiff`` is ``rts - wts`` saturated at 0x7FE,
  and keeps a shared copy,
* a request that gets RETRY is resent after one to four cycles,
* a grant whose ``rts`` is below the core's ``pts`` on arrival is kept but serves no
  load.

Crossbar and data array
~~~~~~~~~~~~~~~~~~~~~~~

Each crossbar port offers at most one request a cycle, taken in turn from its 16
cores. It pairs the k-th data-bearing grant of its channel with the k-th data that the
data array returns on the same slot, and hands the data of each WRITEBACK answered
with WB_ACK data 1 to the data array on that slot in WB_ACK order.

The data array keeps one value per (bank, set, way) and a sparse memory of line
values. Commands to one place take effect in command order whatever their slot, and
each slot returns its data in command order. Fills and writeback accepts land after a
random delay in the runs that ask for it, so a read on the other slot must wait
behind them. A FILL first writes the way's old line to memory. A WB_ACCEPT takes the
next writeback data of its slot and checks that the data belongs to the line of the
command. At a core reset the data array drops its queues and writes every line it
holds to memory, and the crossbar drops its pairing state.

Each data value names its line and a version number, so a value paired with the
wrong grant or landed in the wrong place is found at once.

Reference model
~~~~~~~~~~~~~~~

The model keeps, for each line, the directory state, owner, ``wts``, ``rts`` and way as
the responses and commands have shown them, and for each bank the ``mts`` that
evictions and flush writebacks have raised. Set contents come from the FILL commands,
which also evict the way's previous line.

A request whose set has nothing in flight and owes no command when it is taken gets
an exact prediction from Interface, section "Request outcomes": the opcode, the data
flag, ``wts`` and ``rts``, and the fill time within its bounds. When a later request
for the same set is taken before the first is answered, the two may meet in the block
and be served in either order, so the first prediction is withdrawn and both are held
to the bounds below. A request that finds its line owned is expected to park.

Every response is held to these rules.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - rule
   * - pairing
     - the response matches an outstanding request of its channel by core and txn
   * - opcode
     - READ gets GRANT_S or RETRY, WRITE gets GRANT_E or RETRY, WRITEBACK gets WB_ACK
       or RETRY, opcodes 3 to 7 get NACK
   * - fields
     - bits [14:0] are zero, WB_ACK, RETRY and NACK carry zero times, RETRY and NACK
       carry data 0
   * - read lease
     - ``rts`` is not before ``pts + lease`` nor ``wts + lease``, and ``wts`` is not
       after ``rts``
   * - leases never shortened
     - a grant's ``rts`` is not before any ``rts`` granted for the line before the
       request was taken
   * - no data
     - a grant with data 0 goes only to a request whose ``pts - vdiff`` equals the
       granted ``wts``
   * - one owner
     - a GRANT_E arrives only while no other core holds the line exclusive
   * - current data
     - a GRANT_E carries, or confirms, the latest version of the line
   * - writeback kept
     - a WRITEBACK of an owned line is never answered with data 0, and a WRITEBACK from
       a core that did not own the line when it was taken is never answered with data 1
   * - fill time
     - a fill is not before the bank's ``mts`` nor the MTIME that software wrote
   * - victim
     - a FILL takes the lowest free way when there is one, never an owned way, and in
       the directed runs not a way whose ``rts`` is after another shared way's
   * - commands
     - every short READ names a way that holds a line with a request of its slot, every
       FILL and WB_ACCEPT a line with a request of its slot
   * - recalls
     - the owner field names a core that has owned the line or has a request for it,
       the slice field is ``slice_id``, a FLUSH is for a present line
   * - liveness
     - every request is answered within 4,000 cycles

Timestamp order is checked across all cores with a history of versions per line. Each
store creates a version at its write time. A load at time ``t`` must return a version
written at or before ``t``, and every later version must be written after ``t``. A
store must be after every load and every lease granted for the line so far. At a core
reset the versions that were not written back are dropped, and the history of loads
and leases is kept, so the first write after the reset must land after every lease
held before it.

Ports and registers
~~~~~~~~~~~~~~~~~~~

From the assertion of ``core_rst_n`` until the request ports reopen, the monitors
check that ``xrq*_ready``, ``xrs*_valid``, ``dac_valid`` and ``orc_valid`` stay low.
They are also sampled 10 ps after ``core_rst_n`` falls between two clock edges. The
request ready outputs must not rise before CONTROL.enable is written. While
``hresetn`` is low the register port must show ``ahb_hreadyout`` high and OKAY from
its second ``hclk`` edge on. Every ERROR response must take two cycles.

Runs
----

The runs are selected with ``+test=NAME``. ``+seed=N`` changes the random choices,
``+watchdog_cycles=N`` the watchdog, and ``+trace_set=N`` prints every request, response
and command of set ``N`` (bank times 256 plus set).

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - stimulus and checks
     - covers
   * - ``workload``
     - 512 lines warmed in all banks, then 4,000 cycles of reads and renewals from all
       cores, each channel walking the banks in turn half a turn apart, then 1,500
       cycles with banks drawn at random. Prints ``requests_per_kcycle`` and
       ``random_bank_requests_per_kcycle``.
     - Latency and throughput, R12, S1
   * - ``latency``
     - one request at a time: read miss, hit with data, renewal, upgrade, write hit,
       write miss, owner writeback, NACK and 16 more misses and hits. Hits, renewals,
       upgrades and NACK must answer in 7 edges and misses in 8, from request
       handshake to response handshake. Prints ``hit_latency_cycles``.
     - Latency and throughput
   * - ``misses``
     - a set of leased shared lines with one evicted and written back to back from the
       other channel, nine owned lines in one set, then 3,000 cycles of mixed reads,
       writes and evictions with 12 lines for each 8-way set. Prints
       ``miss_requests_per_kcycle``.
     - R2, R5, R12
   * - ``owned_writes``
     - 25 readers of one owned line with ``orc_ready`` low for 600 cycles while other
       lines of the bank are read. Then, with ``orc_ready`` low again, reads of 21 owned
       lines of bank 0 fill its recall buffer, and the 22nd read, a miss into a set whose
       eight ways all wait on a recall and a miss over an owned victim must get RETRY.
       Last, 3,000 cycles of writes to 64 lines that every core writes. Prints
       ``owned_writes_per_kcycle``.
     - R3, R5, recall buffer depth
   * - ``core_reset``
     - a long lease held by one core, mixed traffic, a core-side register read in
       flight, ``core_rst_n`` asserted between edges, register access during the reset,
       a write to the leased line offered before the release, then the software step
       with an MTIME 0x2_0000 past every lease, and traffic again
     - R7, S2, S5, Resets
   * - ``fabric_reset``
     - mixed traffic, an MTIME write in flight when ``hresetn`` falls, a transfer offered
       during the reset, an access in the first cycle after it, then the registers on
       both sides. Last, eight fabric resets that cut a LEASE read or write at phases
       two core cycles apart, each followed by a LEASE read in the first cycle after it.
     - Resets, Registers
   * - ``backpressure``
     - mixed traffic with responses, commands and recalls held off at random, late
       fills, reads and writebacks, delayed recalls, and 40 cycles with all three held
       off at once
     - Handshakes, R1, S1
   * - ``registers``
     - reset values, ERROR for unmapped offsets, unaligned addresses and every size but
       a word, writes to read-only registers, LEASE, MTIME loaded as written (also
       lower) while enable is 0 and only raised while it is 1, PARITY_ERRORS clear,
       enable set, cleared and set again, counters after traffic, ERROR during a core
       reset, and eight core resets that cut a LEASE access at phases two core cycles
       apart (ERROR, or OKAY with the right value)
     - Registers, Resets
   * - ``review_cases``
     - a fill on one slot with a read of its way on the other, under 60-cycle fill and
       writeback delays, replayed reads behind writeback accepts, two writers of one
       shared line with the first grant held 40 cycles, writebacks racing recalls,
       writebacks from a core that is not the owner of a shared, an absent and an owned
       line (WB_ACK data 0, and the owner's data read afterwards) and NACK for opcodes
       3 to 7
     - R1, S1, R4, Where requests meet
   * - ``times``
     - reads far above the bank base, below it and near offset 0xFFFF, a renewal after a
       rebase, a quiet bank left 2^30 behind ``LTIME``, MTIME raised in steps until
       times cross 2^32, a read and a write miss whose fill time is 0x3_0000 past a
       fresh bank base, an owner writeback whose ``rts`` is 0x2_0000 past it (it must
       get RETRY and then WB_ACK data 1), and two walks started in one bank in one
       cycle with eight reads behind them. Times are held to bounds, since walks
       raise them.
     - R6, S3, S4, R8
   * - ``counterexamples``
     - the three cases of ``tests/cases/model_counterexamples.txt``: a recall that meets
       an outstanding write, a writeback behind a full recall buffer with recalls and
       responses held off, and a grant whose lease passed before it arrived
     - R4, R3, Protocol models decision 8

Results
-------

The results below are from the RTL in the working tree after the changes to writebacks
from a core that is not the owner, to MTIME loading and to the ID register, in
Verilator (``--binary --timing``, one run per plusargs entry with
``+period_ns=1.25``). All eleven runs together took 7.6 s.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 58

   * - run
     - result
     - time (s)
     - figures and failures
   * - ``workload``
     - fail
     - 1.5
     - ``requests_per_kcycle`` 2000, ``random_bank_requests_per_kcycle`` 1844.
       REQUEST_COUNT read
   * - ``latency``
     - fail
     - 0.1
     - ``hit_latency_cycles`` 7. REQUEST_COUNT read
   * - ``misses``
     - pass
     - 0.7
     - ``miss_requests_per_kcycle`` 1025
   * - ``owned_writes``
     - fail
     - 0.9
     - ``owned_writes_per_kcycle`` 415. REQUEST_COUNT read
   * - ``core_reset``
     - fail
     - 0.6
     - LEASE read
   * - ``fabric_reset``
     - fail
     - 0.3
     - LEASE read in the first cycle after each of the nine fabric resets
   * - ``backpressure``
     - pass
     - 0.5
     - 
   * - ``registers``
     - fail
     - 0.5
     - REQUEST_COUNT read, ports stay closed when enable is set again
   * - ``review_cases``
     - pass
     - 0.3
     - 
   * - ``times``
     - fail
     - 2.4
     - fills below the MTIME written
   * - ``counterexamples``
     - pass
     - 0.1
     - 

Coverage
~~~~~~~~

Line and branch coverage is counted over all runs, for the whole block and for bank 0
alone as the partition. Because failing runs stop the count, the figures were taken
from a private copy of the testbench in which failures were printed but not counted.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - scope
     - lines
     - branches
   * - ``boyle_dir``
     - 98.9 % (1,136 of 1,149)
     - 98.5 % (473 of 480)
   * - ``dir_bank`` (bank 0)
     - 98.2 % (705 of 718)
     - 98.1 % (306 of 312)

These branches stay unreached:

* the three branches of the bank's result stage that send a parity report (lines 183,
  185 and 191 of ``bank_result.sv``). A tag entry with odd parity cannot be made from
  the ports, and the testbench must not write inside the design. They are proposed for
  an exclusion with that reason.
* the ``report_valid`` branch at line 95 of ``bank_result.sv``, a forced walk step
  while a walk is active (``bank_issue.sv`` line 97, ``bank_walk.sv`` line 198) and
  the branch at line 143 of ``register_port.sv``. No run reaches them yet.

Mutants
~~~~~~~

The mutant check needs every run to pass with no mutant on, so it has not yet counted
on the current RTL. A private copy that left the known misses below uncounted caught
19 of the 30 mutants drawn over all modules and 15 of the 20 in control logic. That
copy masks every register-value and fill-time failure, so the figure is a lower bound.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - surviving mutant
     - place
   * - victim tag bit 2 stuck at 1
     - ``bank_update.sv`` line 232, bank 1
   * - recall-buffer tag compare stuck at 1
     - ``bank_recall_buffer.sv`` line 113, bank 3
   * - ``interval[0]`` stuck at 1
     - ``slice_time.sv`` line 105
   * - lease pending flag stuck at 0
     - ``request_dispatch.sv`` line 163
   * - ``|expired`` stuck at 1
     - ``bank_victim.sv`` line 81, bank 1
   * - bit 22 of the clamped LTIME offset stuck at 1
     - ``bank_issue.sv`` line 80, bank 5
   * - tag SRAM write data bit 118 stuck at 0
     - ``sram_256x128.sv`` line 10, bank 6
   * - return arbiter priority bit 6 stuck at 0
     - ``round_robin.sv`` line 22
   * - cleared-bank mask bit 6 stuck at 1
     - ``request_gate.sv`` line 31
   * - hit way select of the tag write data stuck at 0
     - ``bank_update.sv`` line 406, bank 4
   * - bit 6 of the hit ``rts`` stuck at 1
     - ``bank_update.sv`` line 197, bank 6
   * - parity report condition inverted
     - ``bank_result.sv`` line 191, bank 4 (needs a parity fault)
   * - recall-buffer ready on a line match stuck at 0
     - ``bank_recall_buffer.sv`` line 180, bank 1
   * - recall-buffer age order inverted
     - ``bank_recall_buffer.sv`` line 246, bank 6
   * - recall-buffer flush mark on write stuck at 0
     - ``bank_recall_buffer.sv`` line 189, bank 3
   * - stale walk base stuck at 0
     - ``bank_walk.sv`` line 138, bank 5

Known misses
~~~~~~~~~~~~

These failures stand against the RTL and the runs keep them.

* A core-side register read that follows a long quiet time on the register port can
  return the value of the previous core-side read (REQUEST_COUNT reads 5, the STATUS
  value read earlier, and LEASE reads 5). Two reads in a row return the right value.
* Once CONTROL.enable has been cleared, setting it again leaves STATUS[2] at 0 and
  the request ports closed.
* The read of LEASE whose address phase comes in the first cycle after ``hresetn`` is
  released returns 0 instead of the value written before the reset. The ``fabric_reset``
  run sees it after each of its nine fabric resets.
* After software raises MTIME, fills in banks that have walked use the walk base
  rather than MTIME, even 1,000 cycles after the write (fill 0xFFFF_8006 with MTIME
  0xFFFF_FF00).

Open questions
~~~~~~~~~~~~~~

The specification leaves these points open. The testbench takes the reading given.

* The reset column of ID in Interface gives 0x0013_080\ *s*, while its bits give a
  recall depth of 21. The testbench expects 0x0015_0805.
* Setting enable sends MTIME to the banks as their base and ``mts``. Whether a bank
  that still holds lines takes an MTIME that software lowered while enable was 0 is
  not said. The testbench lowers MTIME only after a reset, before any request.
* Nothing is said of the data array's lines at a core reset. The bench's data array
  writes them to memory, so no stale line is filled later.
* The latency of a WB_ACK is not given. A writeback with data takes a long command
  beat and was answered in 8 edges, which the bench prints but does not judge.
* A fabric reset is synchronous behind its synchronizer, so the bench checks the idle
  register port from the second ``hclk`` edge after ``hresetn`` falls.
* LTIME takes MTIME, and MTIME takes the ``mts`` reports of evictions, so LTIME can
  pass every ``pts``. The bench checks LTIME between the largest ``pts`` and the
  largest lease end.
* Whether ``hresp`` may show OKAY with ``ahb_hreadyout`` low during the wait states of
  a core-side access is not said. The bench reads only the last cycle.
* A core-side access whose answer is already crossing back when a core reset arrives
  may end with OKAY, because the register port sees the reset through a synchronizer.
  The testbench takes ERROR, or OKAY with the right value, for a reset that comes
  after the access has started.

Running
-------

The file list ``tb/bench.f`` holds the design, the two models and the testbench, in
compile order. For Verilator:

.. code-block:: sh

   verilator --binary --timing -j 4 --top-module boyle_dir_tb -f tb/bench.f -Mdir build/bench/obj
   build/bench/obj/Vboyle_dir_tb +test=workload +period_ns=1.25

Sign-off brings its own models of the SRAM and the clock gate, so its bench file list
leaves out ``tb/models``. The commands for the team simulator are kept with the tool
notes in ``tools/``.

To see that the checks can fail, private copies of the testbench were run once with a
fill that returned the wrong version and once with the model's lease set to 11. The
first failed in ``misses`` on every read of that line and the second in ``latency`` on
the first read grant.
