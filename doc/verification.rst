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
and ready are both high. ``core_clk`` runs at the period given by ``+period_ns``
(1.25 ns by default) and ``hclk`` at ``+hclk_period_ns`` (5.0 ns by default), with an
offset, so the two clocks have no fixed phase. A run ends
with a short summary and ``BENCH PASS``, or with ``BENCH FAIL`` and the count of
errors. A watchdog ends a run after 60,000 core cycles, and ``reset_window`` triples that limit.

Cores
~~~~~

Each core has a logical time ``pts``, up to eight requests outstanding and a private
cache of 64 lines. Core ``n`` has the number ``4n + n mod 4``, so the two low bits of
an owner field take every value. A load of a cached line inside ``[wts, rts]`` is served locally,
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

A directed case can also have a core keep the recalls it receives and answer them at a
step of the case, as if they arrived then. This places writebacks in chosen cycles.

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
behind them. A run can also add a fixed delay to every command of one slot. A FILL
first writes the way's old line to memory. A FILL of a line does not land while an
earlier command at another place still has to write that line to memory (a FILL, or a
WB_ACCEPT of another line, into a way that held it), which is the data array's rule in
Interface, section "Rules for the cores, crossbar and data array". A WB_ACCEPT takes the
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
to the bounds below. A request that finds its line owned is expected to park, and
when another core owns the line it is expected to cause one RECALL to that core. A
miss into a set of eight owned lines is expected to park and cause one FLUSH to the
owner of way 0. A recall without such a prediction is held to its cause in
Interface, section "Owner recalls": a RECALL needs a read or write of the line from
another core, and a FLUSH a read or write of another line of its set, taken while
the named core could own the line.

While the ports are closed, every READ and WRITE taken is expected to get RETRY. It
counts in REQUEST_COUNT and RETRY_COUNT but has no set state, command, recall or
``LTIME`` of its own, so a command or recall that only such a request could explain
fails. From a CONTROL write that changes enable until STATUS[2] shows the change, a
READ or WRITE may be refused or served. It then gets no exact prediction, and it
raises the model's ``LTIME`` only once it is served.

Every response is held to these rules.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - rule
   * - pairing
     - the response matches an outstanding request of its channel by core and txn
   * - answer order
     - READs and WRITEs for one line taken on one channel are answered in the order
       they were taken, leaving out those answered with RETRY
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
     - a FILL takes the lowest free way when there is one, or the invalid way that its
       line left by a flush writeback while no FILL has reused it, never an owned way,
       and in the directed runs not a way whose ``rts`` is after another shared way's
   * - commands
     - every short READ names a way that holds a line with a request of its slot, every
       FILL and WB_ACCEPT a line with a request of its slot
   * - recalls
     - the owner field names a core that has owned the line or has a request for it,
       the slice field is ``slice_id``, a FLUSH is for a present line, and the opcode
       matches the cause of the recall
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
       ``random_bank_requests_per_kcycle``. Last, LEASE is raised by 2 sixteen times
       under the same traffic, and 40 cycles after each write every read grant must
       reach ``pts`` plus the new lease.
     - Latency and throughput, R12, S1
   * - ``latency``
     - one request at a time: read miss, hit with data, renewal, upgrade, write hit,
       write miss, owner writeback, NACK and 16 more misses and hits. Hits, renewals,
       upgrades and NACK must answer in 7 edges and misses in 8, from request
       handshake to response handshake. Prints ``hit_latency_cycles``. Then, with every
       core free again, the three cases of ``tests/cases/model_counterexamples.txt``: a
       recall that meets an outstanding write, a writeback behind a full recall buffer
       with recalls and responses held off, and a grant whose lease passed before it
       arrived.
     - Latency and throughput, R4, R3, Protocol models decision 8
   * - ``misses``
     - a set of leased shared lines with one evicted and written back to back from the
       other channel, nine owned lines in one set, then a flushed line refilled into
       another way. In set 8 of bank 4, and then of bank 0, reads of ways 0 and 1 park
       on their RECALLs, a miss must flush way 2 and a read of way 2's line parks
       behind it. Ways 0 and 1 are written back, owned by two new writers and flushed
       by two more misses, and the writebacks of ways 0 and 2 are taken in one cycle
       and way 1's in the next. The
       read parked behind the miss must get the data that way 2's owner wrote back.
       Then 3,000 cycles of mixed reads, writes and evictions with 12 lines for each
       8-way set, which print ``miss_requests_per_kcycle``. Last, 3,000 cycles of
       owned-line traffic with 12 lines in each of two sets per bank, 40% writes and
       recalls delivered up to 20 cycles late.
     - R2, R5, R12, Data-array commands
   * - ``owned_writes``
     - 25 readers of one owned line with ``orc_ready`` low for 600 cycles while other
       lines of the bank are read. Then, with ``orc_ready`` low again, reads of 20 owned
       lines of bank 0 fill its recall buffer, and the 21st read, a miss into a set whose
       eight ways all wait on a recall and a miss over an owned victim must get RETRY.
       Last, 3,000 cycles of writes to 64 lines that every core writes. Prints
       ``owned_writes_per_kcycle``.
     - R3, R5, recall buffer depth
   * - ``resets``
     - a long lease held by one core, mixed traffic, a core-side register read in
       flight, ``core_rst_n`` asserted between edges, register access during the reset,
       a write to the leased line offered before the release, then the software step
       with an MTIME 0x2_0000 past every lease, and traffic again. Then, on the same
       traffic with LEASE at 16, an MTIME write in flight when ``hresetn`` falls, a
       transfer offered during the fabric reset, an access in the first cycle after it,
       and the registers on both sides. Then eight fabric resets that cut a LEASE read
       or write at phases two core cycles apart, each followed by a LEASE read in the
       first cycle after it. Last, ``hresetn`` falls 0.1 of an ``hclk`` cycle after the
       first edge of the data phase of a LEASE write of 0x21, and LEASE must then read
       0x21 (review row E11). The run ends with a read at 0x5000_0040, which leaves that
       ``LTIME`` as the last beat of every bank, and a core reset, after which MTIME
       loaded at 0x6000 must read back as 0x6000, with ``LTIME`` equal to it.
     - R7, S2, S5, Resets, Registers
   * - ``backpressure``
     - mixed traffic with responses, commands and recalls held off at random, late
       fills, reads and writebacks, delayed recalls, and 40 cycles with all three held
       off at once
     - Handshakes, R1, S1
   * - ``registers``
     - reset values, ERROR for unmapped offsets, unaligned addresses and every size but
       a word, writes to read-only registers, LEASE, MTIME loaded as written (also
       lower) while enable is 0 and only raised while it is 1, PARITY_ERRORS clear,
       enable set, cleared and set again (a read and a write offered to the closed ports
       must each get RETRY at least twice in 100 cycles and be served after enable), counters after
       traffic, a read parked on an owned line of bank 2, and then of bank 0, when enable
       is cleared (the read must be answered with the owner's data within 2,000 cycles
       while enable stays 0), ERROR during a core reset, and eight core resets that cut
       a LEASE access at phases two core cycles apart (ERROR, or OKAY with the right
       value). Last, with the ports opened again at MTIME 0x3000, four passes in banks
       0 and 3, with the owner on channel 0 and then on channel 1. A read on channel 1
       parks on an owned line whose owner keeps the recall, and enable is cleared. Each
       channel is then offered a read of another line of the bank, with a ``pts`` 0x100
       past every lease, and the owner answers the recall, so its writeback comes behind
       the read offered on its channel. The parked read must get the owner's data within
       3,000 cycles while the ports stay closed. The offered reads must get RETRY within
       30 cycles and at least four times in all, with no FILL, RECALL or FLUSH after the
       close and ``LTIME`` still before their ``pts``. After enable both must be served
       with current data, and the counters must match the model.
     - Registers, Resets
   * - ``review_cases``
     - a fill on one slot with a read of its way on the other, under 60-cycle fill and
       writeback delays, replayed reads behind writeback accepts, two writers of one
       shared line with the first grant held 40 cycles, writebacks racing recalls,
       writebacks from a core that is not the owner of a shared, an absent and an owned
       line (WB_ACK data 0, and the owner's data read afterwards) and NACK for opcodes
       3 to 7. Then, in every bank: tags with their high bits set read back, a miss
       into a set of eight owned lines (one FLUSH to the owner of way 0, the miss
       fills way 0), readers of an owned line parked with recalls held while other
       lines of its set are served. Responses held in all banks must leave each
       channel round robin. Every recall-buffer entry of every bank is filled by 20
       readers of one line, then by 20 misses over owned lines (FLUSH only, never
       RECALL), then by readers of two lines whose freed entries are reused. Twice,
       a read of an owned line parks in every bank and its recall is held while the
       owner writes the line back and the read is served. A read of another owned line
       and a miss into a set of eight owned lines then park together behind that
       recall, the miss first in the first pass and the read first in the second, and
       each must get its own RECALL or FLUSH once the recalls flow. Then, in every
       bank, a write, two reads, a write and a read park in turn on an owned line. Each
       read that replays behind a write finds the line owned again and parks once more,
       so exactly three RECALLs go out for the line. In bank 5, and then in bank 0, a
       read on channel 0 misses into a set of eight owned lines and flushes way 0, and a second read of the same
       line on channel 1 must park behind it with no FLUSH or RECALL of its own. After
       the writeback the first read must fill way 0 from slot 0 and be answered no later
       than the second. In the same two banks, with every owner keeping its recalls
       until the case answers them, a write parks on way 0 of a set of eight owned
       lines, a miss flushes way 1 and two reads of the flushed line park behind it.
       Once way 0 is granted to the writer and the miss has filled way 1, the first
       read replays into the full set and must park again with one FLUSH of way 0,
       while the second read stays parked and sends nothing. A later miss must then
       flush way 1, the lowest owned way with no recall pending. Both reads must be
       answered in arrival order with the line's last data, and no RECALL or FLUSH may
       go out for a line whose earlier one has no accepted writeback. Last, with LEASE
       at 0x400, victim choice in every bank: the lowest ``rts`` while no lease has ended, the lowest way once all have, and eight misses into a set
       whose leases lie a few units apart in shuffled order. Then, with slot-0 commands
       landing 60 cycles after their beat and slot-1 commands at once, refills after an
       eviction in banks 4 and 0, once for each gap of 2 to 7 cycles between the FILL and
       the read that refills the line, each gap in a set of its own (224 to 229). A line
       written on channel 0 is recalled by a read on channel 1 and a shared line takes
       way 1. A read of another bank 0x1000 later ends both leases, and six reads at that
       time fill ways 2 to 7. A miss on channel 0 must fill way 0 from slot 0, and a read
       of the evicted line on channel 1, offered the gap after that FILL, must fill way 1
       from slot 1. In sets 232 to 237 the line leaves way 0 by a flush writeback instead,
       after the owner of way 1 has written it back. The miss that flushed it fills way 0
       on slot 0, and the refill takes way 1 on slot 1 with the same gaps. Every grant
       must carry the line's current data.
     - R1, S1, R4, R3, R5, Request outcomes, Where requests meet
   * - ``times``
     - reads far above the bank base, below it and near offset 0xFFFF, a renewal after a
       rebase, seven quiet banks left 2^30 behind ``LTIME`` (their next reads, near
       ``LTIME``, must not get RETRY because the banks have walked), MTIME raised in steps until
       times cross 2^32, a read and a write miss whose fill time is 0x3_0000 past a
       fresh bank base, an owner writeback whose ``rts`` is 0x2_0000 past it (it must
       get RETRY and then WB_ACK data 1), and two walks started in one bank in one
       cycle with eight reads behind them. Times are held to bounds, since walks
       raise them. Last, eight lines in every bank are written back at 0xB000 past a
       known base, a walk of 0x8106 follows, and each renewal must keep its exact
       ``wts``. Then walk cases from a known base after a core reset, with LEASE at
       0x4000, in every bank. A read hit whose ``rts`` offset becomes 0xC100 starts a walk
       whose new base must be exactly 0x4100 above the old one, so a line written back
       at 0x4120 keeps its ``wts`` (checked by its renewal). During that walk the
       writeback that answers a FLUSH frees way 0 for the miss that caused it, and the
       read of the flushed line, parked behind that miss, replays as a miss over eight
       live leases. It must
       evict the way with the lowest ``rts``, not way 0.
     - R6, S3, S4, R8
   * - ``mtime_write``
     - top only. Three times from a core reset (``LTIME`` 0), MTIME is written with
       enable 0 (0x3FFF_F000, 0x4000_1000 and 0x7FFF_F000). It must read back as
       written at once and 40 cycles later, ``LTIME`` must follow it, and after enable
       the first read miss in every bank must fill at exactly that time.
     - Registers, Resets
   * - ``reset_window``
     - top only. ``core_rst_n`` falls 0.3 of a core cycle after each ``core_clk`` edge
       from the start of the address phase of a core-side access until after its
       answer, one reset for each access, for reads of CONTROL, LEASE, LTIME, MTIME,
       STATUS and REQUEST_COUNT and writes of these and PARITY_ERRORS. Before each read
       the register is given a value other than 0 and its reset value (CONTROL 1, LEASE
       0x1234, MTIME and LTIME 0x12_3450, STATUS 0x1 once the clear is done,
       REQUEST_COUNT 2 after two reads). The same access without reset gives the answer
       edge, which must be the edge after the one at which the synchronized acknowledge
       rises. The bench finds that edge from the handshake's timing: the request rises
       at the first edge of the data phase, the core side takes it on its third edge
       after that, and the acknowledge passes two ``hclk`` flops. A reset after the
       answer must leave OKAY with the right value, one more than a core cycle before
       the acknowledge crossed must give ERROR, and one between them ERROR or OKAY with
       the value held before the reset. No access may end more than four ``hclk``
       cycles after its answer edge, and a written register must read its reset value
       after the reset. The run counts the resets between the crossing and the answer,
       which must be more than zero. Last, 28 writes made after the clear (CONTROL = 1
       at five starts and four widths, LEASE and MTIME at two of each) are cut by a
       core reset that falls 0.2 to 3.0 ns after the write's address edge and lasts
       2.6 to 4.0 ns. After each, CONTROL, LEASE, MTIME and LTIME must read their reset
       values, STATUS must show the ports closed and the ready outputs must stay low
       until MTIME and enable are written.
     - Registers, Resets, review row E1

Results
-------

The figures below are from the sign-off runs of release 1.7 (layouts of runs dir_bank-r8 and
boyle_dir-r22, RTL and bench of commit 5b1bdc1). Sign-off builds the testbench in Verilator with its
own models of the SRAM and the clock gate and runs each test once with ``+period_ns=1.25``. The
partition's list holds ten runs and the top's twelve, ``recall_count`` among them (section "ECO
1"), and only the top runs ``mtime_write`` and ``reset_window``. Every run passes at both levels
(13 of 13 bench items at the partition and 16 of 16 at the top), with the same figures, and
sign-off counts 6.6 s of simulation at the partition and 11.4 s at the top. The times in the table
are the wall times that the simulator printed in the top's run.

.. list-table::
   :header-rows: 1
   :widths: 20 12 14 54

   * - run
     - result
     - time (s)
     - figures
   * - ``workload``
     - pass
     - 0.8
     - ``requests_per_kcycle`` 2000, ``random_bank_requests_per_kcycle`` 1836, 10,224 cycles
   * - ``latency``
     - pass
     - 0.1
     - ``hit_latency_cycles`` 7, 1,936 cycles
   * - ``misses``
     - pass
     - 0.9
     - ``miss_requests_per_kcycle`` 999, 8,456 cycles
   * - ``owned_writes``
     - pass
     - 0.5
     - ``owned_writes_per_kcycle`` 408, 5,684 cycles
   * - ``resets``
     - pass
     - 0.6
     - 8,778 cycles
   * - ``backpressure``
     - pass
     - 0.3
     - 3,908 cycles
   * - ``registers``
     - pass
     - 0.6
     - 7,912 cycles
   * - ``review_cases``
     - pass
     - 1.5
     - 31,500 cycles
   * - ``times``
     - pass
     - 0.9
     - 17,908 cycles
   * - ``mtime_write``
     - pass
     - 0.1
     - 2,760 cycles, top only
   * - ``reset_window``
     - pass
     - 5.2
     - 103,128 cycles, 240 resets inside the window, 28 cut writes answered ERROR, top only
   * - ``recall_count``
     - pass
     - 0.4
     - 5,836 cycles, 1,168 recalls and 8 flushes

Closed ports and refills
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's bench check (``--only bench -j 3``) was run at both levels with the new cases, first on
the RTL of commit 38d930b and then merged with the RTL whose closed ports take every request. The
figures are the same in every run: ``requests_per_kcycle`` 2000,
``random_bank_requests_per_kcycle`` 1836, ``hit_latency_cycles`` 7, ``miss_requests_per_kcycle`` 999
and ``owned_writes_per_kcycle`` 408.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - RTL and bench
     - top
     - partition
     - ``registers``
   * - 38d930b, its own bench
     - 16 of 16, 80 s
     - not run
     - pass
   * - 38d930b, bench of 37f37af
     - 15 of 16, 76 s
     - 12 of 13, 85 s
     - ``a read offered to the closed ports got 0 RETRYs in 100 cycles``, and the
       parked read unanswered after 3,000 cycles in all four passes
   * - merge 6f5febf, bench of 3a6649d
     - 15 of 16, 82 s
     - 12 of 13, 80 s
     - ``a read offered to the closed ports got 1 RETRYs in 100 cycles``, the same for
       the write beside it, then the watchdog (section "Known misses")

The refill cases of ``review_cases`` pass in the last two rows, since the data array of commit
37f37af keeps the rule. With the data array of commit 941dc56 the run failed 12 checks in the
simulator (section "Refill after an eviction").

Gate-level runs
~~~~~~~~~~~~~~~

The same sign-off runs ran every run of the level's list on its synthesized netlist and on its
final netlist, each from four start states (three seeded and one of all ones). All 20 items pass
on dir_bank-r8 and all 24 on boyle_dir-r22.

Coverage
~~~~~~~~

Sign-off counts line and branch coverage over every run of the level's list, for the whole block at
the top and for bank 0 alone at the partition. Its limit is 90% of each.

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - scope
     - lines
     - branches
     - run
   * - ``boyle_dir``
     - 98.7 % (1,197 of 1,213)
     - 98.2 % (494 of 503)
     - sign-off on boyle_dir-r22
   * - ``dir_bank`` (bank 0)
     - 97.8 % (727 of 743)
     - 97.5 % (314 of 322)
     - sign-off on dir_bank-r8

These eight branches of bank 0 are not reached:

* four in the result stage that hold and send a parity report
  (``bank_result.sv`` lines 95, 183, 185 and 191),
* the walk step that is forced after 64 cycles without one (``bank_issue.sv`` line
  97 and ``bank_walk.sv`` line 198),
* RETRY for a read hit whose lease end the bank cannot hold (``bank_update.sv`` line
  286),
* the walk request of a write miss whose fill time the bank cannot hold
  (``bank_update.sv`` line 319).

A parity report needs a tag entry with odd parity. That cannot be made from the
ports, and the testbench must not write inside the design. The other four branches
need no access inside the design, but no run reaches them in bank 0. At the top the same
eight branches of the banks are not reached, and one more, in the register port (``register_port.sv``
line 166).

Mutants
~~~~~~~

Sign-off draws 30 mutants over all modules and 20 in control logic at each level and
runs the testbench against each. At the partition level the drawn mutants lie inside
the banks. A mutant that sign-off proves equivalent is drawn again and is not
counted. Its limits are 85% of all mutants and 70% of control mutants caught.

``make ci`` runs the mutant check at the four shipped levels, ``dir_bank``, ``boyle_dir``,
``dir_bank_900`` and ``boyle_dir_900``, side by side with the other steps. On commit 1dbd45a it caught
27 of 30 and 18 of 20 at both partitions and 30 of 30 and 19 of 20 at both tops, and the four steps
took 424 s, 664 s, 436 s and 663 s of a 664 s run. The grade's levels test the same RTL and bench through
the grade's copy, whose paths differ, so a draw there need not match the 800 MHz one. In the sign-off
runs on dir_bank_900-r3 and boyle_dir_900-r8 each level drew the same mutants as its 800 MHz level.

The figures below are from the sign-off runs of release 1.7 on dir_bank-r8 and boyle_dir-r22, with
the RTL and bench of commit 5b1bdc1.

.. list-table::
   :header-rows: 1
   :widths: 20 30 30 20

   * - level
     - all
     - control
     - run
   * - ``boyle_dir``
     - 29 of 30 (97%)
     - 19 of 20 (95%)
     - sign-off on boyle_dir-r22, release 1.7, 2,021 s
   * - ``dir_bank``
     - 27 of 30 (90%)
     - 18 of 20 (90%), two more proved equivalent
     - sign-off on dir_bank-r8, release 1.7, 962 s

At the partition ``misses`` catches the flushed-entry compare and ``resets`` the ``LTIME`` load.
The survivors are bit 10 of the serial compare, the own-entry compare (undecided by sign-off within
its time limit) and bit 4 of ``older[i]`` in the all draw, and the fold base and the accept
clearing the recall due flag in the control draw. Sign-off gives each proof about a minute and
counts one that is still undecided as a survivor. The two control mutants that it proved
equivalent are named in section "900 MHz grade", whose partition drew the same.

At the top ``times`` catches the clamp and hit ``rts`` mutants of banks 5 and 6, and
``review_cases`` the hold of a replay that parks again under a victim in bank 5. The survivors are
the cleared-bank mask in the all draw and the parity report of bank 4 in the control draw, and no
mutant was proved equivalent. Each survivor of both levels has its argument in the table below.

The mutant check first runs every run with no mutant on and stops with an error when one
fails (``with no mutant on, run test=mtime_write of boyle_dir_tb does not pass`` on the
release RTL), and coverage stops in the same way.

Against earlier versions of the bench most survivors sat in a bank that the
directed cases never reached, or in a recall-buffer entry that was never used. The
cases of ``review_cases`` and ``times`` therefore run in every bank and fill every
recall-buffer entry. The checks added for those survivors are answer order per line
and channel, the FLUSH owner and the victim way, round-robin order of held
responses, reads of other lines served while recalls are held, RECALL never sent for
a miss over an owned victim, the opcode of every recall against its cause, grants
after LEASE is raised under traffic, no RETRY after a bank has walked to a far
``LTIME``, ``wts`` kept exactly across a walk, the exact base of a walk, and the
victim of a miss replayed during a walk.

The table lists every survivor of the recorded sign-off runs, with the test that now catches
it or, where no port can show it, the reason and the test that comes nearest.
A mutant that a test catches was also put by hand into a private copy of the RTL, in every
bank, and that run was seen to fail. Such a copy is a check of the test, not a sign-off
figure.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - surviving mutant
     - test, or why no port shows it
   * - ``boyle_dir``: bit 22 of the clamped ``LTIME`` offset stuck at 1
       (``bank_issue.sv`` line 80, bank 5)
     - Caught by ``times``. This is the clamp of ``LTIME`` against the new base, which a
       lookup uses only during a walk in a set behind the pointer. New requests wait
       for the walk, but writebacks and replays do not. In the walk cases the read of a
       flushed line replays as a miss during the walk, over eight shared ways whose
       leases all end after ``LTIME``. With the bit stuck every lease looks ended and
       way 0 is evicted in place of the lowest ``rts``. The copy failed in every bank
       (16 errors).
   * - ``boyle_dir``: bit 6 of the cleared-bank mask stuck at 1 (``request_gate.sv``
       line 38)
     - No port shows it. Every bank is reset by the same synchronized core reset and
       clears its 256 sets before its first ``mts`` report (Specification,
       sections "Rebase walk" and "Resets"), and no request is taken before the ports
       open, so the eight first reports arrive together. They leave the return buffers
       in bank order, so bank 7 always ends the count and STATUS.clear_done rises at
       the same edge with or without bank 6. Nearest test: every run polls
       STATUS.clear_done, and the monitors check that the request ports stay closed
       until enable, also after the core reset under traffic in ``resets``.
   * - ``boyle_dir``: bit 6 of the hit ``rts`` stuck at 1 (``bank_update.sv`` line
       202, bank 6)
     - Caught by ``times``. This value feeds only the walk trigger above 0xC000 and
       the start of that walk. In the walk cases a read hit whose ``rts`` offset is
       0xC100 starts a walk to 0x4100 above the base, and a line written back at 0x4120
       must keep its ``wts``. With the bit stuck the walk starts at 0x4140, the line's
       ``wts`` is raised and its renewal gets data. The copy failed in every bank (8
       errors).
   * - ``boyle_dir``: parity report condition inverted (``bank_result.sv`` line
       191, bank 4)
     - No port shows it. The inverted condition loads the set, way and tag of a report
       in the wrong cycles, and a report is sent only for a tag entry with odd parity.
       Every entry is written with even parity or as read, and the clear writes zeros
       (Specification, sections "Lookup" and "Rebase walk"), so the ports cannot make
       one. Nearest test: every run that ends with the counter checks reads
       PARITY_ERRORS as 0.
   * - ``boyle_dir``: ``outcome == OUT_PARK_VICTIM`` stuck at 0 in ``line_hold``
       (``bank_update.sv`` line 506, bank 5)
     - Caught by ``review_cases``. A read of a flushed line that replays into a full set
       parks again under a new victim, and the read parked behind it for the same line
       must stay parked (Interface, sections "Request outcomes" and "Where requests
       meet"). With the term stuck that read replays as well and flushes way 1, the
       lowest owned way after way 0, so a third FLUSH goes out where two are expected,
       and the next miss takes way 2 in place of way 1. The copy failed in banks 5 and 0
       (6 errors).
   * - ``dir_bank``: the replay's own-entry compare stuck at 0 in the recall-buffer
       search (``bank_recall_buffer.sv`` line 117, entry 13)
     - No port shows it, by reading the RTL. ``make formal.own_entry`` proved it equivalent
       up to commit db46a66 and is undecided on the current RTL (section "Mutant proofs").
       With the compare stuck, a replay of entry 13 can find its own entry: by its key tag
       when it waits on its own line, and as a miss parked under a FLUSH. A replay is
       treated as a new request ahead of every later request for its line (Interface,
       section "Request outcomes"), and its outcome reads neither the parked, ready nor
       flush result of the search, which only a new request or a writeback reads. The
       buffer acts on the line compare at a writeback's accept, which is no replay, at a
       replay's release, which frees entry 13 in the same cycle, and at a replay that parks
       again, which rewrites entry 13's flags, way and hold mark in the same cycle
       (Specification, section "Recall buffer"). A freed entry's way and hold mark are read
       only while the entry is valid and are loaded anew when it is written, so the entry
       ends the same whether the compare found it or not. Nearest test: ``review_cases``
       parks a write, two reads, a write and a read on an owned line in every bank, so that
       two reads replay into an owned line and park again while other entries of the line
       wait. The same case fails on a copy in which a replay that parks again leaves the
       other entries of its line ready (48 RECALLs against 24).
   * - ``dir_bank``: ``beat_valid`` stuck at 1 in the ``LTIME`` load
       (``bank_ingress.sv`` line 61)
     - Caught by ``resets``, where MTIME reads 0 after 0x6000 was loaded. The link register in front of each bank keeps its last beat while the
       link is idle, so in normal operation the bank only loads the same ``LTIME``
       again. Neither that register nor the bank's copy of the beat is reset, so after
       a core reset the bank loads the held ``LTIME`` in place of 0. With that value
       2^30 or more past the cleared base the bank walks after its clear and reports
       an ``mts`` above the MTIME that software loads next.
   * - ``dir_bank``: bit 10 of ``a - b`` stuck at 1 in the serial compare
       (``boyle_pkg.sv`` line 216, in the walk's ``mts``), and the whole
       ``difference != 0`` stuck at 1 (the walk's fold base)
     - No port shows them. Both make two equal times compare as later, so the maximum
       takes the other of two equal values (Interface, section "Times") and the result
       is the same. Nearest test: the walk cases of ``times``, whose walk bases and kept
       ``wts`` are exact.
   * - ``dir_bank``: bit 4 of ``older[i]`` stuck at 1 in the replay pick
       (``bank_recall_buffer.sv`` line 290)
     - No port shows it. It can add a pick of an entry below 4 while entry 4 is picked.
       The highest picked entry is replayed, and an older lower entry still blocks the
       added one, so the same entry replays in arrival order. Nearest test:
       ``review_cases``, whose freed entries are reused by readers of another line that
       must replay last.
   * - ``dir_bank``: the flushed-entry compare stuck at 0 in the recall-buffer search
       (``bank_recall_buffer.sv`` line 120)
     - Caught by ``misses``. A second request for a line whose miss waits on a FLUSH
       does not park behind the miss. The FLUSH cases of ``misses`` and ``review_cases``
       run in bank 0 as well as in banks 4 and 5, because sign-off places the
       partition's mutants in bank 0.
   * - ``dir_bank``: accept clearing the recall due flag stuck at 0
       (``bank_recall_buffer.sv`` line 188)
     - No port shows it. The recall is still sent after the writeback has been accepted.
       The core finds no owned line and drops it, and Interface, section "Where requests
       meet", leaves free whether that RECALL is sent. Nearest test: ``review_cases``,
       where a read parks, its recall is held, and the owner writes the line back before
       it.
   * - ``dir_bank``: entry write stuck at 1 for the flush flag
       (``bank_recall_buffer.sv`` line 199)
     - Caught by ``recall_count``, the first run of the sign-off that fails on it, and by
       ``review_cases``, which parks a RECALL and a FLUSH in one bank at once in every bank
       and checks the opcode of each recall against its cause. On a
       private copy of the RTL that lets entry 0 take the flag on every cycle, the miss
       parked first gets RECALL where its park needs FLUSH, in banks 2 to 7. A copy that
       lets every entry take the flag fails earlier, on the RECALLs sent for misses over
       owned lines.

Mutant proofs
~~~~~~~~~~~~~

A mutant that sign-off leaves undecided can be proved equivalent at the partition's ports
with ``make formal.NAME``, where ``NAME`` is one of the mutants listed in
``tests/formal/mutants.mk``. The proof compares the RTL of ``dir_bank`` with a copy in which
``tests/formal/mutate.py`` has written the mutant, and it never edits ``rtl/``. Both are read
by Yosys (``read_slang``) and flattened, with the SRAM macros and the clock gate cell as
boxes. Each SRAM is then cut at its pins, so its read data is an input that both sides
share and its other pins are outputs that are compared. Each clock gate becomes the enable
of the flops it clocks (ENA or SE, as sampled at the rising edge), which is what the
latch-based cell does, so every flop runs on ``core_clk``.

The two netlists share their state. Every register is held once and loaded from the RTL's
next value, except the registers that the mutant may change, which each side keeps for
itself (the search results ``line_parked``, ``line_ready``, ``line_flush`` and
``line_match`` of the recall buffer). The miter fails when any output differs or when the
two sides compute a different next value for any shared register. If it never fails, the
two designs hold the same shared registers and drive the same outputs in every cycle, by
induction on the cycles, so the proof holds for the designs themselves.

Every register starts at zero, as in sign-off's own proof, and every input, ``rst_n`` and
the SRAM read data included, is free in every cycle. The proof takes no assumption about
the environment, so it covers every sequence at the ports, also those that the interface
does not allow. Constant unknowns of the RTL are set to zero on both sides. ABC then runs a
bounded check of 6 cycles from the zero start (``bmc3``) and k-step induction of up to 4
cycles (``ind``). ``tests/formal/verdict.py`` passes only when the bounded check finds no
difference, the induction closes, and the bound is longer than the induction. A difference
found by the bounded check fails a mutant expected to be equivalent, and anything else,
including a time-out after 30 minutes, is undecided and fails. The proof runs on one thread
and writes ``build/formal/NAME/proof.log``.

.. list-table::
   :header-rows: 1
   :widths: 22 38 22 18

   * - target
     - mutant
     - verdict
     - time
   * - ``formal.own_entry``
     - own-entry compare stuck at 0 in entry 13, as sign-off draws it
     - undecided: no difference in 6 cycles, induction open (fails)
     - 23 s of proof
   * - ``formal.own_entry_all``
     - the same compare stuck at 0 in every entry
     - undecided, as above (fails)
     - 55 s of proof
   * - ``formal.mtime_load``
     - ``if (mtime_load)`` inverted in ``bank_walk.sv`` (caught by ``latency`` in the
       release 1.4 run)
     - different in cycle 1, as expected
     - under 2 min in all

Up to commit db46a66 the own-entry proof was equivalent with 3-step induction (83.5 s of
proof at that commit), because a lookup's search, its write cycle and the buffer's update
follow one another with no other lookup in between (Specification, section "Recall
buffer"), so a search result that differs is used only by its own lookup. Commit 9c8f5ce
lets the line compare also rewrite the way and hold mark of every matched entry at a
writeback's accept, at a replay's release and at a replay that parks again. With the compare
stuck, a replay of entry 13 that completes also matches itself and rewrites entry 13's way as
the entry is freed. Those two registers are shared in the miter, so it counts the rewrite as
a difference, although a freed entry's way is read only once the entry is written again,
which loads it anew. The state that shows it needs 14 parked requests, beyond the bounded
check, and induction does not close. By hand on the current RTL, induction of 6 and 8 steps
(122 s and 313 s) and ABC's ``pdr`` (stopped at 1,700 s) left the proof open, and so did
keeping the two registers apart in the miter. The target therefore fails, and the mutant's
argument in section "Mutants" rests on reading the RTL. The
``mtime_load`` run shows that the same script finds a difference for a mutant that the bench
catches. A run by hand with the key-tag compare of entry 13 stuck at 1, which the bench also
catches, ended undecided (no difference in 6 cycles, induction open), and the target failed
as it must. Its difference needs 14 parked requests after the 256-cycle clear, far beyond
the bounded check. ``make checks``, and so the release run, runs ``make formal`` (the own-entry proof and the mutant that must differ). CI does not run it.

Known misses
------------

On the current RTL every run of the list passes in the simulator.

The cases below fail on the RTL of commit 5cbd996, each on a rule of
Interface, and stay in the runs. There the partition's bench also fails ``misses``, ``registers``
and ``review_cases`` with the same messages, because it runs the whole top. Sign-off's bench check
took 64.7 s at the top and 73.5 s at the partition on that RTL, with 8.2 s and 5.0 s of simulation,
and no run took more than 3.6 s.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - run
     - first messages on the RTL of commit 5cbd996
     - cause
   * - ``misses``
     - ``core 80 read of line 0001d10445 (bank 4 set 8) at 00003202: returns version 0,
       but version 1 was written at 000031f7``, then ``line 0001d10445 (bank 4 set 8)
       refilled after its FLUSH: the read parked behind the miss got version 0, expected
       1``. The owned-line traffic then breaks the answer order of one line twice.
     - The read parked behind the miss replays as a miss and fills way 1 while the
       written-back data of its line is still in way 2, so the data array loads the
       line from memory (Interface, section "Data-array commands"). Review row M1.
   * - ``review_cases``
     - ``bank 5: a second read of a line under a miss's FLUSH sent 1 more FLUSHes (the
       last to core 5 for 000720e435) and 0 RECALLs``
     - The second read is not parked behind the miss and flushes way 1 (Interface,
       section "Request outcomes"). Review row M2.
   * - ``registers``
     - ``a read taken before enable was cleared is unanswered 2000 cycles later with
       the ports closed``
     - The closed ports never take the owner's writeback, so the parked read is not
       answered (Interface, section "Registers"). Review row M3.
   * - ``reset_window``
     - ``request ready before CONTROL.enable is set``, then ``write of 00000001 to 010
       cut by a core reset 0.429 ns after its address edge and 2.835 ns long (ERROR):
       CONTROL reads 00000001``
     - A write cut by a core reset of 2.6 to 3.3 ns that falls 0.2 to 1.1 ns after
       the address edge lands after the reset, so CONTROL reads 1 and the ports open
       after the clear without MTIME or enable written (Interface, section "Resets").
       LEASE and MTIME writes are kept the same way at 0.429 ns and 2.835 ns. Review
       row M4.

Every cut write of ``reset_window`` is answered ERROR, which Interface allows.

Refill after an eviction
~~~~~~~~~~~~~~~~~~~~~~~~

The block has no completion input, so a FILL can be issued while an earlier command that evicts the
same line from another place has not yet landed. The data array must then hold the FILL back until
the evicted data is in memory, which is a rule of the data array and not of the block (design review,
row M7). The last case of ``review_cases`` drives the refill with slot-0 commands 60 cycles late.
The refill's FILL reaches the data array 10 to 15 cycles after the FILL that evicted the line, for
read gaps of 2 to 7 cycles, so every refill is issued while the eviction is still pending. With the
FILL rule taken out of the data array, which leaves only the per-place order of commit 941dc56,
every one of the 24 refills (two causes, six gaps, two banks) brings version 0, and the run fails
72 checks, three for each refill.

.. code-block:: text

   BENCH FAIL cycle 28445: core 111 lease to 00012454 on line 0007807065 (bank 4 set 224) overlaps
     version 1 written at 0001144a
   BENCH FAIL cycle 28445: core 111 read of line 0007807065 (bank 4 set 224) at 0001244a: returns
     version 0, but version 1 was written at 0001144a
   BENCH FAIL cycle 28500: bank 4, gap 2: the refill of a line evicted after a recall did not bring
     the written-back data
   BENCH FAIL cycle 30529: bank 4, gap 2: the refill of a line evicted after a flush writeback did
     not bring the written-back data

With the rule kept the run passes on the same RTL, and so do the runs with random fill, read and
writeback delays.

Open questions
--------------

The specification leaves these points open. The testbench takes the reading given.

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

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --top-module boyle_dir_tb \
       -f tb/bench.f -Mdir build/bench/obj
   build/bench/obj/Vboyle_dir_tb +test=workload +period_ns=1.25

Sign-off brings its own models of the SRAM and the clock gate, so its bench file list
leaves out ``tb/models``. The commands for the team simulator are kept with the tool
notes in ``tools/``.

To see that the checks can fail, private copies of the testbench were run once with a
fill that returned the wrong version and once with the model's lease set to 11. The
first failed in ``misses`` on every read of that line and the second in ``latency`` on
the first read grant.

ECO 1
-----

ECO 1 adds the core-side register RECALL_COUNT (Interface, section "Registers"). The testbench
carries its cases: the checks of the reference model and of ``registers`` below, the run
``recall_count`` in the lists of both levels, and RECALL_COUNT among the reads and writes of
``reset_window``, where the traffic that loads the counters before each stepped read includes a
store and a read of one line, which sends one RECALL. Up to release 1.6 these cases were kept as
``eco/tb.patch`` on a copy of the repository with ``eco/rtl.patch``, which also holds the MTIME fix
of ``slice_time``. In the copy made at commit 1ee2610 sign-off's function checks passed all 12 runs
of the top, ``mtime_write`` among them, with 98.6% of lines and 98.1% of branches covered, and its
design check passed with 12 runs against its limit of 12.

Model and register checks
~~~~~~~~~~~~~~~~~~~~~~~~~

The reference model counts every recall that the recall network takes, RECALL and FLUSH alike, in a
32-bit count that wraps. A core reset clears the count and a fabric reset leaves it. Every run that
ends with the counter checks compares RECALL_COUNT with this count once the traffic has drained.
``registers`` also checks its reset value and that a write leaves it at 0, and takes 0x034 and 0x03C
as unmapped offsets in place of 0x030.

A read under traffic is held to bounds. The design adds a recall to the count two edges after its
handshake, and the core side takes the value at some point of the crossing, so the read must give
at least the model's count when the access starts and at most its count when the access ends.

Run ``recall_count``
~~~~~~~~~~~~~~~~~~~~

Throughout the run ``orc_ready`` is held off at random (``recall_stall`` 30), so a cycle with
``orc_valid`` high and ``orc_ready`` low must not be counted.

.. list-table::
   :header-rows: 1
   :widths: 16 48 36

   * - case
     - stimulus
     - checks
   * - both kinds
     - in every bank, eight cores own the eight ways of a set, a ninth line of the set is read
       (FLUSH) and then one of the owned lines (RECALL). Then 1,200 cycles of reads, writes and
       evictions of eight lines in eight sets per bank, 60% writes.
     - one FLUSH and one RECALL per bank, RECALL_COUNT exact after the directed cases and after the
       traffic, and within bounds under traffic
   * - core reset
     - traffic, a RECALL_COUNT read in flight when ``core_rst_n`` falls, a read during the reset,
       the release with ``hresetn`` high, a read in the first ``hclk`` cycle after it, then the
       software step and traffic again
     - the read in flight and the read during the reset get ERROR, the first read after the release
       as below, 0 once FABRIC_STATUS[0] reads 0, and the exact count from zero after the traffic
   * - fabric reset
     - traffic, a RECALL_COUNT read in flight when ``hresetn`` falls, 16 ``hclk`` cycles of reset
       with ``core_rst_n`` high and the traffic running, a read in the first cycle after the release
     - recalls are sent during the reset, the first read gets OKAY within bounds, and the count
       after the traffic is exact, so it includes every recall since the core reset
   * - wrap
     - only in a bench built with ``RECALL_COUNT_PRESET`` (``checks.recall_wrap``). The counter is
       preset to 0xFFFF_FFF0, then 300 cycles of traffic follow
     - a read within bounds across 2^32 and the exact wrapped count after the traffic

Interface, section "Resets", sets what a read in the first cycle after a reset may return, and the
run accepts the following.

* After a core reset the read may get ERROR, because the register port sees the release through a
  synchronizer and a handshake with the core side. An OKAY must read 0, since the count was cleared
  and no recall can be sent before the ports reopen. Every run so far has seen ERROR.
* After a fabric reset the read must get OKAY, because a transfer whose address phase comes in the
  first cycle after ``hresetn`` is released is served normally, with wait states until the port's
  own reset has ended. The lower bound is the model's count at the release, which includes the
  recalls sent during the reset, so a count that the fabric reset cleared fails here.

The wrap case presets the counter through the hierarchical reference
``dut.u_register_file.recall_count``, because 2^32 recalls cannot be sent in a short run, and sets
the model's count to the same value. It writes inside the design, which the bench otherwise never
does, so it is compiled only when the bench is built with ``+define+RECALL_COUNT_PRESET``. Sign-off
never sets the define, so its RTL, mutant and netlist runs of ``recall_count`` leave the case out
and print a line that says so, and its design check finds no reach inside the design.

The project check ``checks.recall_wrap`` runs the case on the checkout's RTL and bench. It builds
the bench of ``tb/bench.f`` in the simulator with the define and runs ``+test=recall_count`` with
seed 1 and the default clock periods. It passes only when all of the following hold.

* The simulator exits 0, so a build that fails also fails the check.
* The log has the summary line of ``recall_count``, no ``BENCH FAIL`` line and exactly one
  ``BENCH PASS`` line.
* The log has no line saying that the case was not compiled in.
* Exactly one line reads ``recall_count: wrapped to N``, with N a decimal number below 2^16, which
  is the bench's own bound after the wrap.

Note that the simulator exits 0 after ``BENCH FAIL`` lines, because the bench prints them with
``$display``, so the verdict is read from the log. The check is in the ``checks`` list of the
release run and is a CI step of its own. At release 1.6 it ran on the copies of ECO 2 and ECO 1 and
printed:

.. code-block:: text

   PASS recall_count wrap on ECO 2's copy: the count wrapped to 129, BENCH PASS
   PASS recall_count wrap on ECO 1's copy: the count wrapped to 118, BENCH PASS

The simulator warns that the bench writes ``recall_count``, which an ``always_ff`` block also
drives. The write still takes hold, since the exact read right after it caught a fault of the read
path (section "Failure on faulty RTL").

``recall_count`` sends FLUSH only in its directed cases. A mix with ten lines in one set of each
bank and half of the requests writes, which sends a FLUSH every few dozen cycles, made the testbench
report answers out of order per line and channel and a read that returned an old version (with the
default seed and with seed 3, on the RTL of ECO 1, whose banks are those of the release). That mix
has not been run on the current RTL. The owned-line traffic of ``misses`` sends FLUSH under
random traffic with its data checked (section "Runs").

Failure on faulty RTL
~~~~~~~~~~~~~~~~~~~~~

``recall_count`` was run once on each of two copies of the RTL of ECO 1 with a deliberate fault,
and failed on both.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - fault
     - result
   * - the count leaves out FLUSH (``orc_data[47:46]`` of 2 not counted)
     - BENCH FAIL with 4 errors, first ``RECALL_COUNT 8, recalls sent 16`` after the directed
       cases, then the read under traffic out of bounds (202 against 209 to 217)
   * - a fabric reset clears the count (``hresetn`` low clears it)
     - BENCH FAIL with 3 errors, first ``just after the fabric reset: RECALL_COUNT 5 outside 385 to
       394``, then the exact checks after the traffic (121 against 504). ``fabric_reset`` fails on
       the same copy (85 against 117).

``checks.recall_wrap`` failed on every bad input below, at release 1.6. Each faulty copy was made by
editing ECO 2's copy after ``make eco2.src`` and was checked with ``make checks.recall_wrap.eco2 -o
eco2.src``, which kept make from extracting the copy again. The two faulty logs were edited from the
passing log of ECO 2's copy and given to ``scripts/recall_wrap.py`` with exit status 0. The last row
sets ``SIM_TOOL`` to a path that does not exist.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - bad input
     - report
   * - the bench and the model preset to 0x0000_FFF0
     - FAIL, the count ended at 65665 without passing 2^32, and 2 ``BENCH FAIL`` lines, first ``the
       count did not pass 2^32``
   * - the case's ``ifdef`` renamed, so the define does not reach it
     - FAIL, the bench was built without RECALL_COUNT_PRESET and no line shows the wrap
   * - bit 31 of the RECALL_COUNT read value tied to 0
     - FAIL, 2 ``BENCH FAIL`` lines, first ``RECALL_COUNT 2147483632, recalls sent 4294967280``
       right after the preset
   * - bit 20 of the count stuck at 0
     - FAIL, 5 ``BENCH FAIL`` lines, first ``RECALL_COUNT 4293918704, recalls sent 4294967280``
   * - the passing log without its wrap line
     - FAIL, no line shows the wrap
   * - the passing log with the count printed as ``0x81``
     - FAIL, unparsed line
   * - no simulator
     - FAIL, exit status 127, then no summary line, no wrap line and no ``BENCH PASS`` line

Sign-off of the copy
~~~~~~~~~~~~~~~~~~~~

The figures below come from a copy of commit 994f3bb with both patches applied, run from the
copy's root with ``--only design,bench,coverage -j 3`` and then ``--only mutants -j 4``. Every
check that ran passed. The lock check was not run in the copy.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - check
     - result
     - figures
   * - design
     - pass
     - 14 of 14 items, 12 runs (the limit is 12), no reach inside the design
   * - bench
     - pass
     - all 12 runs, 9.9 s of simulation, ``recall_count`` 0.9 s and 5,576 cycles with 1,137
       RECALL and 8 FLUSH handshakes, the other figures equal to those of section "Results"
   * - coverage
     - pass
     - lines 98.6 % (1,144 of 1,160), branches 98.1 % (471 of 480). The lines and the branch of
       ECO 1 are all reached, and the line left out in the register port is the one of the release.
   * - mutants
     - pass
     - all 27 of 30 (90%), control 19 of 20 (95%), 940 s. The survivors are the four of
       ``boyle_dir`` in the table of section "Mutants". No mutant fell in the logic of ECO 1.

Because the draw left out the logic of ECO 1, its mutants were also put by hand into a private
copy of the RTL and run with ``registers``, ``recall_count`` and ``workload``. Each of these is
caught: a count bit stuck at 1, the count's event flop stuck at 1, a lost reset of the count, the
read index of RECALL_COUNT changed to 13 or to 8, and the last core-side word changed to 13, 14 or
8. A high bit of the count stuck at 0 (bit 20 was tried) passes ``registers``, ``recall_count`` and
``workload``, and no run of sign-off reaches bit 11, since none counts more than about 1,500
recalls. The wrap case catches it, and ``checks.recall_wrap`` failed with bit 20 stuck at 0 in
ECO 2's copy (section "Failure on faulty RTL").

The partition's design and bench checks, with ``recall_count`` in its list too, passed on the same
copy (``--only design,bench -j 4``, all 12 runs). Its coverage and mutants were not run. No netlist run was made, since sign-off's gate-level check
needs the layouts of ECO 1.

Reset edge on the routed tops
-----------------------------

Row E2 of the design review is shown on the routed netlists in timed runs. The run asserts
``core_rst_n`` at many points just before an ``hclk`` edge of a core-side read, and checks that
the flops of the register port take one decision together and that the read and the next one
end. The testbench is ``tests/gls/reset_edge_tb.sv``, and ``make gls.reset_edge.top`` runs it on
the final netlist of the shipped top (``build/boyle_dir/6_final.v``) with its extractions. The target
reads the netlist, extractions and partition views where their stages left them and never rebuilds
them. The results below are those of the shipped tops, runs boyle_dir-r22 and boyle_dir_900-r8, and
of the same runs on the final netlists of ECO 1 and ECO 2, made at release 1.6. With ``-j 3`` a run
took 8 minutes for ECO 1 and 6.5 minutes for ECO 2, each simulation on one thread.

Delays
~~~~~~

OpenSTA writes one SDF for each corner from the netlist, the extraction, the kit's libraries
of that corner and the partition's timing view. It reads no constraints, so every pin takes the
slew its drivers give, in the clock trees too. The set and clear arcs are turned on first,
because OpenSTA otherwise writes the reset synchronizers' RESETN to QN delay as 0 ps where its
own delay calculation gives about 100 ps at SS. The SS run takes the maximum of each triple and
the FF run the minimum. The cell models are the kit's, with their timing paths, built by
``scripts/cell_models.py --timed`` at a precision of 1 ps. Every cell instance of the netlist
was found in the SDF.
The eight partitions are stubs that hold their outputs low, since a register access does not
pass through them, and the SDF entries for their pins have nowhere to go.

Timing checks are reported and do not turn a flop to X. A flop whose input changes inside its
setup or hold window takes the value it sampled, so a run shows the split decisions that the
silicon can make, and the report names the trials in which such a window was met. The runs also
report violations on the core side, most of them on the hold checks of the core reset
synchronizers as ``core_rst_n`` moves, and these were not judged.

Trials
~~~~~~

``hclk`` runs at 5 ns and ``core_clk`` at 1.25 ns (1.111 ns on the grade's top), offset by 400 ps. Each trial resets both sides,
waits six ``hclk`` edges and reads LEASE (0x014) on the AHB pins, with ``ahb_hready`` taken from
``ahb_hreadyout``. The edge that takes the address phase is edge 0. ``core_rst_n`` falls at an
offset before edge 0 (phase ``address``), edge 1, where the port is in START (phase ``start``), or
edge 2, the first in WAIT (phase ``wait``), and rises 20 ns later. Seven edges after it rises a
second LEASE read starts. The offsets run from -2,400 ps to -1 ps in steps of 1 ps, measured
at the pins, so each run holds 2,400 trials. A first read without a reset must end OKAY with the
port in the expected state before the edge, or the run stops.

A trial fails when any of these is seen:

* at the falling edge of ``hclk``, after any edge from the first read to the end of the second,
  the state decoded from ``state[1:0]`` does not agree with the flops it sets (table below),
* the first read does not end within 32 edges of its address phase,
* the second read does not end within 32 edges, or ends with ERROR.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - state
     - ``request``
     - ``hreadyout``
     - ``hresp``
     - ``settle``
   * - IDLE
     - 0
     - 1
     - any
     - 0
   * - START
     - 0
     - 0
     - 0
     - 0
   * - WAIT
     - 1 while ``settle`` is 0, else 0
     - 0
     - 0
     - any
   * - ERROR
     - 0
     - 0
     - 1
     - 0

``settle`` reads as 0 on a netlist without it (ECO 1). The testbench finds the port's flops in
the netlist by their register names (``tests/gls/port_flops.py``).

Results
~~~~~~~

On the final netlist of run boyle_dir-r22 the six runs (``make -j 6 gls.reset_edge.top``, 92 s) give
14,400 trials and none fails. A timing check on a port flop is met in 9 trials of each phase at SS
(-134 to -126 ps) and 5 at FF (-54 to -50 ps), and every one of them ends in one decision.

The grade's top runs the same trials with ``core_clk`` at 1,111 ps (``make -j 6 GRADE=900
gls.reset_edge.top``, which passes the period to the testbench as ``+core_period``). On the final
netlist of run boyle_dir_900-r8 none of the 14,400 trials fails. Because the two clocks no longer
keep a fixed phase, the timing checks on port flops are met at scattered offsets, in 22, 22 and 53
trials of the address, start and wait phases at SS and in 11, 11 and 16 at FF, and every one of
those trials ends in one decision.

These runs read LEASE with a 20 ns reset. A short reset that cuts a write is run only on the RTL
(run ``reset_window``).

The table below is from one run on each of the final netlists of ECO 1 and ECO 2 that the build
folder held at release 1.6. Offsets are given in ps before the edge of the phase.

.. list-table::
   :header-rows: 1
   :widths: 10 8 10 10 62

   * - top
     - corner
     - phase
     - failed
     - what was seen
   * - ECO 1
     - SS
     - address
     - 3
     - -415 to -413: START with ``hresp`` 1, which then ends ERROR
   * - ECO 1
     - SS
     - start
     - 185
     - -496 to -401 (96 trials): ERROR with ``request`` 1, and the next read hangs. -400 to -312:
       WAIT with ``hresp`` 1, which ends ERROR on the next edge
   * - ECO 1
     - SS
     - wait
     - 58
     - -353 to -296: WAIT with ``request`` 0, left on the next edge to ERROR
   * - ECO 1
     - FF
     - address
     - 1
     - -182: ERROR with ``hresp`` 0, and the read ends OKAY
   * - ECO 1
     - FF
     - start
     - 80
     - -214 to -169 (46 trials): ERROR with ``request`` 1, and the next read hangs. -168 to
       -135: WAIT with ``hresp`` 1
   * - ECO 1
     - FF
     - wait
     - 26
     - -149 and -148: ERROR with ``hresp`` 0, and the read ends OKAY. -147 to -124: WAIT with
       ``request`` 0
   * - ECO 2
     - SS and FF
     - all three
     - 0
     - every read ends ERROR and every next read OKAY

On ECO 1 the read that meets the edge always ends, but 142 of its 14,400 trials leave
``request`` up in ERROR. The core side does not serve a request that was up across its reset,
so its acknowledge never comes and the next core-side read waits in WAIT for good. Three trials
at FF answer OKAY for a read that the reset ended. Each failing range starts and ends within a few
ps of the trials in which a port flop met a timing check, 49 to 68 of each run at SS and 20 to 35
at FF.

On ECO 2 the only flop that met a timing check is the first stage of
``u_register_port.u_core_reset``, in 9 trials of each SS run (-195 to -187) and 4 of each FF
run (-81 to -78), and no port flop disagreed. The run on ECO 1 fails with the fault, which also
shows that the check can fail. A truncated or missing log
fails the report.

Not run
~~~~~~~

The reset handshake's flops (``core_reset_seen`` and the synchronizer of ``reset_pending``) are in
the netlists of runs boyle_dir-r22 and boyle_dir_900-r8, but the trials judge them only through the
two reads, since the state check covers the port's own flops. The TT corner, writes, the rising
edge of ``core_rst_n``, ``hresetn``, other phases of ``core_clk`` against ``hclk``, and offsets at
or after the edge were not run. A flop that met a timing check was given a clean value, so
metastability itself is not modelled.

ECO 2
-----

The testbench carries the cases of ECO 2, kept up to release 1.6 as ``eco/eco2/tb.patch`` on ECO 1's
patched copy. They add no run and change three places.

* ``reset_window`` expects the answer three ``hclk`` edges after the synchronized acknowledge, and
  judges each access by the table of Interface, section "Registers": ERROR for a reset before edge
  A-3, OKAY with the value read before the reset for one after edge A-2, and either between. The
  window then spans four ``hclk`` cycles, 16 resets for each access.
* ``reset_window`` also reads FABRIC_STATUS and LEASE with the address phase taken at each of the
  edges 1 to 7 after ``core_rst_n`` falls and after it rises, with the change 0.3 of an ``hclk``
  cycle after an edge. After the fall FABRIC_STATUS[0] must read 0 at edges 1 and 2 and 1 from
  edge 4, and LEASE must get ERROR. After the rise FABRIC_STATUS[0] must read 1 up to edge 4 and 0
  from edge 6, and LEASE must get ERROR up to edge 4 and OKAY with 0xA from edge 6. Edges 3 and 5
  may give either.
* ``resets`` repeats the fabric reset during a LEASE write with ``core_clk`` at half the ``hclk``
  period, where the core side takes the request after the first ``hclk`` edge of the reset (review
  row E11). Then both resets fall during a LEASE read and rise on one ``hclk`` edge. The first
  access, in the first cycle after the rise, must read FABRIC_STATUS[0] as 1 with OKAY, and once
  the core domain is back LEASE and CONTROL must read their reset values.

These cases were run in the simulator on ECO 1's copy, which fails all three. ``reset_window``
gives 141 errors, the first ``access to 010 answered 5.00 ns after the acknowledge crossed,
expected 4 hclk cycles`` and then ERROR where a reset after edge A-2 needs OKAY. ``resets`` gives
``register 014 reads 00000010, expected 00000022`` and ``register 004 reads 00000000, expected
00000001``.

With the patch of commit aa1e351, which adds the case of both resets, sign-off's bench check of
ECO 2's copy passes all 12 runs again (16 of 16 items, ``--only bench -j 2``). Sign-off of ECO 2's
copy with the patch of commit f74df73 (``--only bench,coverage,mutants -j 2``),
which has the first two changes and the slow ``core_clk`` case, gave these figures. Every check that
ran passed.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - check
     - result
     - figures
   * - bench
     - pass
     - all 12 runs, 13.7 s of simulation
   * - coverage
     - pass
     - lines 98.6 % (1,149 of 1,165), branches 98.1 % (474 of 483). The branch of the register
       port that is not reached is the one of the release, START with the acknowledge still high
       (``register_port.sv`` line 149 in the copy).
   * - mutants
     - pass
     - all 29 of 30 (97%), control 19 of 20 (95%), 1,635 s. The survivors are the cleared-bank mask
       and the parity report of section "Mutants". Five mutants fell in the register port and its
       synchronizers (``core_reset_sync`` stuck at 1 and its constant, ``core_in_reset`` inverted,
       the acknowledge's first stage stuck at 0, ``!hresetn`` stuck at 1 in ``ahb_hreadyout``),
       and ``latency`` caught each.

900 MHz grade
-------------

The 900 MHz grade (Specification, section "900 MHz grade") has the function of the RTL, so it is
verified with the same bench. ``make grade900.grade.src`` copies the committed files of HEAD and
applies only the grade's design patch, which sets the ``core_clk`` period to 1.111 ns and names the
grade's constraints in the design files. No RTL or bench file changes, and every run is given
``+period_ns=1.111``.

The figures below are those of the sign-off runs of release 1.7 on dir_bank_900-r3 and
boyle_dir_900-r8, whose copy of the grade holds the RTL and bench of commit 5b1bdc1. Sign-off's
lock check of that copy found none of the locked files missing or changed.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - check
     - partition, sign-off on run dir_bank_900-r3
     - top, sign-off on run boyle_dir_900-r8
   * - design
     - pass, 14 of 14 items, 10 runs, no reach inside the design
     - pass, 14 of 14 items, 12 runs, no reach inside the design
   * - bench
     - pass, all 10 runs, 7.3 s of simulation. ``requests_per_kcycle`` 2000,
       ``random_bank_requests_per_kcycle`` 1836, ``hit_latency_cycles`` 7,
       ``miss_requests_per_kcycle`` 1003, ``owned_writes_per_kcycle`` 408
     - pass, all 12 runs (16 of 16 items), 11.8 s of simulation, and the same five figures as the
       partition
   * - gate-level runs
     - pass, 20 items, every run on the synthesized and final netlists from four start states
     - pass, 24 items, every run on the synthesized and final netlists from four start states
   * - coverage
     - pass, lines 97.8 % (727 of 743), branches 97.5 % (314 of 322)
     - pass, lines 98.7 % (1,197 of 1,213), branches 98.2 % (494 of 503)
   * - mutants
     - pass, all 27 of 30 (90%), control 18 of 20 (90%) with two more proved equivalent, 963 s
     - pass, 29 of 30 (97%), control 19 of 20 (95%), none proved equivalent, 2,112 s

The two control mutants that sign-off proved equivalent are the walk request stuck at 1 as the
condition of the walk's request offset (``bank_walk.sv`` line 121) and the parity report stuck at 1
as the condition of the report's set (``bank_result.sv`` line 191). The partition's survivors, in
``mutants/mutants.csv`` of its sign-off folder, are the five of the 800 MHz partition, and section
"Mutants" gives the full argument for each.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - number
     - surviving mutant
     - why no port shows it
   * - 7
     - bit 10 of ``a - b`` stuck at 1 in the serial compare (``boyle_pkg.sv`` line 216, the walk's
       ``mts``)
     - Two equal times compare as later, and the maximum then takes the other of two equal values.
   * - 15
     - the replay's own-entry compare stuck at 0 in the recall-buffer search
       (``bank_recall_buffer.sv`` line 117)
     - A replay's outcome reads no result of the search that its own entry can change, and the
       buffer's updates of that entry are overwritten in the same cycle. The project's proof
       showed it equivalent up to commit db46a66 and is undecided on the current RTL.
   * - 20
     - bit 4 of ``older[i]`` stuck at 1 in the replay pick (``bank_recall_buffer.sv`` line 290)
     - An older lower entry still blocks the added pick, so the same entry replays.
   * - 94
     - ``difference != 0`` stuck at 1 (``boyle_pkg.sv`` line 216, the walk's fold base)
     - As for number 7.
   * - 104
     - the accept clearing the recall due flag stuck at 0 (``bank_recall_buffer.sv`` line 188)
     - The RECALL is still sent after the writeback was accepted, which Interface leaves free.

The top's survivors, in ``mutants/mutants.csv`` of the sign-off on run boyle_dir_900-r8, are the two
of the 800 MHz top, and section "Mutants" gives the full argument for each.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - number
     - surviving mutant
     - why no port shows it
   * - 24
     - bit 6 of the cleared-bank mask stuck at 1 (``request_gate.sv`` line 38)
     - The eight banks clear their sets after the same core reset and report in bank order, so
       bank 7 always ends the count and STATUS.clear_done rises at the same edge.
   * - 90
     - the parity report condition inverted in bank 4 (``bank_result.sv`` line 191), control draw
     - A report needs a tag entry with odd parity, which the ports cannot write.

Four-state and scan runs
~~~~~~~~~~~~~~~~~~~~~~~~

The grade's project checks at commit 2f1240c (``make grade900.grade.checks``) give these results. The
four-state run (Project checks, section "Four-state run") on the RTL of the grade's copy finds every
control known after reset, in 2,512 ``core_clk`` cycles and 631 ``hclk`` cycles, with 144 of 146
offered requests taken. The shift runs pass on the placed netlists of runs dir_bank_900-r3 and
boyle_dir_900-r8, through the six partition chains of 781 or 782 flops and through all 56 chains of
the block (Integration, section "900 MHz grade", subsection "Scan").

Equivalence
~~~~~~~~~~~

``make GRADE=900 dir_bank.equiv top.equiv`` runs the partition's equivalence check and the two
steps of the top's (Project checks, section "Top equivalence") on the grade's builds. Each step passes
only when the equivalence tool exits with 0. The results below are those of the same checks, on the
grade's copy of commit 2f1240c. Their logs hold no run time, so the times given are those of the
same steps at release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 22 44 22 12

   * - target
     - compares
     - result
     - time at release 1.6
   * - ``dir_bank.equiv``
     - the copy's RTL of ``dir_bank`` against the placed netlist of dir_bank_900-r3, registers free,
       ``scan_en`` at 0 and ``scan_out`` left out, the four SRAMs as boxes
     - equivalent, no difference found
     - 12.2 s
   * - ``top.equiv``, step 1
     - the copy's RTL of ``boyle_dir`` against the synthesized netlist of boyle_dir_900-r8,
       registers free, the eight partitions as boxes
     - equivalent, no difference found
     - 4.7 s
   * - ``top.equiv``, step 2
     - the synthesized netlist against the final one of boyle_dir_900-r8, register by register,
       ``scan_en`` at 0 and ``scan_out`` left out, clock gates read as the enables of their flops
     - equivalent, no difference found
     - 2.7 s

The logs are ``build/dir_bank_900/equiv/equiv.log`` and ``build/boyle_dir_900/equiv/rtl/equiv.log``
and ``final/equiv.log``. As for ECO 1, the top's steps leave glitches on clocks and resets and the
crossings between the clocks unchecked. Sign-off's own proofs pass as well. On run dir_bank_900-r3
they prove the partition's 90 outputs, 4,688 registers and 556 SRAM inputs equal to the RTL and to
the synthesized netlist at ``scan_en`` 0, and on run boyle_dir_900-r8 the top's 320 outputs, 4,706
registers and 824 partition inputs in the same way.

Not run
~~~~~~~

The wrap case of ``recall_count`` and the mutant proofs are not run on the grade's copy. They read
the checkout's RTL and bench, which the grade's copy holds unchanged, and run with the 800 MHz checks.
