Specification
=============

Boyle-DIR keeps, for every line of one L2 slice, the tag, the state, the exclusive
owner and two logical times, the write time ``wts`` and the lease end ``rts``. It
follows the timestamp protocol described in "Towards Thousand-Core RISC-V Shared
Memory Systems" (slides "Tardis" and "Metadata per cache line"). A read extends
the lease past the requesting core's time, a write takes a time just past the
current lease, and cores invalidate their own copies once their time passes the
lease, so only the owner is tracked and nothing is broadcast (slides "Example"
and "A case for scalability").

The block is built in ASAP7 at 800 MHz as one top level, ``boyle_dir``, that
holds eight instances ``u_bank0`` to ``u_bank7`` of one hardened partition,
``dir_bank``. Each partition holds four ``fakeram_256x128`` macros, 32 in all.
What is seen at the ports and registers is given in Interface. This document
gives the design behind it.

Protocol
--------

The directory applies these rules. The time formulas and all outcomes seen at the
ports are in Interface, section "Request outcomes" and "Times".

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - event
     - action
   * - read of a shared line
     - ``rts = max(rts, wts + lease, pts + lease)``, grant ``[wts, rts]``, data
       unless the requester holds version ``wts``
   * - write to a shared line
     - owner = requester, state exclusive, grant with the current ``rts``
   * - request for an exclusive line
     - park it in the recall buffer, one RECALL to the owner (none when the
       requester is the owner)
   * - owner's writeback
     - take the owner's ``wts`` and ``rts``, state shared, replay the parked
       requests for the line in the order in which they parked
   * - miss
     - choose a victim, fill with ``wts = rts = max(mts, MTIME)``, apply the request
   * - eviction of a shared line
     - bank ``mts = max(mts, rts)``, no message
   * - eviction of an owned line
     - park the miss under the victim's line, FLUSH to its owner, on the writeback
       ``mts = max(mts, rts)``, leave the way flushed with its tag and replay
       the miss
   * - buffer full, times that cannot be held, no victim
     - RETRY, and the request never holds the bank queue

A read of a core's own held version is a renewal. The requester's version is
``pts - vdiff`` on the full 32 bits, and a version before the bank base never
matches. The core keeps the rules listed in Interface, section "Rules for the
cores, crossbar and data array". The message and pipeline models that check these
rules, and what they leave out, are described in Protocol models.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - level
     - unit
     - function
   * - top
     - request ingress (2)
     - two-entry skid register at each request port, with ``xrq*_ready`` from a
       register
   * - top
     - dispatch
     - opcode check, bank hash, credit check, the order rule for two requests to
       one bank, and the per-bank hash register that drives each request link
   * - top
     - slice time
     - ``LTIME`` and ``MTIME``, and the update beats that carry them and the lease
       to the banks
   * - top
     - return
     - per-bank three-entry return buffer, the beat decision, and a two-entry
       output queue for each response channel and for the commands
   * - top
     - recall
     - one recall holding register per bank, round robin onto ``orc_*``, with one
       recall credit per bank
   * - top
     - register port
     - AHB-Lite slave on ``hclk`` and a request/acknowledge crossing to the
       core-side registers
   * - bank
     - ingress
     - link register, four-entry request queue, two-entry writeback queue, update
       beats
   * - bank
     - lookup
     - SRAM read, way compare, time update and SRAM write in one cycle
   * - bank
     - victim choice
     - the line's own flushed way, then invalid, then shared and expired, then
       lowest ``rts``, then owned
   * - bank
     - recall buffer
     - ``RECALL_DEPTH`` entries of parked requests, matched by line
   * - bank
     - rebase walk
     - moves the bank base, and clears the arrays after reset
   * - bank
     - result
     - four-beat ring, output register, result credits and the order of beats on
       the result link

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 8 52 20

   * - edge
     - register loaded
     - place
   * - 1
     - ingress register (request accepted)
     - west spine
   * - 2
     - hash register of the target bank
     - west spine
   * - 3
     - bank request queue
     - partition
   * - 4
     - SRAM read of the set, all four arrays
     - partition
   * - 5
     - SRAM write of the updated set, bank result register
     - partition
   * - 6
     - return buffer
     - west spine
   * - 7
     - response output register and command register
     - west spine

A hit is answered 7 edges after acceptance, against the limit of 8, when its
response finds the output queue empty or draining. Backpressure on ``xrs*_ready``,
or on ``dac_ready`` ahead of a response with data, adds the cycles it holds. A
miss sends a fill beat ahead of its response, so its response reaches the output
register at edge 8. A bank holds its SRAMs for two cycles a lookup, read and then
write, so the next lookup of the same set reads the written data and no bypass is
needed.
The recall buffer is searched in the read cycle, so an entry written at edge 5 is
seen by the next lookup.

Partition link
--------------

Each bank has one request link from the top and one result link back. The field
layouts are those of the package (``link_req_t``, ``link_response_t``,
``link_command_t``, ``link_recall_t``, ``link_mts_t``).

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - width
     - dir
     - meaning
   * - ``core_clk``
     - 1
     - in
     - core clock
   * - ``rst_n``
     - 1
     - in
     - synchronized core reset from the top
   * - ``req_valid``
     - 1
     - in
     - one-cycle beat, no ready
   * - ``req_data``
     - 91
     - in
     - request or update beat
   * - ``req_credit``
     - 1
     - out
     - pulse for each freed request-queue entry
   * - ``wb_credit``
     - 1
     - out
     - pulse for each freed writeback-queue entry
   * - ``res_valid``
     - 1
     - out
     - one-cycle result beat, no ready
   * - ``res_data``
     - 87
     - out
     - result beat
   * - ``res_credit``
     - 1
     - in
     - pulse for each freed entry of the top's return buffer for this bank
   * - ``recall_credit``
     - 1
     - in
     - pulse when the top's recall holding register for this bank empties
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 6, 6
     - in, in, out
     - six scan chains (``BANK_SCAN_CHAINS``)

Every input is taken into a flop at the partition edge (``req_valid``,
``req_data``, ``res_credit``, ``recall_credit`` and ``rst_n``), and every output
is driven straight from a flop.

The top keeps four request credits and two writeback credits for each bank. A
request beat (kind REQUEST) needs a request credit, or a writeback credit for op
WRITEBACK. Update beats need no credit and the bank takes them at once. Kind
LTIME and MTIME carry their time in ``pts``. Kind 3, LEASE, carries the lease in
``pts[15:0]``. It is sent to every bank when LEASE is written.

The bank sends at most one result beat a cycle, and only with a result credit in
hand. It starts with ``RESULT_CREDITS`` (3) credits after reset, the size of the
top's return buffer for the bank, and gains one for each ``res_credit`` pulse. A
FILL or WB_ACCEPT beat is always followed by the response beat of the same
request, with no other beat between them. A response beat with
``read_command`` 1 asks the top for a short READ of its set and way. The ``lease``
field is ``rts - wts``, which fits because both are bank offsets. A recall beat is
sent only with a recall credit in hand, and the bank starts with one. An LRES_MTS
beat reports the bank ``mts``. It is sent when ``mts`` rises and the link is free
(later rises merge into it), at the start and end of every walk, and at the end of
the clear. Bit 51 of an LRES_MTS beat is 1 while the bank's walk is running. A
parity beat uses the command layout with the set, way and stored tag of the
lowest bad entry.

Result beats leave the bank in this priority: a response (with its FILL or
WB_ACCEPT beat), then a recall, then a parity report, then an ``mts`` report.

Bank
----

Ingress
~~~~~~~

The request link is registered at the partition edge (edge 3). A request or
writeback in the link register goes to the lookup in the next cycle when its
queue is empty and it wins the lookup slot. Otherwise it enters its queue, four
entries for requests and two for writebacks, so a hit keeps the latency of the
pipeline table. Update beats are applied from the link register. Each lookup slot
is given, in this order, to the writeback head, a parked request ready to replay,
a walk step, and the request head. A walk step that has waited 64 cycles takes
the next slot ahead of requests. The credit of a request or writeback is returned
when it enters the lookup, whatever the outcome. A request that must park and
finds the recall buffer full gets RETRY, so no request holds the queue.

Lookup
~~~~~~

The lookup reads the set from all four SRAMs at edge 4 and writes it back at edge
5. Between them lie the tag compare over eight ways, the state and owner decode,
the recall-buffer match, the time update and victim choice. The path starts at
the SRAM's registered read data and ends at the SRAM's write data, and it is
planned inside the 17 um datapath column (`Floorplan`_). Everything that does not
depend on the SRAM data is computed in the read cycle and registered at edge 4:
the clamped ``pts`` and ``LTIME`` offsets from the set's base, ``pts`` plus the
lease, the requester's version offset and the writeback's offsets. The time
update of every way is computed before the hit is known, and the hit select
comes last.

Tag SRAM 0 holds ways 0 to 3 and tag SRAM 1 ways 4 to 7, way ``w`` in bits
``[32(w mod 4) + 31 : 32(w mod 4)]``. Each entry is tag [31:10], state [9:8],
owner [7:1] and parity [0], with even parity over all 32 bits. The states are
invalid 0, shared 1, exclusive 2 and flushed 3. A flush writeback leaves its way
flushed with the line's tag, and only a FILL changes a way's tag, so a flushed
way names the line whose written-back data the data array still keeps there. The
clear after reset writes state invalid. Time SRAMs 0 and 1 hold the same ways,
each entry ``wts`` offset [31:16] and ``rts`` offset [15:0].
A lookup writes every word that it reads. Entries it does not change are written
as read, with their stored parity bit.

Times are held as 16-bit offsets from the 32-bit bank base. A time before the base
is taken as the base. A time more than 0xFFFF after the base cannot be held, and
the request gets RETRY and starts a walk (`Rebase walk`_). The lookup takes
``pts - base`` on 32 bits and reads its sign as serial-number order, so a ``pts``
up to 2^31 before the base counts as before it. Version match compares
``pts - vdiff - base`` with the stored ``wts`` offset, after checking that the
difference is neither negative nor above 0xFFFF.

The bank keeps its own 32-bit ``mts``, raised one edge after the lookup that
raises it and used by later lookups. Each line lives in one bank, so this is
exact. Fills use the larger of it and the bank's copy of ``MTIME``.

Victim choice
~~~~~~~~~~~~~

A miss takes the first class that has a way: an invalid way, a shared way whose
``rts`` is before the bank's ``LTIME``, the shared way with the lowest ``rts``, an
owned way. Ties go to the lowest way number. Valid ways marked pending by the
recall buffer are excluded. An owned victim gets a FLUSH and the miss parks under
the victim's line. When no way qualifies, the miss gets RETRY.

Among invalid ways, a flushed way whose tag is the miss's own comes first. Memory
holds that line's latest data only after a FILL has reused the way, so a fill
into any other way would load stale data. The compare shares the hit compare's
tag match and, like it, ignores parity. The pending marks are not read for
invalid ways, so no mark can push a miss off its own flushed way.

Recall buffer
~~~~~~~~~~~~~

The buffer holds ``RECALL_DEPTH`` parked requests. The parameter of ``dir_bank``
defaults to the package's ``RECALL_DEPTH`` (20), and values from 8 to 24 are
accepted. Each entry keeps the request, the line it waits on (its own, or the
victim's for a flush), the way that line holds, and flags for recall due, flush
and replay ready. Every lookup compares its line in its read cycle with the line
that every entry waits on and, for an entry parked under a flush, with the entry's
own line too. A request that matches an entry, or whose line is exclusive, parks.
Every entry marks as pending the way its line holds, ready or not, until it
leaves the buffer. An entry parked for an absent line marks none. Each lookup
that changes the entries of a line (writeback accept, release or re-park) also
writes them the way the line holds after that lookup: the hit way, the way a
FILL took, or none after a flush writeback or a re-park under a new victim. The
marks therefore follow the line, and a line with parked requests is neither a
victim nor sent a second recall until they have replayed. The first
entry for an exclusive line sends the RECALL, or the FLUSH for a victim, as soon
as the bank holds a recall credit and no lookup is in its write cycle. A writeback
for the line marks its entries ready, and they replay in the order in which they
parked. An entry leaves the buffer only when its replay completes without parking
again. A replay that parks again keeps its entry and its place in that order, and
holds the other entries for its line until its next replay completes, which marks
them ready again. The ID register reports the depth.

The buffer takes the update of a lookup into registers at edge 5 and applies it
at the next edge, because the update comes late from the SRAM data and the
buffer is placed in the east strip. Every lookup that changes the buffer (park,
release, writeback accept or re-park) therefore holds the next lookup for one
cycle, so parked requests replay one every three cycles. The next replay is chosen from the flags as they stand after the edge,
and registered, so an entry parked at that edge can replay one cycle later than
an older one.

Rebase walk
~~~~~~~~~~~

A walk moves the base forward to a new base ``B``. It steps through the 256 sets,
reads each set, subtracts ``B - base`` from every ``wts`` and ``rts`` offset with
saturation at zero, and writes it back. The distance is clamped to 0x10000 and
negated once when the walk starts, so each offset takes a single 17-bit add whose
top bit selects zero. Sets below the walk pointer use ``B`` and the others the old
base. When the last set is done ``B`` becomes the base.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - trigger
     - new base ``B``
   * - a time cannot be held (fill time, resulting ``rts``, writeback times)
     - the latest time that the request would store - 0x8000
   * - a stored ``rts`` offset passes 0xC000
     - that time - 0x8000
   * - base or ``mts`` is 2^30 or more behind the bank's ``LTIME``
     - ``LTIME`` - 0x8000

The new base never comes from the request's ``pts`` or from ``LTIME`` when a
time has failed. After a core reset the time that fails is the fill time, and a
base taken from ``pts`` could leave it out of reach for ever. Each walk raises the
bank ``mts`` to at least ``B`` when it starts. Only one walk runs at a time. A
trigger during a walk is kept, and another walk follows if its time would still
not fit under ``B``.

After reset the walk clears all 256 sets to invalid with zero times, base and
``mts`` are zero, and the bank sends one LRES_MTS beat when it ends. While the bank
has held no valid line since its clear, an MTIME update beat sets its base and
``mts`` to that ``MTIME``, so the first fills after reset fit.

Result
~~~~~~

Result beats wait in a ring of four beats behind the output register that drives
``res_valid`` and ``res_data``. The output register takes the oldest beat in the
ring whenever the bank holds a result credit. When the ring is empty and a credit
is in hand, the first beat of a cycle enters the output register directly at edge
5, so a hit leaves the bank at the same edge as its SRAM write. The second beat of
a lookup (the response behind a FILL or WB_ACCEPT) goes to the ring.

A lookup is issued only while at most one beat waits in the ring and no parity
report is pending. A recall, parity or ``mts`` beat can enter in the issue cycle,
and the lookup adds at most two at edge 5, so the ring never overflows and the
write cycle never waits. These beats of their own are sent only in cycles without
a lookup in its write cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - register
     - contents
   * - output register
     - ``res_valid`` and ``res_data`` of the beat being sent
   * - ring
     - four waiting beats with head, tail and count
   * - result credits
     - 0 to 3, reset to ``RESULT_CREDITS``
   * - recall credits
     - 0 to 1, reset to 1
   * - credit input registers
     - ``res_credit`` and ``recall_credit`` as received

Top
---

Each request port has a two-entry skid register, so ``xrq*_ready`` comes from a
register and the port takes one request a cycle. Once the ports have opened after
a core reset, a closed port takes requests as an open one does and marks each
READ and WRITE as refused. A refused request leaves its ingress register for the
return side, which answers it RETRY on its channel ahead of the banks' responses
but never twice in a row, and it reaches no bank. Owners' writebacks therefore
reach the banks while CONTROL.enable is 0, whatever the channels hold. Dispatch decodes the
opcode (reserved values go to the bank as op ILLEGAL, which answers NACK), hashes the
line to a bank and checks that bank's credit. When both ingress registers target
one bank that has a credit of the kind each needs, whatever the opcodes, one
priority bit for the whole top chooses: channel 0 at the first such
conflict after reset, then the loser of the previous one. A request whose bank
has no credit stays in its ingress register.

Each bank's hash register drives its request link. When it holds no request it
sends any pending update beat: LEASE after a register write, MTIME after a rise
or when enable is set, and LTIME after a rise.

``LTIME`` is the serial max of the ``pts`` of every accepted READ, WRITE and
WRITEBACK and of ``MTIME``. A READ or WRITE refused by the closed ports is not
accepted. ``MTIME`` is the serial max of every bank ``mts``
report, of software writes, and of ``LTIME - 2^30``, the last so that no bank's
``mts`` and no fill time fall 2^31 behind. A write while enable is 0 loads its
value, and a one-bit register ``write_loaded`` keeps the floor out of the choice
in the cycle of the write and the next one.

Each bank has a return buffer of ``RESULT_CREDITS`` (3) entries, one for each
credit the bank starts with: a head register and two backing entries. A result
beat is loaded from the link straight into the head when no beat waits in the
backing entries and the head is empty or leaves in the same cycle. Otherwise it
waits in the backing entries, which refill the head in the order of arrival.
Every beat is shifted into the backing entries, including one that goes to the
head. The beats that wait are then always the latest arrivals, and the backing
entries are clocked on ``res_valid`` alone, so the late pop reaches no data
register beside the bank's pins. The head has a clock gate of its own. The beat
decision reads only the eight heads. Each beat that leaves a head frees one
entry and sends one ``res_credit`` pulse two cycles later, registered once beside
the decision and once beside the bank. The request and writeback credit pulses of the bank are registered before
they reach the credit counts. Every bank input is thus driven from a register, and
every bank output passes at most two levels of logic before one, so the channel
wire has the rest of the cycle. The beat decision runs once a cycle. For each
response channel it picks, round robin over the banks, a buffer whose head is a
response for that channel. A response with a short read takes its slot of the
command beat, so a response and its short read leave in one decision. A FILL or
WB_ACCEPT takes a beat of its own, and until its response has left no other
response of the same kind with data may leave on that channel. On each channel
the order of data-bearing grants therefore equals the order of FILLs and short
READs of its slot, and the order of WB_ACKs with data equals the order of its
WB_ACCEPTs.

Each response channel, the command port and the recall port have an output queue
of two entries, the output register and a skid register behind it. The decision
pushes into a queue only while its skid register is empty, a registered condition,
so the port's ready input never reaches the decision. The ready reaches only the
clock gate of the output register and the occupancy flags of its own queue.

A command is offered no later than the response that it belongs to. A response with
data is pushed in the same decision as its short read, or after its FILL or
WB_ACCEPT. If that command then stands in the skid register of the command queue,
behind a command that ``dac_ready`` holds back, the response is marked pending and
is not offered until the command reaches the output register. The mark is set only
when the response is pushed, so a response once offered stays offered. This is the
one path from ``dac_ready`` to the response ports, through two gates.

A recall beat goes into the bank's recall holding register, which rebuilds the
bank field of the line (inverse of the hash) and the slice field (``slice_id``).
The holding registers feed ``orc_*`` round robin, and each returns its bank's
credit when it empties.

The top counts the eight first LRES_MTS beats after a core reset for
STATUS.clear_done. STATUS.walk is the OR of the banks' walk bits. When
CONTROL.enable is set and the clear is done, the top sends the MTIME beat to all
eight banks and then opens the request ports (STATUS[2]).

The register port holds ID and FABRIC_STATUS on ``hclk``. Core-side registers are
reached by a four-phase request/acknowledge handshake through two-flop
synchronizers in each direction, with address, write data and read data held
stable across it. While the hclk side sees the core domain in reset it answers
core-side accesses with ERROR and ends an access in flight with ERROR. It sees
the core reset through a two-flop synchronizer on ``hclk``
(``u_register_port.u_core_reset``), so no asynchronous path enters its state
machine. It takes the read data at the edge at which it sees the synchronized
acknowledge and answers three edges later, counted by the two-bit register
``settle``, with ERROR if its view of the reset rises meanwhile. A fabric reset
drops only the request level and keeps the index, write flag and write data.

A core reset sets ``reset_pending`` in ``register_file``, which then refuses every
request. The port takes it through a two-flop synchronizer and copies it into
``core_reset_seen`` at the edge at which it drops its request and ends any access
with ERROR. The core side clears ``reset_pending`` when the synchronized
``core_reset_seen`` arrives, and arms again only after it has seen the request
low. The port serves no core-side access while its view of the core reset, the
synchronized ``reset_pending`` or ``core_reset_seen`` is set, and FABRIC_STATUS[0]
is the OR of the three. A request that the port raised before it saw the reset
has therefore fallen, and reached the core side low, before the core side serves
again. A second core reset that arrives while ``core_reset_seen`` is still set
finds the request held low, and with the minimum reset of two ``core_clk`` cycles
the port sees the new reset through its own synchronizer before it can raise a
request again.

Resets
------

``core_rst_n`` and ``hresetn`` each pass through a reset synchronizer in their own
domain. These are the only asynchronous-reset flops, and ``test_mode`` holds their
outputs released. All other logic has a synchronous active-low reset. The core
synchronizer's output resets the top's core side and, as ``rst_n``, every bank.
A second synchronizer on ``hclk`` gives the register port its view of
``core_rst_n``. The ready and valid outputs of the core-side ports are gated with
the synchronizer's output, which falls with ``core_rst_n`` without a clock edge.

What each reset alone does at the ports, and what the neighbours must reset with
the core domain, is in Interface, section "Resets".

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The partition is 77.976 x 172 um. The two tag SRAMs stand one above the other on
the west edge with their pins facing east, and the two time SRAMs stand beside
them with their pins facing west. The lookup datapath fills the 17 um column
between the two pin edges, so the one-cycle SRAM-to-SRAM path stays inside it. A
24.1 um strip on the east edge holds the queues, the recall buffer, the walk and
the result register. Every partition port is on the east edge, in one band at its
foot.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - item
     - size
     - area, um2
   * - box
     - 77.976 x 172 um
     - 13,412
   * - SRAMs, four of 16.72 x 84.0 um
     - 2 columns of 2
     - 5,618
   * - rows, less the halos and the gaps between stacked SRAMs
     - 
     - 7,027
   * - cells after routing (run dir_bank-r7)
     - 24,368 cells
     - 3,826

The outline is sized so that the cells fill 54% of the rows after routing, and it
is held to at most 14,000 um2 (13,411 um2 on run dir_bank-r7). Run dir_bank-r7 reaches 54.5%. The macros stack to
168 um of the 172 um height. Across the width, the 0.216 um inset on each side,
16.72 um of tag SRAM, the 17 um column between 1 um halos, 16.72 um of time SRAM,
its 1 um halo and the 24.1 um strip make 77.976 um. How the width was chosen is
given in Partition floorplan, section "Rows and utilization".

The SRAM area is taken from the macro's abstract. Its timing view is typical only,
so its timing figures here are estimates.

Top outline
~~~~~~~~~~~

The top's box is 359.856 x 551.62 um (198,504 um2, within the goal of 200,000 um2),
an L whose north-east notch of 163.944 x 355.87 um (29.4% of the box), from
(195.912, 195.75) um to the corner, is left to the data array. A 24 um spine on the
west edge holds the ports and the top logic. The horizontal channels below and
between the partition rows are 12 um tall, and the three vertical channels between
the partition columns are 8 um wide.

Every top channel is limited to 12 um, the spine included, and the spine misses
that limit by 12 um. The spine was planned at 12 um, but no placement with a 12 um
spine routed on M1 to M7 (runs boyle_dir-r9 and boyle_dir-r12). The top owns only
M7 over the partitions, so every vertical run to the north banks has to pass
through the spine or the 12 um channels, and the top logic fills a 12 um spine to
about 54% at placement, so that every cut of it carries 600 to 780 nets against 771
vertical tracks. The cut-line budget is worked out in Top floorplan, section
"Channels". The spine therefore stays at 24 um, the vertical channels were
narrowed to 8 um to keep the box within its area goal, and the spine's miss is open.
Every top cell is placed in the spine, except the repeaters that the wire plan
puts on the bank links and the buffers that repair adds to other long wires. Every
link longer than 35 um has a BUFx4f repeater at its driver and more at equal steps
of at most 150 um (banks 1, 3 and 7, whose links keep to M4 to M7) or 125 um (the
other banks), and reaches every load with a slew of at most 150 ps at SS (Top
floorplan, section "Wire plan").

.. list-table::
   :header-rows: 1
   :widths: 12 26 20 42

   * - bank
     - place (x, y of lower left, um)
     - orientation
     - ports face
   * - 0
     - 23.976, 11.864
     - R180
     - the spine, at the top of its west edge
   * - 4
     - 23.976, 195.744
     - MY
     - the spine
   * - 6
     - 23.976, 379.584
     - MY
     - the spine
   * - 1
     - 109.944, 11.864
     - R180
     - the middle channel
   * - 5
     - 109.944, 195.704
     - R180
     - the north channel
   * - 7
     - 109.944, 379.584
     - MY
     - the north channel
   * - 2
     - 195.912, 11.856
     - MY
     - the south channel
   * - 3
     - 281.88, 11.856
     - MY
     - the south channel

Banks 0 to 3 form the south row with bank 3 at its east end. Banks 4 to 7 stand in
two columns of two above banks 0 and 1. Each bank is lowered from its slot (row
origins 11.88, 195.75 and 379.62 um) until its pins meet the top's M4 tracks.
Every partition's ports lie in a band at one end of its west edge after the
orientation, at the end that faces the channel its links take. The horizontal
channels at y = 0, 184 and 368 um join the vertical channels to the spine. The
crossbar ports stand on the west edge on either side of the middle channel, and the
recall and register ports on the south edge where the spine meets it.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - interface
     - edge
     - pins
   * - ``core_clk``, ``hclk``, ``core_rst_n``, ``xrq*``, ``xrs*``
     - west
     - 395
   * - ``dac_*``
     - notch west and south
     - 42
   * - ``orc_*``, AHB-Lite, ``hresetn``, ``slice_id``
     - south, at the foot of the spine
     - 141
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - 114

Channels
~~~~~~~~

A 12 um channel holds about 739 horizontal tracks, 307 on M2 at 36 nm, 247 on M4
at 48 nm and 185 on M6 at 64 nm. After power straps and via blockage 450 are
counted as usable. Each bank link takes 184 wires (request 91 and valid,
result 87 and valid, four credits) and 14 more for its six scan chains, the reset
and the scan enable, 198 in all. Banks 0, 4 and 6 connect to the spine directly.

.. list-table::
   :header-rows: 1
   :widths: 28 44 14 14

   * - channel
     - carries across the west column
     - wires
     - use
   * - y = 0
     - banks 2 and 3
     - 396
     - 88%
   * - y = 184
     - bank 1, data-array command (42)
     - 240
     - 53%
   * - y = 368
     - banks 5 and 7
     - 396
     - 88%
   * - all three
     - 
     - 1,032
     - 76% of 1,350

Banks 1, 2, 3, 5 and 7 reach their channel through the vertical channel on
their west side, on M3, M5 and M7, for about 30 um each, and no stretch of a
vertical channel carries more than one bank. An 8 um vertical channel holds 222
M3, 167 M5 and 125 M7 tracks. M7 is the only top layer over the partitions and
also carries the clock there, so no signal route relies on it over a partition.
Every vertical wire of the top therefore runs in the 24 um spine, which holds
1,541 vertical tracks on M3, M5 and M7. The
measured crossings of each channel are given in Top floorplan, section
"Channels".

Power grid
----------

The partition routes on M1 to M6. M1 and M2 rails run along the rows, M5 straps
run north-south, and M6 straps run east-west across the whole partition,
including over the macros, whose supply pins are on M4. The M6 straps are the
partition's supply pins. The top routes signals on M1 to M7, with M7 the only
layer over the partitions, and carries power on M7, M8 and M9. M7 straps drop onto
the partitions' M6. M8 and M9 carry every partition's current from the bumps, so
both have straps 2.0 um wide on an 8 um pitch, the widest that the layers allow.
The M9 straps are the block's supply pins, VSS centred at x = 2.54 um and every
8 um after it and VDD 4 um east of each, and they reach bumps on a 40 um
checkerboard, which gives 90 bump sites over the L.

Static IR drop is judged at SS (0.63 V, 100 C) at both levels and shared as 1% of
0.63 V in the partition (6.3 mV) and 2% at the top (12.6 mV), 3% in all, because
the two drops add. The grid is checked with 4 mW for each SRAM (16 mW a partition,
128 mW for the block, about 200 mA) and the logic's power from the workload's
activity.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - mode
     - ``core_clk``
     - ``hclk``
     - settings
   * - func
     - 1.25 ns
     - 5.0 ns
     - asynchronous to each other, ``scan_en`` = 0, ``test_mode`` = 0
   * - shift
     - 10 ns
     - 10 ns
     - ``scan_en`` = 1, ``test_mode`` = 1, no chain mixes clocks

Uncertainty is 40 ps for setup and 10 ps for hold. The only paths between the
clocks are the register crossing and the reset-state synchronizer, both through
two-flop synchronizers.

Clock tree
~~~~~~~~~~

The core tree starts at the west-edge port, at the height (y = 103.68 um) that
makes the longest trunk route shortest. One trunk for each partition runs along
the middle of the spine, east along the partition's horizontal channel and along
the vertical channel beside it to the partition's clock port, with an SLVT
BUFx16f stage every 80 um. Clock wires run on M5 to M7. The spine registers are
tapped where the partition trunks leave the spine, so most of their path is
shared with the banks and their delay scales with the banks' between corners.
Each clock gate stands at the mean position of its registers, which are cut into
stretches of 60 um along the spine, each with a copy of the gate. Every group of
sinks (a bank, a spine tap, a gate) is then padded at SS to the latest group.
Inside the partition the tree enters at the east-edge clock port. The tree of each
level is described in Top floorplan and Partition floorplan, sections "Clock" and
"Clock tree".

Insertion was planned as 260 ps in the top tree and 220 ps in the partition,
480 ps at SS, 504 ps with 5% late derate and about 530 ps at the worst sink,
under the 595 ps limit. On the layouts of release 1.6 (flat timing over both levels, run
boyle_dir-eco2 with dir_bank-r7) the partition clock ports are reached at 197.6 to
210.3 ps at SS, the partition's own tree takes 201.7 ps in its SS view, and the
latest sink stands at 450.2 ps derated. At FF the latest sink is at 307.2 ps.

The response outputs fix the clock of the output registers. A response leaves
with a 625 ps output delay, so 1,250 - 625 - 40 = 585 ps remain from the clock
port to the pin at SS, of which a clock-to-output delay of about 55 ps and 40 ps
of pin drive use 95 ps. A register may therefore be clocked at most 490 ps after
the port. At the planned 504 ps a normal sink would miss that, so the response,
``xrq*_ready``, command and recall output registers are tapped 25 ps ahead of the
other groups. The advance is bounded by the port-register window of 5% of the
period (62.5 ps) about their mean.

Skew is the spread of propagated arrival over every flop and SRAM clock pin of
both levels at each corner. OCV enters the setup and hold checks, not this spread.
The 100 ps was planned as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - part
     - planned
     - boyle_dir-eco2, SS
   * - between partition clock ports
     - 15 ps
     - 12.7 ps
   * - inside a partition, flop to flop
     - 25 ps
     - 25.5 ps
   * - spine registers against partition flops
     - 10 ps
     - 
   * - SRAM clock pins, tapped early
     - 35 ps
     - 
   * - early output registers, below the earliest SRAM pin
     - 15 ps
     - 
   * - total
     - 100 ps
     - 67.3 ps

These figures are those of the clock arrival table of run boyle_dir-eco2 with
dir_bank-r7. The flops of both levels lie in a 49.4 ps window (379.3 to 428.7 ps
at SS), against the 50 ps planned. The SRAM clock pins are tapped about 35 ps
earlier than the flops beside them, which covers the SRAMs' 50 ps hold at FF and
gives the reads time. On dir_bank-r7 they lead their nearest flops by 27.5 to
32.6 ps. The spread over every sink runs from an SRAM pin of ``u_bank4`` at
361.5 ps to a top flop at 428.7 ps. At FF it is 50.3 ps. The paths into the
output registers, from the return buffers through the beat decision, lose the
offset of the early tap in setup and have the cycle to absorb it.

Both clock ports are on the west edge. ``hclk`` enters at its south end, and its
tree is local to the south-west corner and not balanced with the core tree.

Port budgets
~~~~~~~~~~~~

The top's paths to and from a partition are register to register: from the hash
register (edge 2) to the bank queue (edge 3), and from the bank result register
(edge 5) to the return buffer (edge 6). Every partition input is taken into a
flop at the edge and every output is driven from a flop, so the top takes most of
each cycle. The partition's input delays are 60% of the cycle, its output delays
65% and its scan ends 50%, counted from the mean clock arrival of its registers.
The derivation, the share that each level keeps and the check that the
constraints of both levels and the sign-off configuration agree are given in
Partition port budgets.

The lookup path inside the partition has 1,250 - 240 - 55 - 40 = 915 ps from the
SRAM's registered read data (218 ps plus 10% for a typical-only view) to the
SRAM's write data (55 ps setup with derate), with the 40 ps uncertainty.

Scan
----

Every flop is on a scan chain except the first stages of the synchronizers and
the reset synchronizers. Register groups that load only now and then (queue and
recall-buffer entries, hash registers, return buffers, holding registers) are
clocked through ICG cells whose test enable is tied to ``scan_en``. Chains are stitched by placement.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - level
     - chains
     - scan ports
     - flops (estimate)
   * - bank
     - 6
     - 6 in, 6 out
     - 4,688, 781 or 782 a chain
   * - top, ``core_clk``
     - 7 (chains 0 to 6)
     - 
     - 4,595, 656 or 657 a chain
   * - top, ``hclk``
     - 1 (chain 7)
     - 
     - 98
   * - top ports
     - 56
     - 8 own, 8 x 6 bank
     - 

The target is at most about 800 flops a chain. The bank meets it at the recall depth of 20 with six
chains, since each recall entry adds about 130 flops. The chain lengths are those that the floorplan
check traces on runs dir_bank-r8 and boyle_dir-r22.

ECO stages
----------

The stages of release 1.6's two ECOs stay in ``eco/``, outside make and CI, and run at commit 76ad1e2.
The RTL carries what they added: RECALL_COUNT (Interface, section "Registers"), the load of ``MTIME``
while CONTROL.enable is 0 (Interface, section "Times") and the register port's view of the core reset
(section "Top", and Interface, sections "Registers" and "Resets").

900 MHz grade
-------------

The 900 MHz grade is a second product of the block. It holds the function of the RTL, and runs
``core_clk`` at 1.111 ns in functional mode. Its copy of the checkout applies only the grade's design
patch, which sets the period and names the grade's constraints. Its two levels are built as
``dir_bank_900`` and ``boyle_dir_900`` from the same modules, ``dir_bank`` and ``boyle_dir``.

The function is the same cycle for cycle. A hit is still answered 7 edges after acceptance (7.8 ns at
the grade's clock) and a miss at edge 8. The top's outline, the partition's outline and SRAM places,
the ports, the pin sides, both clocks and both modes are those of the 800 MHz block. ``hclk`` stays at
5 ns, and shift mode runs both clocks at 10 ns with the 800 MHz shift constraints. The uncertainty
(40 ps setup, 10 ps hold) and the 5% on-chip variation do not change.

The crossbar, the data array, the recall network and the register fabric keep their port budgets in
absolute time (Interface, section "Ports"), so every port path of the top loses the whole 139 ps of
the shorter cycle. The two links between the levels keep the shares of 60% and 65%, which gives the
partition input budgets of 666.6 ps and output budgets of 722.15 ps. The SRAM clock pins keep their
early tap of 35 ps, which still covers the SRAMs' 50 ps hold at FF, and the reads into registers stay
the tighter side of the tap. The split, the top's share of each link and the tap are derived in
Partition port budgets, section "900 MHz grade".

The shipped databases timed at 1.111 ns missed setup by up to 119.0 ps (runs dir_bank_900-r1 and
boyle_dir_900-r1), on the walk's chain of maxima, the adders behind the time SRAM's read and the
lookup's SRAM-to-SRAM update. Synthesis had built these for the 1,250 ps clock. Synthesis at the
grade's clock builds them for the shorter cycle with 5% more cells in the partition, and no RTL change
was needed, so the grade has no RTL patch of its own. Both levels were synthesized and laid out again
with the grade's constraints and the 800 MHz layout settings. The partition's settings add nothing.
The top's routed repair round adds two port repairs, which buffer again any input port whose net
reaches logic and hold the output ports to a minimum output delay of -15 ps (Top floorplan, section
"900 MHz grade"). The top bounds the result link at 682.15 ps, which is the partition's output budget
less the uncertainty. The grade taps the top's output registers and their clock gates at the mean
arrival, and gives each response head's clock gate its own copy of the head-free gate (Top
floorplan, section "900 MHz grade"). The grade's top is one full build of the RTL and has no frozen
list.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 800 MHz (dir_bank-r8, boyle_dir-r22)
     - 900 MHz (dir_bank_900-r3, boyle_dir_900-r8)
   * - ``core_clk`` period
     - 1,250 ps
     - 1,111 ps
   * - partition sign-off, setup at SS and hold at FF
     - +33.4 ps, +12.4 ps
     - +22.1 ps, +12.3 ps
   * - top sign-off, setup at SS and hold at FF
     - +115.0 ps, +9.1 ps
     - +6.1 ps, +11.0 ps
   * - flat timing over both levels, setup at SS and hold at FF
     - +36.2 ps, +12.5 ps
     - +20.6 ps, +11.9 ps
   * - latest sink at SS derated, skew at SS
     - 435.0 ps, 68.8 ps
     - 408.2 ps, 61.2 ps
   * - partition cells and cell area, final
     - 24,895, 3,921 um2
     - 27,223, 4,107 um2
   * - top cells and cell area, final
     - 26,797, 3,871 um2
     - 26,700, 3,868 um2
   * - partition power (SS, workload)
     - 29.04 mW
     - 33.18 mW
   * - block power (SS, workload)
     - 243.8 mW
     - 277.7 mW
   * - hit latency
     - 7 edges
     - 7 edges

Sign-off figures come from the ``slack``, ``power`` and ``clocks`` checks of each run, and flat
timing from the project's flat timing check on the same layouts (commit 2f1240c). The grade's top
setup margin is bank 3's request link, and the 800 MHz top's is the path from a bank's return head
into the response register.
Integration, section "900 MHz grade", gives the clocks, the arrival table and the hand-off views of
the grade, and Verification, section "900 MHz grade", its bench, mutant and equivalence runs.
