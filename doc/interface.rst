Interface
=========

Boyle-DIR is the timestamp coherence directory of one L2 slice. It takes requests
from the slice crossbar on two channels, looks each line up in one of eight banks,
and answers on the response channel that the request came in on. It commands the
slice's data array, sends owner recalls to the network, and holds the slice's
logical time (``LTIME``), memory time (``MTIME``) and a register port. The block
keeps tags, states, owners and times only. Line data stays in the data array.

Times are 32-bit serial numbers, as described in `Times`_.

Ports
-----

Every port is on the ``core_clk`` domain except the register port, which is on
``hclk``. The two clocks are asynchronous to each other.

.. list-table::
   :header-rows: 1
   :widths: 18 7 6 9 9 51

   * - port
     - width
     - dir
     - clock
     - edge
     - meaning
   * - ``core_clk``
     - 1
     - in
     - 
     - west
     - core clock, 800 MHz, from the slice clock root
   * - ``core_rst_n``
     - 1
     - in
     - async
     - west
     - core-domain reset, active low
   * - ``xrq0_valid``, ``xrq1_valid``
     - 1
     - in
     - core
     - west
     - request offered on channel 0 or 1
   * - ``xrq0_ready``, ``xrq1_ready``
     - 1
     - out
     - core
     - west
     - request taken
   * - ``xrq0_data``, ``xrq1_data``
     - 96
     - in
     - core
     - west
     - request message (`Requests`_)
   * - ``xrs0_valid``, ``xrs1_valid``
     - 1
     - out
     - core
     - west
     - response offered on channel 0 or 1
   * - ``xrs0_ready``, ``xrs1_ready``
     - 1
     - in
     - core
     - west
     - response taken by the crossbar
   * - ``xrs0_data``, ``xrs1_data``
     - 96
     - out
     - core
     - west
     - response message (`Responses`_)
   * - ``dac_valid``
     - 1
     - out
     - core
     - notch
     - data-array command offered
   * - ``dac_ready``
     - 1
     - in
     - core
     - notch
     - command taken by the data array
   * - ``dac_data``
     - 40
     - out
     - core
     - notch
     - data-array command (`Data-array commands`_)
   * - ``orc_valid``
     - 1
     - out
     - core
     - south
     - owner recall offered
   * - ``orc_ready``
     - 1
     - in
     - core
     - south
     - recall taken by the network
   * - ``orc_data``
     - 48
     - out
     - core
     - south
     - recall message (`Owner recalls`_)
   * - ``hclk``
     - 1
     - in
     - 
     - west
     - fabric clock, 200 MHz, placed at the south end of the edge
   * - ``hresetn``
     - 1
     - in
     - async
     - south
     - fabric-domain reset, active low
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - 
     - in
     - hclk
     - south
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - 
     - out
     - hclk
     - south
     - AHB-Lite slave outputs
   * - ``slice_id``
     - 4
     - in
     - static
     - south
     - slice number, stable from before ``core_rst_n`` is released
   * - ``scan_en``
     - 1
     - in
     - static
     - south
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - 1
     - in
     - static
     - south
     - holds both reset synchronizers released during scan
   * - ``scan_in``, ``scan_out``
     - 56
     - in, out
     - shift
     - south
     - scan chains (`Scan`_)

The port budgets at SS are the specification's: requests and response ready
680 ps in, responses and request ready 625 ps out, data array 440 ps each way,
owner recall 560 ps, AHB-Lite 2.0 ns.

Handshakes
----------

The request, response, command and recall channels use one valid/ready rule. A
transfer happens at a rising ``core_clk`` edge at which valid and ready are both
high. Once the sender raises valid it keeps valid high and the data stable until
the transfer. The sender never waits for ready before raising valid. The receiver
may raise or drop ready at any time. The block's ready outputs come from
registers and do not depend on its valid inputs in the same cycle. The only
exception to the rule is a core reset, which withdraws every transfer the block
offers (`Resets`_).

Each request channel takes at most one request a cycle and each response channel
sends at most one response a cycle. The command channel sends one command beat a
cycle and the recall channel one recall.

Requests
--------

A request names a 128-byte line by its 37-bit line address.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - field
     - bits
     - meaning
   * - ``op``
     - [95:93]
     - READ 0 (load or renewal), WRITE 1 (store, or upgrade of a held version),
       WRITEBACK 2 (owner returns the line). Values 3 to 7 are reserved.
   * - ``core``
     - [92:86]
     - requesting core
   * - ``txn``
     - [85:80]
     - transaction number, returned unchanged
   * - ``line.tag``
     - [79:58]
     - tag
   * - ``line.set``
     - [57:50]
     - set within the bank
   * - ``line.bank``
     - [49:47]
     - bank field of the address
   * - ``line.slice``
     - [46:43]
     - slice field of the address, not checked (the crossbar has routed the request)
   * - ``pts``
     - [42:11]
     - the core's logical time. For WRITEBACK, the owner's ``rts``.
   * - ``vdiff``
     - [10:0]
     - ``pts - wts`` of the version the core holds, 0x7FF when it holds none.
       For WRITEBACK, the owner's ``rts - wts``, saturated at 0x7FE.

The bank is chosen by a hash that can be inverted from tag, set and bank:

``bank = line.bank ^ set[2:0] ^ set[5:3] ^ {set[7:6], tag[0]} ^ tag[3:1]``

The same expression with ``bank`` and ``line.bank`` exchanged gives the bank field
back from the bank index. Every bank index in a data-array command is this hashed index. A line lives in
exactly one bank, and each bank holds 256 sets of 8 ways.

Responses
---------

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - field
     - bits
     - meaning
   * - ``op``
     - [95:93]
     - GRANT_S 0 (read grant), GRANT_E 1 (write grant), WB_ACK 2, RETRY 3
       (request not done, the core resends it), NACK 4 (reserved opcode)
   * - ``core``
     - [92:86]
     - copied from the request
   * - ``txn``
     - [85:80]
     - copied from the request
   * - ``wts``
     - [79:48]
     - write time of the granted version
   * - ``rts``
     - [47:16]
     - lease end of the granted version
   * - ``data``
     - [15]
     - for a grant, 1 when data follows from the data array and 0 when the
       requester's own version is confirmed (renewal or upgrade). For WB_ACK, 1
       when the data array takes the writeback's data and 0 when the data is
       dropped.
   * - 
     - [14:0]
     - zero

WB_ACK, RETRY and NACK carry zero in ``wts`` and ``rts``. RETRY and NACK carry
``data`` 0. A response returns on the channel its request came in on.

Request outcomes
----------------

The table gives the result of one request that finds its bank idle. ``p`` is the
request's ``pts``, ``d`` its ``vdiff``, ``s`` its channel and ``lease`` the LEASE
register. The requester holds a matching version when ``d`` is not 0x7FF and
``p - d``, computed on the full 32 bits of ``p``, equals the line's ``wts``. A
version before the bank base never matches, so data is sent.

.. list-table::
   :header-rows: 1
   :widths: 10 24 24 16 26

   * - request
     - line found
     - response
     - command
     - line afterwards
   * - READ
     - shared, matching version
     - GRANT_S, data 0
     - none
     - ``rts`` updated (`Times`_)
   * - READ
     - shared, no matching version
     - GRANT_S, data 1
     - short READ, slot ``s``
     - ``rts`` updated
   * - READ
     - absent (miss)
     - GRANT_S, data 1, ``wts`` = ``F``
     - FILL, slot ``s``
     - shared, ``wts`` = ``F``, ``rts`` as for a read
   * - WRITE
     - shared, matching version
     - GRANT_E, data 0, current ``wts`` and ``rts``
     - none
     - exclusive, owner = requester
   * - WRITE
     - shared, no matching version
     - GRANT_E, data 1, current ``wts`` and ``rts``
     - short READ, slot ``s``
     - exclusive, owner = requester
   * - WRITE
     - absent (miss)
     - GRANT_E, data 1, ``wts`` = ``rts`` = ``F``
     - FILL, slot ``s``
     - exclusive, owner = requester
   * - READ, WRITE
     - exclusive, owned by another core
     - none until the owner's writeback, then as for the line found then
     - none
     - request parked, one RECALL to the owner
   * - READ, WRITE
     - exclusive, owned by the requester
     - none until the requester's writeback, then as for the line found then
     - none
     - request parked, no recall
   * - READ, WRITE
     - any, with earlier requests for the line parked
     - none until those have replayed
     - none
     - request parked behind them
   * - READ, WRITE
     - absent, victim is owned
     - none until the victim's writeback, then the request replays as a miss
     - none
     - request parked under the victim's line, FLUSH to the victim's owner
   * - WRITEBACK
     - exclusive, owned by the requester, no recall or a RECALL pending
     - WB_ACK, data 1
     - WB_ACCEPT, slot ``s``
     - shared, ``wts`` = ``p - d``, ``rts`` = ``p``. Parked requests replay.
   * - WRITEBACK
     - exclusive, owned by the requester, FLUSH pending
     - WB_ACK, data 1
     - WB_ACCEPT, slot ``s``
     - invalid, bank ``mts`` = max(``mts``, ``p``). Parked requests replay.
   * - WRITEBACK
     - present, requester not the owner
     - WB_ACK, data 0
     - none
     - unchanged
   * - WRITEBACK
     - absent
     - WB_ACK, data 0
     - none
     - unchanged
   * - 3 to 7
     - any
     - NACK
     - none
     - unchanged

``F``, the fill time, is the larger of the bank's ``mts`` and ``MTIME``. A miss
takes a victim way in this order: an invalid way, then a shared way whose ``rts``
is before ``LTIME``, then the shared way with the lowest ``rts``, then an owned
way. Ties go to the lowest way number. A line that left the bank by a flush
writeback is the exception. While no FILL has reused the way it left, a miss for
it takes that way ahead of any lower invalid way, because the line's latest data
stands there and not in memory. A way whose line has requests parked for it,
ready to replay or not, is never a victim.
Evicting a shared line sets the bank ``mts`` to max(``mts``, victim ``rts``) and
sends no message to any core. The bank's copy of ``LTIME`` can lag
the register by a few cycles, so a testbench should check the victim's class
rather than its exact way when a shared ``rts`` lies close to ``LTIME``.

A parked request replays once the line's writeback has been accepted, and is then
treated exactly as a new request, ahead of every later request for the line.
Requests parked for one line replay in the order in which they parked. A miss
parked under a victim's line is also parked for its own line, so a later request
for the missing line parks behind it with no message and is served after it. A
replay that finds the line exclusive again (an earlier replay was a write) stays
parked, and one RECALL goes to the new owner. One recall is outstanding for a line
at a time.

RETRY is sent, with no change of state and no command, in these cases:

* the request is a READ or WRITE taken while the ports are closed (`Registers`_),
* the request must park (any of the parked cases above) and every recall-buffer
  entry of the bank is in use,
* a miss finds every way of its set holding a line with requests parked for it,
* a time that the request would store cannot be held by the bank (`Times`_). The
  bank then starts a rebase walk, and a resent request succeeds once the walk has
  passed its set.

A WRITEBACK needs no recall-buffer entry and never gets RETRY for a full buffer.

Times
-----

Every time is a 32-bit serial number. ``a`` is after ``b`` when ``a - b``, taken
modulo 2^32, is nonzero with bit 31 clear, and every max below uses that order.
All live times must lie within 2^31 of ``LTIME``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - event
     - rule
   * - read grant
     - ``rts = max(rts, wts + lease, p + lease)``. The grant carries ``[wts, rts]``.
   * - write grant
     - the grant carries the line's ``wts`` and current ``rts``. The owner writes
       at ``max(p, rts + 1)``.
   * - fill
     - ``wts = rts = F = max(bank mts, MTIME)``, then the request is applied
   * - owner writeback
     - ``wts = p - d``, ``rts = p``
   * - shared eviction
     - bank ``mts = max(mts, rts)``
   * - flush writeback
     - bank ``mts = max(mts, p)``
   * - ``LTIME``
     - max of its value, the ``pts`` of every accepted READ, WRITE and WRITEBACK
       (a READ or WRITE refused by the closed ports is not accepted), and ``MTIME``
   * - ``MTIME``
     - max of its value, every ``mts`` a bank reports, every value software writes
       while CONTROL.enable is 1, and ``LTIME - 2^30``. A write while enable is 0
       replaces its value, and ``LTIME - 2^30`` takes no part in the cycle of that
       write and the next one.

A value that software loads while enable is 0 is kept as written when it is after
``LTIME``, because ``LTIME`` follows it in the next cycle and the floor acts again
only in the cycle after that. A loaded value that is not after ``LTIME``
(0x9000_0000 after a core reset) is raised to ``LTIME - 2^30`` two cycles after
the write. The banks take that value as their base, which is then 2^30 behind
``LTIME``, so they walk, and MTIME reads ``LTIME - 0x8000`` (0xFFFF_8000 after a
core reset) once the walks have reported. A bank report in the cycle of the load
still takes part in the max.

``lease`` is the LEASE register, 10 after reset. Inside a bank a time is held as a
16-bit offset from the bank's 32-bit base. A time before the base is held as the
base. A time more than 0xFFFF after the base cannot be held, so the request gets
RETRY and the bank starts a walk. While a bank has held no line since the clear,
every MTIME update sets its base and ``mts``, so its first fill holds ``F``
without a walk.

A walk moves the bank base forward and subtracts the difference from every stored
offset, saturating at zero. It therefore never lowers a time, but it can raise a
line's ``wts`` and ``rts`` to the new base. A renewal of a version whose ``wts``
was raised this way gets data. Each walk also raises the bank ``mts`` to at least
its new base. A walk starts when a time cannot be held, when a stored offset
passes 0xC000, and when the bank's base or ``mts`` is 2^30 or more behind
``LTIME``. Its new base is the latest time that the request would store, less
0x8000 (``LTIME`` less 0x8000 for the last trigger). While no walk has raised a
line's times, every time in a response is exactly as the table gives. A testbench
that keeps every time between the ``MTIME`` written at enable and 0xC000 after it
sees no walk except the clear after reset.

Data-array commands
-------------------

A command beat carries either two short commands, one for each slot, or one long
command. ``dac_data[39]`` tells them apart.

.. list-table:: Short pair (``dac_data[39]`` = 0)
   :header-rows: 1
   :widths: 20 14 66

   * - field
     - bits
     - meaning
   * - ``slot1.valid``
     - [38]
     - slot 1 holds a command
   * - ``slot1.op``
     - [37:34]
     - READ 1, other values not sent
   * - ``slot1.bank``
     - [33:31]
     - bank index
   * - ``slot1.set``
     - [30:23]
     - set
   * - ``slot1.way``
     - [22:20]
     - way
   * - 
     - [19]
     - zero
   * - ``slot0.valid``
     - [18]
     - slot 0 holds a command
   * - ``slot0.op``, ``bank``, ``set``, ``way``
     - [17:14], [13:11], [10:3], [2:0]
     - as for slot 1

At least one slot of a short pair is valid.

.. list-table:: Long command (``dac_data[39]`` = 1)
   :header-rows: 1
   :widths: 20 14 66

   * - field
     - bits
     - meaning
   * - ``op``
     - [38:37]
     - FILL 1, WB_ACCEPT 2
   * - ``slot``
     - [36]
     - slot (the channel of the request)
   * - ``bank``
     - [35:33]
     - bank index
   * - ``set``
     - [32:25]
     - set
   * - ``way``
     - [24:22]
     - way
   * - ``tag``
     - [21:0]
     - tag of the line that the way will hold

A short READ returns the data of (bank, set, way) on its slot. A FILL loads the
line of that tag, set, bank field and ``slice_id`` from memory into (bank, set, way)
and also returns it on its slot. A WB_ACCEPT writes the next writeback data of
its slot into (bank, set, way). The data array owns the data of an evicted way
and keeps memory up to date before a FILL reuses it.

Slot ``s`` serves channel ``s``. The block issues commands so that, on each
channel, the k-th response with ``data`` 1 among GRANT_S and GRANT_E is the one
whose data is the k-th data returned on that slot (by a short READ or a FILL),
and the k-th WB_ACK with ``data`` 1 is the one whose data the k-th WB_ACCEPT of
that slot takes. A command is offered on ``dac_data`` no later than the response
that it belongs to is offered.

Commands to one (bank, set, way) must take effect in command order, on either
slot. A read must not return data until every earlier FILL or WB_ACCEPT to its
place has landed, and fills and writeback accepts to one place land in their
command order. The block has no completion input and relies on this order.

Owner recalls
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - field
     - bits
     - meaning
   * - ``op``
     - [47:46]
     - RECALL 1 (another request waits on the line), FLUSH 2 (the directory
       evicts the owned line)
   * - ``owner``
     - [45:39]
     - core that owns the line
   * - ``line.tag``
     - [38:17]
     - tag
   * - ``line.set``
     - [16:9]
     - set
   * - ``line.bank``
     - [8:6]
     - bank field, rebuilt from the bank index, set and tag
   * - ``line.slice``
     - [5:2]
     - ``slice_id``
   * - 
     - [1:0]
     - zero

Either kind asks the owner for one WRITEBACK of the line. The owner may keep a
shared copy up to its ``rts``. Holding ``orc_ready`` low stops only the recalls.
Requests that need a recall stay parked meanwhile, and RETRY follows once the
bank's recall buffer is full, but every other request is served.

Rules for the cores, crossbar and data array
--------------------------------------------

The block is correct only if its neighbours keep these rules.

The cores (through the crossbar):

* A core that has a request outstanding for a line holds any recall for that line
  until the grant has arrived and its store is done, because the response and
  recall networks are not ordered.
* A core drops a recall that finds no line that it owns (its writeback has
  already crossed the recall).
* A core answers every other recall with one WRITEBACK, with ``pts`` = its
  ``rts`` and ``vdiff`` = ``rts - wts`` saturated at 0x7FE.
* A core never requests a line that it holds as owner. It may request the line
  again once it has sent the WRITEBACK.
* A core resends a request that gets RETRY.
* A core writes at ``max(pts, rts + 1)`` after GRANT_E and reads only inside
  ``[wts, rts]`` after GRANT_S.
* The cores' private caches are reset or flushed with every core reset.

The crossbar:

* It always takes responses. ``xrs0_ready`` and ``xrs1_ready`` may fall only for
  a bounded time that does not depend on the block's other ports.
* It pairs the k-th data-bearing grant of channel ``s`` with the k-th data that
  the data array returns on slot ``s``.
* For each WB_ACK with ``data`` 1 on channel ``s`` it hands that writeback's data
  to the data array on slot ``s``, in WB_ACK order. It drops the data of a
  WRITEBACK answered with WB_ACK ``data`` 0 or with RETRY.
* Its pairing state is reset together with ``core_rst_n``.

The data array:

* It takes commands without waiting on this block. ``dac_ready`` may fall only
  for a bounded time that does not depend on the block's other ports.
* It returns the data of each slot in that slot's command order.
* It keeps the per-place command order given in `Data-array commands`_.
* A FILL loads a line from memory only after every earlier command that evicted
  that line's data has written it to memory, on either slot.
* Its command and return queues are reset together with ``core_rst_n``.

Under these rules every request leaves its bank's queue in bounded time, so
writebacks always reach the lookup.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - both channels' oldest waiting requests for one bank, at dispatch in one
       cycle (a request waits there behind its channel's earlier requests and
       while the bank has no free queue entry, four for requests and two for
       writebacks); any opcodes
     - The two are served in a fixed order: channel 0 first at the first such
       conflict after reset, then the channel that lost the previous conflict. A
       single priority bit serves all banks. The second request sees every
       effect of the first, including its ``rts``, its ownership and the way its
       fill took.
   * - both channels, one bank, different cycles
     - order free; a request can be looked up before one taken earlier on the
       other channel
   * - both channels, same set number, different banks
     - independent
   * - two writers of one shared line
     - The first in bank order gets GRANT_E. The second parks and a RECALL goes to
       the first, which may reach it before its grant (core rule above).
   * - WRITEBACK and another request for one line
     - Writebacks have priority at the bank. If the request reaches the lookup
       first it parks and a RECALL is sent, which the owner drops. Either way the
       request is granted after the writeback. Whether the RECALL is sent is free.
   * - replays and new requests
     - A new request for a line with parked requests parks behind them. Between
       different lines the order is free.
   * - walk and requests
     - Free. A walk step only raises times below the new base (`Times`_), and a
       request to a set not yet walked may get RETRY.
   * - recall and eviction
     - A line with requests parked for it, ready or not, is never a victim. A
       request for a line under FLUSH parks behind the miss that evicts it, and
       after the writeback it misses and fills at a time no earlier than the
       returned ``rts``.
   * - writeback racing a recall
     - The writeback is accepted, the recall finds no line and is dropped by the
       core. If the core has meanwhile requested the line again it holds the
       recall, then drops it or answers it as the core rules say. A later
       writeback from a core that owns the line again is accepted normally.
   * - responses from different banks on one channel
     - order free, each bank's own results keep their order
   * - recalls from different banks
     - order free
   * - reset and traffic
     - `Resets`_

Registers
---------

The register port is an AHB-Lite slave on ``hclk`` with 32-bit registers. A
transfer is taken when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are
high. Only word transfers to the offsets below are served. Any other size, an
unaligned address or an unmapped offset gets an ERROR response. A write to a
read-only register is ignored with OKAY. Unused bits read as zero.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 8 14 46

   * - offset
     - name
     - side
     - access
     - reset
     - bits
   * - 0x000
     - ID
     - hclk
     - RO
     - 0x0014_080\ *s*
     - [3:0] ``slice_id``, [15:8] bank count 8, [23:16] recall depth (20)
   * - 0x004
     - FABRIC_STATUS
     - hclk
     - RO
     - 
     - [0] core domain in reset, or not yet serving core-side accesses after a
       core reset
   * - 0x010
     - CONTROL
     - core
     - RW
     - 0
     - [0] enable, opens the request ports
   * - 0x014
     - LEASE
     - core
     - RW
     - 0x0000_000A
     - [15:0] lease
   * - 0x018
     - LTIME
     - core
     - RO
     - 0
     - slice logical time
   * - 0x01C
     - MTIME
     - core
     - RW
     - 0
     - read gives ``MTIME``. While CONTROL.enable is 0 a write loads the value
       as written, and a value that is not after ``LTIME`` is raised later
       (`Times`_). While it is 1 a write raises ``MTIME`` to the value if it is
       later, and leaves it otherwise.
   * - 0x020
     - STATUS
     - core
     - RO
     - 0
     - [0] clear done, [1] a walk is active in some bank, [2] request ports open
   * - 0x024
     - REQUEST_COUNT
     - core
     - RO
     - 0
     - requests taken on both channels, wrapping
   * - 0x028
     - RETRY_COUNT
     - core
     - RO
     - 0
     - RETRY responses sent, wrapping
   * - 0x02C
     - PARITY_ERRORS
     - core
     - RW
     - 0
     - tag-entry parity errors seen, wrapping. Any write clears it.
   * - 0x030
     - RECALL_COUNT
     - core
     - RO
     - 0
     - recalls sent on ``orc_*``, RECALL and FLUSH alike, one for each cycle
       with ``orc_valid`` and ``orc_ready`` high, wrapping.

The hclk-side registers answer with no wait state. An access to a core-side
register crosses to ``core_clk`` and back through a request/acknowledge handshake,
with ``ahb_hreadyout`` low meanwhile. The number of wait states depends on the
clock phases and is not fixed. While the core domain is in reset, an access to a
core-side register gets ERROR, and an access in flight when the core reset
arrives also ends with ERROR.

The port reads the core domain's reset state through a two-flop synchronizer on
``hclk``, and answers a core-side access three ``hclk`` edges after the edge at
which it takes the synchronized acknowledge and the read data. In the table, edge
1 is the first rising edge of ``hclk`` after the event, and A is the edge at which
the port would answer OKAY.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - event
     - outcome
   * - ``core_rst_n`` asserted
     - FABRIC_STATUS[0] reads 1, and a core-side access whose address phase is
       taken, gets ERROR from edge 4 on (from edge 3 at the earliest)
   * - ``core_rst_n`` released
     - FABRIC_STATUS[0] reads 0, and core-side accesses are served, for address
       phases taken from edge 6 on (from edge 5 at the earliest). After a short
       reset this can wait for the reset handshake below, until edge 10 after
       the assertion (edge 8 when no synchronizer resolves late).
   * - ``core_rst_n`` asserted before edge A-3 of an access
     - ERROR
   * - ``core_rst_n`` asserted after edge A-3 and before edge A-2
     - ERROR, or OKAY with the value that the core side read before the reset
   * - ``core_rst_n`` asserted after edge A-2
     - OKAY with the value that the core side read before the reset

An access never ends with OKAY and data that the core reset cleared, and never
waits for an acknowledge that will not come. A write answered OKAY took effect
before the reset, which then returns the register to its reset value. A write
answered ERROR may have taken effect before the reset, and never takes effect
after it.

The port can see a core reset several ``hclk`` edges after the core side has left
it, so the core side serves no access after a core reset until the port has
shown that it has seen that reset. The reset sets a flag on the core side, which
reaches the port through a two-flop synchronizer. At the edge at which the port
sees the flag it ends any access in flight with ERROR, drops its request and
answers with a flag of its own. The core side then clears its flag, and accepts
a request only once it has seen the request low after that. The port serves
core-side accesses again when it has seen the core flag fall, and
FABRIC_STATUS[0] reads 1 until then.

Setting enable opens the request ports once the clear after a core reset has
finished, and only after ``MTIME`` has been sent to every bank. Clearing enable
closes them to READ and WRITE requests. Requests already taken are still
answered. A closed port still takes every request offered, one a cycle as when
open, so a request parked on an owned line is released by the owner's writeback
whatever the channel holds. It answers each READ and WRITE that it takes with
RETRY, which reaches no bank and counts in REQUEST_COUNT and RETRY_COUNT, and
serves every other request as an open port does. The ports are closed before
the write that clears enable gets its OKAY. From a core reset until the first opening after it the ports take no
request at all (`Resets`_). A LEASE or MTIME write
reaches the banks a few cycles after its OKAY, and its order against requests
in flight is free. A READ looked up while a LEASE write lands may add the old
lease to ``p`` and the new one to ``wts``.

The counters take their events into a flop and add them one cycle later. An event
at a ``core_clk`` edge is therefore in the count from the second edge after it,
and a read whose value the core side takes at that edge or later includes it,
while one taken at the event's edge or the next does not. RECALL_COUNT counts on
the core side like REQUEST_COUNT and RETRY_COUNT. It is cleared by a core reset,
keeps counting through a fabric reset, and is read through the same crossing, with
ERROR while the core domain is in reset or when the core reset arrives during the
access.

PARITY_ERRORS counts the lookups and walk steps that read at least one tag entry
whose 32 bits have odd parity. The entry is used as stored and keeps its stored
parity bit until a lookup changes it, so it is counted again at each lookup of
its set. A report that finds the bank's previous report still waiting for the
result link is merged into it, so bursts of errors can be undercounted.

Resets
------

``core_rst_n`` and ``hresetn`` can be asserted at any time, without the other. Each
is synchronized in its own domain. Its clock must run while it is asserted, and it
must stay asserted for at least two cycles of that clock.

A core reset loses every line, owner, parked request and transfer in flight. From
the assertion of ``core_rst_n`` until the ports reopen, ``xrq0_ready`` and
``xrq1_ready`` are low, and ``xrs0_valid``, ``xrs1_valid``, ``dac_valid`` and
``orc_valid`` are low. These outputs fall with ``core_rst_n`` itself, without
waiting for a clock edge, so that no transfer completes at an edge at which the
logic behind the port is in reset. A transfer that the block offered and the
receiver had not yet taken is withdrawn. The data array's command and return
queues and the crossbar's pairing state must be reset together with
``core_rst_n``, before the request ports reopen, or the pairing of responses with
data stays wrong from then on. The core-side registers return to their reset
values. The register port sees the core reset through a synchronizer and a handshake
with the core side, so a core-side access in the first ``hclk`` cycles after
``core_rst_n`` is released can still get ERROR (`Registers`_). From the fourth
``hclk`` edge after ``core_rst_n`` fell, wait until FABRIC_STATUS[0] reads 0
before any core-side register access.

After a core reset every bank clears its 256 sets. The ports reopen when all of
these have happened, in this order:

#. STATUS.clear_done reads 1.
#. Software writes MTIME with a time after every lease that any core may still
   hold.
#. Software sets CONTROL.enable. The block sends ``MTIME`` to the banks, which
   take it as their base and ``mts``, and then raises the ready outputs. Enable
   may also be set earlier; the ports then open once the clear has finished and
   ``MTIME`` has been sent.

A request offered in the first cycle after ``core_rst_n`` is released waits with
ready low until then. The first request taken after the ports open is served
normally, also when it writes a line that a core held before the reset.

A fabric reset leaves the directory running. Requests, responses, commands and
recalls go on unchanged, and the core-side registers keep their values. The
hclk-side logic returns to its defaults. While ``hresetn`` is low the port keeps
``ahb_hreadyout`` high and ``ahb_hresp`` OKAY and takes no transfer. A core-side
access is in flight from the first ``hclk`` edge of its data phase, where the
port takes the write data and raises its request to the core side. An access in
flight when the fabric reset arrives completes on the core side, and its answer
is dropped. The fabric reset drops only the request level and keeps the index,
the write flag and the write data, so the core side completes the access that was
asked for. This needs ``core_clk`` at least twice ``hclk``, as at the specified
800 and 200 MHz, so that the request, which is up for at least one ``hclk``
cycle, reaches the core side before the reset drops it. An access whose data
phase has not begun is abandoned with the bus. A transfer whose address phase
comes in the first cycle after ``hresetn`` is released is served normally, with
``ahb_hreadyout`` held low in its data phase until the port's own reset has
ended.

Latency and throughput
----------------------

With nothing waiting, the response handshake of a hit, renewal, upgrade, RETRY or
NACK comes 7 ``core_clk`` edges after its request handshake, against the
specification's limit of 8. A miss adds one edge. Its data follows from the data
array. Requests for one bank are taken by that bank at one every two cycles.

The two request channels together sustain two requests a cycle when the requests
are hits and renewals spread evenly over the eight banks. Two short reads share a
command beat, but a FILL or WB_ACCEPT takes a whole beat, so with a share ``f``
of such commands the rate is at most ``2 / (1 + 2f - f^2)`` requests a cycle
(1.82 at ``f`` = 0.05).

Writes to owned lines are limited per bank to ``RECALL_DEPTH`` divided by the
recall round trip, from the RECALL to the accepted WRITEBACK, in cycles.
``RECALL_DEPTH`` is 20.

These figures hold while no bank walks. Any LEASE from 0 to 0xFFFF is legal.

Scan
----

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz.
Chains 0 to 6 hold the top's ``core_clk`` flops and chain 7 its ``hclk`` flops.
Chains ``6b + 8`` to ``6b + 13`` run through bank ``b``. No chain mixes clocks.
