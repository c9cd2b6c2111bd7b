Design review
=============

The plan was reviewed against the requirements by working concrete cases through
it. Rows R1 to R12 come from the first review of the plan, and rows S1 to S6 from
the second review, which worked cases through the fixed plan. Rows C1 to C6 are
changes to the plan that implementation forced, each with the case that failed.
Every fix is part of the specification. The status of each covering test or run
is given at the commit that the README names.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A fill on slot 0 and a later read of the same way on slot 1 are ordered
       only per slot, so the read returns the victim's data. A replayed read right
       after a writeback accept fails the same way.
     - serious
     - The data array must keep the order of commands to one (bank, set, way)
       across both slots.
     - ``+test=review_cases`` with a data-array model that lands fills and
       writeback accepts late and checks every read (passes)
   * - R2
     - A miss evicts a line still leased at time 500, and a write miss to that line
       right behind it fills at the old ``MTIME`` of 100, because ``MTIME`` is
       updated too late.
     - serious
     - Each bank keeps its own ``mts``, written at the SRAM-write edge. Fills use
       the larger of it and ``MTIME``.
     - ``+test=misses``, evict and refill back to back (passes)
   * - R3
     - Seventeen readers of an owned line fill the recall buffer, the next one
       holds the bank head, and the owner's writeback never reaches the lookup. A
       blocked recall channel closes the same loop.
     - serious
     - RETRY when the buffer is full, a writeback queue with its own credits and
       first priority, recalls sent only against a recall credit.
     - ``+test=owned_writes`` with 25 readers and ``orc_ready`` held low for a
       stretch, and the pipeline model in Protocol models (passes)
   * - R4
     - Two cores write one shared line in one cycle. The recall for the second
       reaches the first core before its grant, and either answer breaks the
       protocol.
     - serious
     - A core holds a recall for a line with a request outstanding until the grant
       has arrived and its store is done.
     - message model in Protocol models, ``+test=review_cases`` with a delayed
       grant (passes)
   * - R5
     - All eight ways of a set are owned and a read miss overwrites one whose owner
       still holds newer data.
     - serious
     - An owned victim gets a FLUSH, the miss parks until the writeback, and ways
       with a recall pending are never victims.
     - ``+test=misses`` with nine owned lines in one set (passes)
   * - R6
     - A read far above the bank base waits for a walk that never starts, and plain
       16-bit subtraction in a walk wraps ``wts`` past ``rts``.
     - serious
     - A time before the base is taken as the base. A time that cannot be held
       gets RETRY and starts a walk that subtracts with saturation.
     - ``+test=times`` (passes)
   * - R7
     - After a core reset in mid-traffic the first write to a line still leased by
       another core fills at time 0 and writes before that lease.
     - serious
     - The request ports stay closed until software has written ``MTIME`` and set
       enable. Lines are lost and the cores' caches are reset with the block.
     - ``+test=core_reset`` (passes)
   * - R8
     - Near 2^32, ``pts + lease`` wraps, the lease ends before the reader's own
       time, and the core retries for ever.
     - serious
     - Times are 32-bit serial numbers and all live times stay within 2^31 of
       ``LTIME``.
     - ``+test=times``, with times that cross 2^32 (passes)
   * - R9
     - The skew split left no room for the SRAM clock offset or the spine branch,
       and insertion reached 614 ps.
     - serious
     - Spine registers are tapped from the matched trunk, insertion is planned at
       260 + 220 ps, and the skew split includes the SRAM offset.
     - flat timing run with the clock-arrival table at SS and FF (planned)
   * - R10
     - Wide bank links put about 1,480 wires across the west column against 1,350
       usable tracks.
     - serious
     - One 87-bit result beat a cycle, with extra beats for fills, recalls and
       ``mts``, and time updates as beats on the request link. About 1,010 wires
       remain.
     - global route of the top, runs boyle_dir-r6 and later (channel table in Top floorplan)
   * - R11
     - With the spine registers on their own branch, banks clock later at FF and
       hash-register paths miss hold, costing about 2,300 buffers.
     - minor
     - The trunk tap of R9.
     - project hold-buffer check (partition 0.86% in run dir_bank-r6)
   * - R12
     - A fill or writeback accept takes a whole command beat, so two requests a
       cycle hold only for a mix without them.
     - minor
     - The specification states the mix behind two a cycle and the rate
       ``2 / (1 + 2f - f^2)`` with misses.
     - ``+test=workload`` and ``+test=misses`` figures (passes)
   * - S1
     - A fill or writeback accept on the other slot lands in a way before an
       earlier read of it, and the read returns the new line.
     - serious
     - Every command to one (bank, set, way) takes effect in command order on
       either slot, as an obligation of the data array.
     - ``+test=review_cases`` and ``+test=workload``, with a data-array model that
       lands commands late but in that order and checks each read (passes)
   * - S2
     - After a core reset the first miss cannot hold its fill time, the walk takes
       its base from ``pts``, and the miss retries for ever.
     - serious
     - A walk takes its base from the time that failed. While a bank has held no
       line since its clear, the MTIME beat sent at enable sets its base and
       ``mts``.
     - ``+test=core_reset`` (passes)
   * - S3
     - After a walk, a renewal of an old version computed from the clamped
       ``pts`` matches a newer version, and the core keeps stale data.
     - serious
     - The requester's version is ``pts - vdiff`` on the full 32 bits, and a
       version before the base never matches.
     - ``+test=times`` (passes)
   * - S4
     - A quiet bank's ``mts`` falls 2^31 behind the current time, and its serial
       compares turn over.
     - serious
     - Each walk raises ``mts`` to its new base, a bank 2^30 behind ``LTIME``
       walks on its own, and the top keeps ``MTIME`` within 2^30 of ``LTIME``.
     - ``+test=times`` (passes)
   * - S5
     - A core reset in mid-traffic leaves data in the data array's return queues,
       and responses pair with the wrong data from then on.
     - serious
     - The data array's queues and the crossbar's pairing state are reset with
       ``core_rst_n`` before the request ports reopen.
     - ``+test=core_reset``, with the bench's data-array and crossbar models reset
       with the block (passes)
   * - S6
     - With planned insertion the response outputs get 585 - 504 = 81 ps from
       their clock to the pin.
     - serious
     - The output registers are tapped early to about 450 ps derated SS arrival,
       and the skew split gives them 15 ps.
     - flat timing run, output ports at SS (planned)
   * - C1
     - The partition's ``res_ready`` input arrived 60% into the cycle and fed about
       20 levels of lookup-start logic, which missed setup by 98 ps after placement
       (run dir_bank-r3).
     - serious
     - The result link runs on credits like the request link: three return places
       per bank in the top, a one-cycle credit pulse per freed place, registered at
       the partition edge.
     - every bench run; partition placement at +46 ps (run dir_bank-r5)
   * - C2
     - At a recall depth of 21 the partition holds 4,813 scan flops, so six chains
       need 803 flops each against the limit of about 800.
     - minor
     - ``RECALL_DEPTH`` is 20: 4,667 flops in chains of 777 and 778, and 22,991
       placed cells, the nearest to 24,000 that keeps the chains in limit.
     - project floorplan check; ``+test=owned_writes`` fills the buffer at the depth
   * - C3
     - With the partition pins along the whole east edge the top's middle channel
       carried 956 nets against 450 usable tracks.
     - serious
     - Every partition pin sits in one band at the foot of its east edge, and each
       bank is turned so that the band faces its channel: banks 2 and 3 the south
       channel, banks 1 and the commands the middle one, banks 5 and 7 the north one.
     - global route of the top, channel table in Top floorplan
   * - C4
     - The top logic (3,300 to 3,900 um2 placed) did not fit the 12 um spine, spread
       into the channels and overflowed them at up to 212%.
     - serious
     - The spine is 24 um wide. Channels between partitions stay at 12 um.
     - project floorplan check (channel widths); global route of the top
   * - C5
     - The response select read all three entries of each bank's return buffer, so
       2,088 wires ran along the spine and global routing overflowed there.
     - serious
     - Each return buffer has a registered head, and the select reads the eight
       heads (696 wires).
     - every bench run, cycle for cycle as before; global route of the top
   * - C6
     - The port valid and ready outputs were gated by the core reset, which reached
       them through the whole reset tree and missed ``xrq0_ready`` by 48 ps.
     - minor
     - A reset synchronizer of its own gates the port outputs.
     - ``+test=core_reset``; top timing at SS
