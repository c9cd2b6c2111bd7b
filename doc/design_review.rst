Design review
=============

The specification was reviewed by working concrete cases through it. Rows R1 to
R12 come from the first review and rows S1 to S6 from the second, which worked
cases through the corrected specification. Rows C1 to C6 are changes that
implementation forced, each with the case that failed. Rows F1 to F11 come from
the review of release 1.1's floorplan change (bank 0 turned towards the top logic,
and the cut-line budget that keeps the spine at 24 um), which worked cases through
the specification and the changed top floorplan. Rows N1 to N10 come from the
review of the narrower links planned for a 12 um spine (Top floorplan, section
Channels, subsection "Narrower links"), which worked cases through the
specification and that plan. The plan was built as the trial of run
boyle_dir-r18, which overflowed at placement, so it was not taken into the
design; rows N1 to N10 give what the trial did about each finding. Rows W1 to
W11 come from the review of the wire plan (Top floorplan, section "Wire plan")
before it was built, which worked cases through the specification and the plan.
Rows E1 to E11 come from the review of ECO 1 (Specification, section "ECO stages", and
Top floorplan, section "ECO 1") before it was built, which tried to break its
crossing, reset, scan, clock attach, placement and power grid against the
specification. Rows G1 to G5 come from a review of ECO 2 (Specification, section
"ECO stages") before its sign-off, which tried to break it against the specification
on its patched RTL and on the first build of its layout. Rows H1 to H8 come from a
review of the 900 MHz grade's budgets (Partition port budgets, section "900 MHz
grade"), which recomputed them from the specification, the budgets and the
floorplan and timed the grade's layouts of runs dir_bank_900-r2 and boyle_dir_900-r3
again. Their status is that of runs dir_bank_900-r2 and boyle_dir_900-r4, which takes
the fix of row H6. Rows M1 to M4 are faults of the RTL of commit 5cbd996 that cases of
Verification show, and rows M5 to M7 come from a review that tested the bank's mends of
those faults with a probe bench. Their status is that of the current RTL, on which every
run of Verification passes. Every other fix is part of the specification. The RTL
carries ECO 1 and ECO 2, and the targets of their own stages and checks named in rows
E1 to G5 are run at commit 76ad1e2.

Status is given for the layouts of release 1.2, run dir_bank-r7 for the partition and
run boyle_dir-r17 for the top, on the frozen RTL of commit 43ff2be (the partition's
files are unchanged since 38743d3), except rows W1 to W11, whose status is that of
release 1.3 (run boyle_dir-r19, with the same partition), and rows E1 to E11, whose
status is that of run boyle_dir-eco1 on the patched RTL of ECO 1. Runs boyle_dir-r16 and r17
share their floorplan and placement. A bench run is counted as passing when it passed
in the whole sign-off runs of release 1.2, which rebuilt exactly these layouts, and it
passed again in those of release 1.3. Those runs ran the eleven runs of Verification on the RTL, and again on
the synthesized and final netlists of each level (22 gate-level items pass at each
level).

.. list-table::
   :header-rows: 1
   :widths: 5 25 7 25 20 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - A fill on slot 0 and a later read of the same way on slot 1 are ordered
       only per slot, so the read returns the victim's data. A replayed read right
       after a writeback accept fails the same way.
     - serious
     - The data array must keep the order of commands to one (bank, set, way)
       across both slots.
     - ``+test=review_cases`` and ``+test=backpressure``, with a data-array model
       that lands fills and writeback accepts late and checks every read
     - passes
   * - R2
     - A miss evicts a line still leased at time 500, and a write miss to that line
       right behind it fills at the old ``MTIME`` of 100, because ``MTIME`` is
       updated too late.
     - serious
     - Each bank keeps its own ``mts``, written at the SRAM-write edge. Fills use
       the larger of it and ``MTIME``.
     - ``+test=misses``, evict and refill back to back
     - passes
   * - R3
     - Seventeen readers of an owned line fill the recall buffer, the next one
       holds the bank head, and the owner's writeback never reaches the lookup. A
       blocked recall channel closes the same loop.
     - serious
     - RETRY when the buffer is full, a writeback queue with its own credits and
       first priority, recalls sent only against a recall credit.
     - ``+test=owned_writes`` with 25 readers and ``orc_ready`` held low for 600
       cycles, ``+test=latency`` (writeback behind a full recall buffer),
       and the pipeline model in Protocol models
     - passes, and the pipeline model passes at depths 1 and 2
   * - R4
     - Two cores write one shared line in one cycle. The recall for the second
       reaches the first core before its grant, and either answer breaks the
       protocol.
     - serious
     - A core holds a recall for a line with a request outstanding until the grant
       has arrived and its store is done.
     - message model in Protocol models, ``+test=review_cases`` with a delayed
       grant, ``+test=latency`` (recall that meets an outstanding write)
     - passes
   * - R5
     - All eight ways of a set are owned and a read miss overwrites one whose owner
       still holds newer data.
     - serious
     - An owned victim gets a FLUSH, the miss parks until the writeback, and a way
       whose line has requests parked for it, ready to replay or not, is never a
       victim.
     - ``+test=misses`` with nine owned lines in one set, ``+test=review_cases``
       with eight owned lines in one set of every bank
     - passes
   * - R6
     - A read far above the bank base waits for a walk that never starts, and plain
       16-bit subtraction in a walk wraps ``wts`` past ``rts``.
     - serious
     - A time before the base is taken as the base. A time that cannot be held
       gets RETRY and starts a walk that subtracts with saturation.
     - ``+test=times``
     - passes
   * - R7
     - After a core reset in mid-traffic the first write to a line still leased by
       another core fills at time 0 and writes before that lease.
     - serious
     - The request ports stay closed until software has written ``MTIME`` and set
       enable. Lines are lost and the cores' caches are reset with the block.
     - ``+test=core_reset``
     - passes
   * - R8
     - Near 2^32, ``pts + lease`` wraps, the lease ends before the reader's own
       time, and the core retries for ever.
     - serious
     - Times are 32-bit serial numbers and all live times stay within 2^31 of
       ``LTIME``.
     - ``+test=times``, with times that cross 2^32
     - passes
   * - R9
     - The skew split left no room for the SRAM clock offset or the spine branch,
       and insertion reached 614 ps.
     - serious
     - Spine registers are tapped from the matched trunk, insertion is planned at
       260 + 220 ps, and the skew split includes the SRAM offset.
     - project flat timing check with the clock-arrival table at SS and FF
     - passes on boyle_dir-r17 with dir_bank-r7, with insertion 460.6 ps derated
       at SS and skew 68.2 ps at SS and 44.2 ps at FF
   * - R10
     - Wide bank links put about 1,480 wires across the west column against 1,350
       usable tracks.
     - serious
     - One 87-bit result beat a cycle, with extra beats for fills, recalls and
       ``mts``, and time updates as beats on the request link. About 1,010 wires
       remain.
     - global and detailed routing of the top, channel table in Top floorplan,
       section "Channels"
     - passes, since boyle_dir-r17 routes with no router violation
   * - R11
     - With the spine registers on their own branch, banks clock later at FF and
       hash-register paths miss hold, costing about 2,300 buffers.
     - minor
     - The trunk tap of R9.
     - project hold-buffer check
     - passes with 669 buffers (1.41%) in the partition on dir_bank-r7 and 1,214
       (2.24%) in the top on boyle_dir-r17
   * - R12
     - A fill or writeback accept takes a whole command beat, so two requests a
       cycle hold only for a mix without them.
     - minor
     - The specification states the mix behind two a cycle and the rate
       ``2 / (1 + 2f - f^2)`` with misses.
     - ``+test=workload`` and ``+test=misses`` figures
     - passes with 2,000 and 1,011 requests per 1,000 cycles
   * - S1
     - A fill or writeback accept on the other slot lands in a way before an
       earlier read of it, and the read returns the new line.
     - serious
     - Every command to one (bank, set, way) takes effect in command order on
       either slot, as an obligation of the data array.
     - ``+test=review_cases`` and ``+test=workload``, with a data-array model that
       lands commands late but in that order and checks each read
     - passes
   * - S2
     - After a core reset the first miss cannot hold its fill time, the walk takes
       its base from ``pts``, and the miss retries for ever.
     - serious
     - A walk takes its base from the time that failed. While a bank has held no
       line since its clear, the MTIME beat sent at enable sets its base and
       ``mts``.
     - ``+test=core_reset``
     - passes
   * - S3
     - After a walk, a renewal of an old version computed from the clamped
       ``pts`` matches a newer version, and the core keeps stale data.
     - serious
     - The requester's version is ``pts - vdiff`` on the full 32 bits, and a
       version before the base never matches.
     - ``+test=times``
     - passes
   * - S4
     - A quiet bank's ``mts`` falls 2^31 behind the current time, and its serial
       compares turn over.
     - serious
     - Each walk raises ``mts`` to its new base, a bank 2^30 behind ``LTIME``
       walks on its own, and the top keeps ``MTIME`` within 2^30 of ``LTIME``.
     - ``+test=times``
     - passes
   * - S5
     - A core reset in mid-traffic leaves data in the data array's return queues,
       and responses pair with the wrong data from then on.
     - serious
     - The data array's queues and the crossbar's pairing state are reset with
       ``core_rst_n`` before the request ports reopen.
     - ``+test=core_reset``, with the bench's data-array and crossbar models reset
       with the block
     - passes
   * - S6
     - With planned insertion the response outputs get 585 - 504 = 81 ps from
       their clock to the pin.
     - serious
     - The output registers are tapped early to about 450 ps derated SS arrival,
       and the skew split gives them 15 ps.
     - sign-off output timing and port-register skew of the top
     - passes on boyle_dir-r17 in the release 1.2 run (``slack`` and ``clocks``),
       with port-register skew 29.5 ps at SS against 62.5 ps.
   * - C1
     - The partition's ``res_ready`` input arrived 60% into the cycle and fed about
       20 levels of lookup-start logic, which missed setup by 98 ps after placement
       (run dir_bank-r3).
     - serious
     - The result link runs on credits like the request link: three return places
       per bank in the top, a one-cycle credit pulse per freed place, registered at
       the partition edge.
     - every bench run, partition sign-off timing
     - passes, with partition setup +32.9 ps at SS in sign-off on dir_bank-r7
   * - C2
     - At a recall depth of 21 the partition holds 4,813 scan flops, so six chains
       need 803 flops each against the limit of about 800 (run dir_bank-r5).
     - minor
     - ``RECALL_DEPTH`` is 20, which gives 4,667 flops in chains of 777 and 778
       (run dir_bank-r6). It is the depth nearest the target of about 24,000 cells
       that keeps the chains in limit.
     - project floorplan check (scan length), ``+test=owned_writes`` and
       ``+test=review_cases`` fill the buffer at its depth
     - passes, with the floorplan check passing on dir_bank-r7 (22 items) and
       24,368 cells in its final layout
   * - C3
     - With the partition pins along the whole east edge the top's middle channel
       carried 956 nets against 450 usable tracks (run boyle_dir-r5).
     - serious
     - Every partition pin sits in one band at the foot of its east edge, and each
       bank is turned so that the band faces its channel: banks 2 and 3 the south
       channel, banks 1 and the commands the middle one, banks 5 and 7 the north one.
     - global and detailed routing of the top, channel table in Top floorplan,
       section "Channels"
     - passes. No gcell of the middle, north or vertical channels is over
       capacity at placement (run boyle_dir-r9), none is on boyle_dir-r17 after
       placement or routing, and boyle_dir-r17 routes with no router violation.
   * - C4
     - The top logic (3,300 to 3,900 um2 placed) did not fit the 12 um spine, spread
       into the channels and overflowed them at up to 212% (run boyle_dir-r5). A 12
       um spine was tried again in five placements, with fences, turned banks or
       neither, and each overflowed the router on M1 to M7 (run boyle_dir-r9), as
       did two more with bank 0 turned towards the logic (run boyle_dir-r12).
     - serious
     - The spine is 24 um wide. The horizontal channels stay at 12 um and the
       vertical channels between partitions are 8 um, which keeps the die at
       198,504 um2.
     - runs boyle_dir-r9 and r12, the cut-line budget in Top floorplan, section
       "Channels", project floorplan check (channel widths), global routing of the
       top
     - open. The spine misses the 12 um channel limit and stands in the pending
       list. The 8 um layout places with 0.8% of the die over the router's reserve
       (run boyle_dir-r9) and routes with no violation on boyle_dir-r17. The
       floorplan check fails the spine on boyle_dir-r17 in the release 1.2 run.
       The narrower links of run boyle_dir-r18 did not bring a 12 um spine within
       the router's capacity (rows N1 to N10).
   * - C5
     - The response select read all three entries of each bank's return buffer, so
       2,088 wires ran along the spine and global routing overflowed there (run
       boyle_dir-r6).
     - serious
     - Each return buffer has a registered head, and the select reads the eight
       heads (696 wires).
     - every bench run, cycle for cycle as before, global routing of the top
     - passes, since boyle_dir-r17 routes with no router violation
   * - C6
     - The port valid and ready outputs were gated by the core reset, which reached
       them through the whole reset tree and missed ``xrq0_ready`` by 48 ps (run
       boyle_dir-r5).
     - minor
     - A reset synchronizer of its own gates the port outputs.
     - ``+test=core_reset``, top timing at SS
     - passes, with output setup +110.7 ps at SS in sign-off on boyle_dir-r10
       and flat setup +20.0 ps at SS on boyle_dir-r17
   * - F1
     - The budget left out the test pins on the south edge under bank 1 (x = 100.2 to
       175.8 um). The scan wires of banks 0 and 4 to 7 and the top's 18 test wires
       leave the logic through the south exit, and those of banks 1, 5 and 7 may
       run the length of the first vertical channel.
     - minor
     - The pins stay, since the layout routes with them there. The south exit's
       plan becomes 591 wires (63% at 24 um, 126% at 12 um), and the vertical
       channel rule is stated for links only.
     - placement and routing stages' exit and channel crossings
     - passes: boyle_dir-r17 routes with no router marker, and its placement stage
       (the same as r16's) counts 711 nets at the south exit (81 links, 68 port
       nets, 562 of the logic's own) and no gcell of a channel over the router's
       reserve
   * - F2
     - The specification's placement table still gave bank 0 as MY at
       (23.976, 11.856) um, against R180 at (23.976, 11.864) um in the plan.
     - minor
     - The specification gives R180.
     - project floorplan check (macro orientation), sign-off placement
     - passes on boyle_dir-r17: the floorplan check's partition item (R180 at
       23.976, 11.864) and sign-off's placement check in the release 1.2 run
   * - F3
     - The plan mixed figures of run boyle_dir-r11 (bank 0 MY) with the new placement
       table: clock trunk stages, insertion and skew, bank arrivals, IR drop and the
       routing markers belong to the old layout.
     - minor
     - Every figure of the top floorplan, the specification and the integration
       notes is taken from the release layout, which has bank 0 turned (boyle_dir-r16
       in release 1.1, r17 in release 1.2, with the same placement).
     - sign-off and flat timing of boyle_dir-r17
     - fixed; the three documents cite boyle_dir-r17 for the top's routed layout
       and r16 where a figure comes from the placement that both share
   * - F4
     - The budget counted the spine's M7 tracks although the specification says no
       signal route relies on M7. Without them the 24 um exits run at 76% and 84%.
     - minor
     - The specification's sentence is limited to M7 over the partitions, where the
       clock takes it. In the spine M7 is counted.
     - routing of the top with no overflow in the spine's routed layout
     - passes: boyle_dir-r17 routes on M2 to M7 with no router marker. Its global
       route leaves 1,547 spine gcells over the router's reserve (worst 150%; 3,370
       on boyle_dir-r16), and detailed routing resolves them
   * - F5
     - The share of the top logic's own nets was given as half to two thirds of
       every cut, where the table gives 49% to 74%.
     - minor
     - About half to three quarters; with run boyle_dir-r16's counts, about half
       to four fifths (49% to 79%).
     - placement stage's exit report
     - fixed in Top floorplan
   * - F6
     - The 48% of the 24 um exits came from a count that the table did not show.
     - minor
     - The table shows the counts of runs boyle_dir-r11 and r16.
     - placement stage's exit report
     - fixed in Top floorplan
   * - F7
     - Bank 0's links in release 1.0 were said to run down the spine, where they ran
       north from a band 47 to 76 um south of the crossbar pins.
     - minor
     - Corrected.
     - none needed
     - fixed in Top floorplan
   * - F8
     - A 12 um spine was said to give a 361.4 um wide box, where the outline rule
       gives 359.9 um with 12 um vertical channels and 347.9 um with 8 um ones.
     - minor
     - Corrected in the plan and in the record of run boyle_dir-r9.
     - floorplan stage's die box (run boyle_dir-r12)
     - fixed
   * - F9
     - 307 M2 tracks do not fit an 11.87 um channel at a 36 nm pitch.
     - minor
     - None needed. The kit's M2 grid has seven tracks in each 0.27 um row, which
       gives 307. The plan now says so.
     - track grids of the layout
     - no fault
   * - F10
     - Pins of one edge were said to stand at least 0.384 um apart, but the 141
       recall and register pins stand 0.144 um apart.
     - minor
     - The rule is stated for pins placed in regions.
     - floorplan stage
     - fixed in Top floorplan
   * - F11
     - The plan gave 2.23% IR drop on VDD at the top against its 2% share without
       saying whether sign-off met it.
     - minor
     - The plan gives the sign-off figure of the release layout.
     - sign-off (ir) of boyle_dir-r17
     - passed in sign-off of boyle_dir-r17 (release 1.2 run), which judged the drop
       at the nominal supply. The drop at SS is given in Top floorplan, section
       "Power grid".
   * - N1
     - With one result place a bank at the top and no ready on the result link, the
       five-cycle credit round trip lets a bank send one result every five cycles
       (1.6 requests a cycle over eight banks), and more credits than places lose a
       response while ``xrs0_ready`` holds the head.
     - serious
     - Places at the top from the round trip: the trial keeps one backing entry of
       two beats beside each head and gives the bank two result credits.
     - ``+test=workload`` and ``+test=backpressure`` on the trial RTL (run
       boyle_dir-r18)
     - passes on the trial RTL (2,000 requests per 1,000 cycles); not in the design
   * - N2
     - A miss now adds three beats to the bank's ring (FILL and two response beats),
       so an mts beat, a recall in the issue cycle and a miss overflow four entries.
     - serious
     - The trial's ring holds four whole results and a second-beat register sends
       the second beat on the next cycle.
     - ``+test=misses`` and ``+test=times`` on the trial RTL
     - passes on the trial RTL; not in the design
   * - N3
     - Channel 0 sending to banks 0, 1, 2 and so on and channel 1 to banks 1, 0, 3, 2
       at one request a cycle each meets a bank that carries a second beat every
       other cycle, so only 4 requests enter in 3 cycles.
     - serious
     - None in the trial. A holding register for one frame a channel would cost about
       the flops that the narrower link saves.
     - random-bank figure of ``+test=workload`` (1,424 against 1,798 per 1,000
       cycles)
     - open in the trial; not in the design
   * - N4
     - A bank taking a request every two cycles keeps its link busy every cycle, so
       LTIME, MTIME and LEASE beats wait without bound.
     - serious
     - None in the trial. A pending update would take the link after a bounded wait.
     - none
     - open in the trial; not in the design
   * - N5
     - The offsets of pts move into the update cycle, beside the SRAM read, with no
       budget, and pts plus the lease and the writeback offsets are not defined.
     - minor
     - The trial computes every offset that needs the second beat in the update
       cycle, from registers at its start.
     - final stage of the trial partition (run boyle_dir-r18, partition dir_bank-r8:
       setup +23.5 ps at SS)
     - met in the flow; sign-off not run; not in the design
   * - N6
     - A response's second beat crosses up to about 490 um and three selects into
       output registers that are clocked early, with no budget.
     - minor
     - None in the trial.
     - top placement of run boyle_dir-r18 (setup -48.2 ps, on the return select)
     - open in the trial; not in the design
   * - N7
     - With the storage that N1 and N3 need, the logic that stays fills most of a
       12 um spine, and its own nets alone approach the usable tracks of an exit.
     - serious
     - Judged by a placement before adopting the plan.
     - run boyle_dir-r18 (exits 618 and 545 nets against about 470 usable tracks,
       10,569 spine gcells over capacity)
     - confirmed; the spine stays at 24 um
   * - N8
     - Two chains a bank hold about 2,330 flops each against the target of about
       800, and a load takes 23.3 us at 100 MHz instead of 7.8 us.
     - serious
     - None in the trial.
     - floorplan check of the trial partition (chains of 2,328 flops)
     - open in the trial; not in the design
   * - N9
     - The specification held the partition to 13,500 um2 while the locked limit is
       14,000 um2.
     - minor
     - The specification and the partition floorplan give 14,000 um2.
     - lock check of the sign-off command
     - fixed
   * - N10
     - The plan gives no bit layout of the beats, puts the mts walk bit at bit 51 of a
       45-bit beat and leaves the port and scan tables as they were.
     - minor
     - The beat layouts are given in the record of run boyle_dir-r18.
     - none needed
     - fixed in the run record; not in the design
   * - W1
     - A bank's 180 links rise through an 8 um vertical channel at its pin band. On
       the M6 and M7 pair they have 125 M7 tracks less the straps and the clock
       trunk (171%), and on M4 and M5 they have 167 M5 tracks (108%).
     - serious
     - No bank is held to a single pair. Banks 1, 3 and 7 keep to M4 to M7 (292
       vertical tracks in the channel), the others may use every layer.
     - trial c of run boyle_dir-r19 (82,816 violations in the third routing pass,
       most on M7 at the pin bands) and the routed release layout (no marker)
     - fixed
   * - W2
     - With every link on M4 to M7, the two banks of a horizontal channel share 431
       M4 and M6 tracks (180 wires each, 122% of the router's capacity for one
       bank on M6), so links detour.
     - serious
     - The near bank of each channel and the banks against the spine may use every
       layer, so that each channel keeps M2 for them, at a spacing that allows for
       M2 and M3 (125 um).
     - trial d of run boyle_dir-r19 (planned stages 220 to 280 ps after detours)
       and the routed release layout
     - fixed
   * - W3
     - Bank 6's links cross the north exit with banks 5 and 7, so M5 or M7 carries
       two banks there.
     - minor
     - Bank 6 may use every layer, M3 included.
     - north exit of the routed release layout (Top floorplan, Horizontal channels)
     - fixed
   * - W4
     - At a 12 um spine the north exit's links alone exceed its M5 and M7 tracks,
       so the plan's claim that it would route them on M5 and M7 fails.
     - minor
     - The plan says that it does not change the spine's miss, which stays open.
     - none needed
     - fixed in the plan
   * - W5
     - The repeater rule leaves open the length it counts and whether steps are
       equal, so 186 um and 560 um give different counts, and the 60 um threshold
       has no derivation.
     - minor
     - n = ceil(L / s) repeaters over the planned route's length L, the first at
       the driver and the rest at equal steps. The threshold is 35 um, the reach of
       an RVT INVx1 at 135 ps on packed M4 and M5.
     - wire plan report of the placement stage
     - fixed
   * - W6
     - A result link can have several loads in the top, so its route has no single
       end.
     - minor
     - The plan takes link nets with one load. Others are left to repair.
     - none needed
     - fixed in the plan
   * - W7
     - With the router's edge rule off, the top's other nets have no bound under
       the cells' 320 ps, and the stage model takes quiet neighbours while a link
       bus switches on one edge.
     - minor
     - The links are held to 150 ps in the repair round and checked on sign-off's
       extraction. Holding every net to 150 ps buffered 2,877 nets (trial e), so
       the other nets keep the cells' limit, and both risks are listed.
     - ``make checks.wire_plan`` on the release run
     - open for noise, which sign-off does not analyze
   * - W8
     - The credit wires, the bank reset and the command have no layer or repeater
       in the plan.
     - minor
     - The credits and the reset are link nets of the plan. The command, the scan
       wires and the recall and register nets are left to repair.
     - wire plan report of the placement stage
     - fixed
   * - W9
     - How a single net's estimate takes its layers' RC is not stated.
     - minor
     - The router's layer assignment of a net sets the RC of its estimates (a 101 um
       link's estimated wire delay fell from 13.9 to 8.0 ps on M6 and M7).
     - none needed
     - fixed in the plan
   * - W10
     - The partition's own sign-off drives its inputs with a BUFx4, not with the
       150 ps that a link may deliver.
     - minor
     - None in the partition. Timed with the largest slew that the top's
       sign-off extraction gives at a partition input (186.8 ps at SS, 167.6 ps
       at TT and 158.1 ps at FF, on a scan input), and with 150 ps at SS, its
       worst slack does not move (setup +32.4 ps at SS, hold +11.7 ps at FF).
       Its input paths keep +161.6 ps of setup at SS, and +16.2 ps of hold at FF
       with the sharpest delivered edge (4.2 ps).
     - ``make checks.partition_inputs`` on the release run, with ``KIT_DIR``,
       ``DIR_BANK_BUILD``, ``BOYLE_DIR_BUILD`` and ``SIGNOFF_OUT`` in its build
       folder (run dir_bank-r7, section "Input edges")
     - met at the delivered edges; the partition's own sign-off keeps the BUFx4
   * - W11
     - The plan's comparison of the extracted resistance with the platform's is
       unclear, and the per-micron capacitance counts the pins once more.
     - minor
     - The plan quotes the platform's per-layer values and says that the pin load
       makes the stage slower than it is.
     - none needed
     - fixed in the plan
   * - E1
     - A core reset that arrives after the acknowledge has crossed to ``hclk``, but
       before the port answers, gives OKAY with the cleared data.
     - serious
     - The port's wait state serves the core reset ahead of the acknowledge
       (Specification, section "Top"). The RTL carries the fix.
     - ``+test=reset_window`` steps the core reset by one core cycle across reads
       and writes of every core-side register kind and counts the resets that fall
       inside the window. On the release RTL 52 do, and 18 reads end with OKAY and
       the cleared data. The run passes on both ECO copies and on the current RTL.
     - fixed in ECO 1 and in the RTL, shown by ``reset_window``
   * - E2
     - ``core_in_reset`` enters the ``hclk`` state machine of the register port
       without a synchronizer, so an access that meets the edge of the reset can
       see two values in one cycle and wait for an acknowledge that never comes.
     - serious
     - ECO 2 reads the view through a two-flop synchronizer on ``hclk`` and answers
       three edges after taking the acknowledge (Specification, section "Top").
     - timed runs of the routed netlists of ECO 1 and ECO 2 (Verification,
       section "Reset edge on the routed tops", ``make gls.reset_edge.top`` on the
       shipped top) with extracted delays at SS and FF, 14,400 trials each. On
       ECO 1, 353 trials leave the port's flops disagreeing, 142 of them hang the
       next read and three answer OKAY for a read that the reset cut off. On ECO 2
       none fails.
     - fixed in ECO 2 and in the RTL, shown on ECO 1 by a timed run; no timed run
       of a top built from the current RTL
   * - E3
     - A new scan flop could take a scan enable of the wrong tree or polarity.
     - minor
     - Each new flop takes ``scan_en`` from the nearest released scan flop of the
       same clock.
     - scan shift run through every chain on the ECO netlist
       (``make checks.scan``)
     - fixed, shift run passes on the ECO netlist of the release 1.4 run
   * - E4
     - A new flop on a gated leaf of the core tree stops counting while its gate is
       closed.
     - serious
     - New flops join ungated leaves only.
     - bench on the final netlist in sign-off, ``+test=recall_count``
     - fixed
   * - E5
     - Rerouting a leaf net for its new sinks moves the clock arrival of its old
       sinks, and the clock tree may not be repaired under the frozen table.
     - minor
     - At most four new sinks on a leaf, no clock buffer added or moved. Hold and
       skew are measured on the sign-off extraction and across both levels.
     - sign-off ``clocks`` and ``slack`` on run boyle_dir-eco1, and flat timing
     - fixed
   * - E6
     - Legalizing the new cells with every old cell locked can push them far from
       their logic, and fill left in place blocks the free sites.
     - minor
     - Fill is removed before the new cells are placed and inserted again in the
       final stage. The largest displacement is reported.
     - ECO stage log of run boyle_dir-eco1
     - fixed
   * - E7
     - The VSS drop of release 1.3, close to its 2% share, lies beside the clock root
       where the new cells go, and the plan gave no criterion.
     - minor
     - The criterion is sign-off's share of 2% on each rail. Both rails and the
       worst instance are reported after the change.
     - sign-off ``power_grid`` on run boyle_dir-eco1
     - fixed
   * - E8
     - Copying cones by register name can miss a changed register whose name is
       kept, and new names can collide with the release's.
     - minor
     - Changed registers are found by simulating both netlists, new instances take
       the ``eco1_`` prefix, and the final netlist is proved against the patched RTL.
     - sign-off ``equivalence`` on run boyle_dir-eco1 and the two-step check of
       Project checks, section "Top equivalence", on ECO 1's top (both pass)
     - fixed
   * - E9
     - The chain that takes the new flops grows past its planned length and its
       shift test was run on the release netlist only.
     - minor
     - The chain takes the new flops and stays under 800 flops, and the shift run
       uses the ECO netlist.
     - ``make checks.scan`` on the ECO netlist (longest chain 684 flops)
     - fixed, shift run passes on the ECO netlist of the release 1.4 run
   * - E10
     - Interface gave the lag of RECALL_COUNT in cycles but not from which edge.
     - minor
     - Interface gives the lag by edge of the handshake.
     - ``+test=recall_count`` reads at known edges
     - fixed in Interface
   * - E11
     - A fabric reset clears ``request_index`` and the read data before the
       acknowledge is used, which relies on the ratio of the two clocks.
     - minor
     - ECO 2 keeps ``request_index``, ``request_write`` and ``request_wdata`` through
       a fabric reset, which drops only the request level, so the core side completes
       the access that was asked for with ``core_clk`` at least twice ``hclk``
       (Specification, section "Top").
     - ``+test=recall_count`` resets the fabric alone under traffic. ``resets`` asserts
       ``hresetn`` just after a LEASE write's request rises and reads the value back,
       and ECO 2's bench repeats that with ``core_clk`` at half the ``hclk`` period,
       where ECO 1's copy loses the write.
     - fixed in ECO 2
   * - G1
     - The ECO stage makes every new register a scan flop and stitches it, so the
       first stage of the new synchronizer, ``u_register_port.u_core_reset.first_stage``,
       is a scan flop on chain 7 (``request_write``, ``settle[0]``, ``settle[1]``,
       ``u_core_reset.q``, ``u_core_reset.first_stage``, ``request_wdata[16]``). Its
       output also drives the scan input of ``request_wdata[16]``, where the crossing
       rule lets a first stage feed only its second stage. Specification, section
       "Scan", keeps every synchronizer first stage off the chains.
     - serious
     - The stage leaves a new register that the scan flow exempts as a plain flop
       and stitches only the others.
     - ``make checks.floorplan.eco2``: "scan synchronizers" passes on the rebuilt
       database (three flops stitched, 11 synchronizer flops exempt)
     - fixed
   * - G2
     - A fabric reset keeps index and data, but the core side completes the cut
       access only if ``core_clk`` samples the request before the port drops it.
       With ``hclk`` at 200 MHz (rising edges at 2.5 + 5k ns) and ``core_clk`` at
       80 MHz (6.25 + 12.5k ns), a LEASE write of 0x1235 raises the request at
       72.5 ns, ``hresetn`` is low from 73.5 to 83.5 ns and the port drops the
       request at 77.5 ns. No ``core_clk`` edge falls in between, so LEASE still
       reads 0x0000_000A, although Interface, section "Resets", says that the
       access completes whatever the ratio of the two clocks. At 57 MHz the LEASE
       write is lost at every phase, and at some phases the CONTROL write that
       follows the reset is taken twice, first on the stale LEASE level and then
       on its own. The second acknowledge comes while the port is idle, and an
       access that starts in the next few ``hclk`` cycles takes it as its own.
       At 800 MHz the request stays up for four ``core_clk`` edges and the access
       completes.
     - minor
     - Interface, section "Resets", limits the claim to a ``core_clk`` of at least
       twice ``hclk``.
     - none. A bench of the port and the register file alone, run for this review
       and not kept, shows both cases. The project's bench runs at 800 and 200 MHz
       only.
     - fixed in the documents
   * - G3
     - The ECO stage of ECO 2 stopped in its first build when the sweep of dead
       gates removed a gate on the held ``test_mode`` net, which refuses the
       disconnect. The sweep is shared with ECO 1, so a change to it also rebuilds
       ECO 1's layout, which release 1.4 signed off and which ECO 2 starts from.
     - serious
     - The sweep frees a held net for the disconnect and holds it again. ECO 1's
       rebuilt layout is compared with the signed-off one, or signed off again.
     - ``make eco2.edit``. ECO 1's stage ran again with the changed sweep and wrote
       a database of the same content, so its final stage did not run again and its
       final database is the one that was signed off (content stamps of make).
     - fixed
   * - G4
     - ECO 2's sign-off configuration includes the list of removed cells, which
       ``make eco2.frozen`` writes after the stage and which is not committed, so
       the configuration cannot be read and CI's function step for ECO 2 stops with
       SIGNOFF ERROR.
     - serious
     - The list that ``make eco2.frozen`` writes from the built stage is committed
       with its generator.
     - ``make checks.frozen_list.eco2``
     - fixed
   * - G5
     - No bench case checks ECO 2. The Specification refers to ECO 2's testbench
       cases and to Top floorplan, section "ECO 2", and neither exists. Nothing
       checks the edges of the table in Interface, section "Registers" (ERROR from
       edge 3 or 4, service from edge 5 or 6, the windows at A-3 and A-2), the three
       added wait states, FABRIC_STATUS through the synchronizer or the kept index
       and data. ECO 1's cases cut an access at core-clock steps of 2.5 ns and do
       not place a reset at a given ``hclk`` edge, so mutants of the ``settle``
       count and of its reset check may survive. No mutant run of ECO 2 was made.
     - minor
     - Cases that place ``core_rst_n`` and ``hresetn`` at each ``hclk`` edge around
       an access and check the outcome that the table gives, with the Top
       floorplan section written for ECO 2.
     - ECO 2's bench patch (Verification, section "ECO 2"): ``reset_window`` judges
       every access by the table, ``resets`` reads FABRIC_STATUS and LEASE at edges 1
       to 7 after each edge of ``core_rst_n``, repeats the E11 write, and covers both
       resets together and the first access after them. The Top floorplan section
       is written.
     - fixed
   * - H1
     - The far bank's links at SS were recomputed. The shares give 0.60 x 1,111 =
       666.6 ps and 0.65 x 1,111 = 722.15 ps, which leave the partition 404.4 ps
       after an input pin and 348.85 ps before an output pin, and the top 666.6 ps to
       the pins of ``u_bank3`` and 682.2 ps from them. Timed again with the flow's
       extraction, the top alone with the partition's views keeps 94.9 ps on the
       request link of ``u_bank3`` (``u_dispatch.link_data[274]`` to ``req_data[1]``)
       and 44.3 ps on its result link (``res_data[65]`` to
       ``g_link[3].u_return.head_data[65]``), the least of the eight banks. The
       partition alone keeps 72.6 ps at its ports, the least at ``res_data[70]``.
       Over both levels the bounds at the pins do not apply, and the paths through
       the pins of ``u_bank3`` keep 276.4 ps (request) and 175.5 ps (result). The
       split of 60% and 65% holds at 1.111 ns, since every side keeps a margin.
     - none
     - none
     - timing classes of runs dir_bank_900-r2 and boyle_dir_900-r3 at SS, and flat
       timing of the grade at SS
     - passes
   * - H2
     - The SRAM path was recomputed. 1,111 - 218 - 50 - 40 = 803 ps, and 781 ps
       remain after the 10% late derate on the read. The grade's constraints derate
       cell delays only, so the 50 ps setup carries no derate, where Specification,
       section "Port budgets", counts 55 ps. On run dir_bank_900-r2 at SS the
       SRAM-to-SRAM update keeps 25.0 ps, the reads into registers 29.1 ps (into
       ``u_walk.request_offset_q[7]``, classed as rebase walk) and 30.7 ps (into
       ``u_result``), and the writes from registers 36.8 ps. The SRAM clock pins
       stand 25 to 28 ps before the mean of the partition's flops at SS. At FF the
       writes hold by 27.2 ps against the SRAMs' 50 ps hold and the 10 ps
       uncertainty (``u_walk.delta_negated[1]`` to ``wd_in[113]`` of a time SRAM),
       and the reads by 176.9 ps. The budget and the tap hold.
     - none
     - none
     - timing classes of run dir_bank_900-r2 at SS, and the partition timed at FF
       with the flow's extraction
     - passes
   * - H3
     - Hold at FF between the top's tree and each partition's tree was recomputed
       from the flat arrivals. Flat timing of runs boyle_dir_900-r3 and
       dir_bank_900-r2 reads +12.8 ps inside ``u_bank0`` (``u_walk.fill_time[17]`` to
       ``u_issue.stage_base[15]``), with the flops of both levels between 242.2 and
       295.9 ps. The paths through the request pins of banks 0 to 7 hold by 48.0,
       92.5, 162.5, 188.0, 38.0, 89.1, 52.6 and 82.5 ps, and those through the result
       and credit pins by 34.5, 98.4, 148.4, 172.7, 51.1, 102.9, 22.2 and 125.7 ps,
       the least from ``u_bank6/res_data[17]`` to ``g_link[6].u_return.newest[17]``.
       The top's sign-off reads 7.1 ps at FF inside the top. At SS the latest sink is
       at 439.3 ps derated and the skew is 56.5 ps, against 595 ps and 100 ps. The
       hold margins hold.
     - none
     - none
     - flat timing of the grade at FF and SS, and sign-off of slack of run
       boyle_dir_900-r3
     - passes
   * - H4
     - The clock-gate enables of both levels were recomputed. The worst is
       ``xrs1_ready`` to ``u_response1.u_head_gate``. The gate's clock pin is reached
       at 264.0 ps at SS, 159.1 ps before the reference register of the input delay
       (423.1 ps), and the ICGx1 takes 62.7 ps of setup, so the enable has
       1,111 - 40 - 680 - 159.1 - 62.7 = 169.2 ps for its 157.3 ps path and keeps
       11.9 ps. It keeps 18.6 ps over both levels and 3.7 ps in sign-off. In the
       stage's final report ``xrs0_ready`` to ``u_response0.u_head_gate`` keeps
       21.6 ps, and every other gate of the top keeps at least 80.8 ps. Inside the partition the worst enable
       keeps 508.8 ps at SS (``u_walk.walking`` to the gate of request queue entry 3)
       and holds by 93.7 ps at FF. The enables hold, and the response heads' gates
       are the least margin of the grade's top.
     - none
     - none
     - timing classes of run boyle_dir_900-r3 at SS, flat timing of the grade, and
       sign-off of slack of run boyle_dir_900-r3
     - passes
   * - H5
     - The static drop shares were recomputed. Sign-off gave the drop as percentages of
       the nominal supply, while Specification, section "Power grid", gives the shares
       in mV at 0.63 V. The analysis gives each SRAM 7.11 to 7.16 mW, the 4.5 mW of the
       configuration added to the 2.6 mW that its Liberty view gives for the workload,
       so the partition's figure is on the safe side (6.35 mW in the same way at
       800 MHz). No sign-off of the static drop of the grade's top is on record (its
       sign-off of slack ran slack, clocks and electrical only), so the 2.4% share is
       unchecked, and the drop of the 800 MHz top, scaled to the grade's partition
       power of 32.93 mW, comes to about the share of 15.1 mV on VSS.
     - minor
     - Sign-off judges the static drop of every level at SS (``[power] corner =
       "SS"`` in the limits), so each share is one of 0.63 V: 0.6% (3.78 mV) in the
       partition and 2.4% (15.1 mV) at the top. The top's grid has M8 and M9 straps
       2.0 um wide on an 8 um pitch, which the grade's top shares.
     - sign-off (ir) of both levels of the grade at SS, with the partition's own
       sign-off report; layout trials of the 800 MHz top at SS (Top floorplan,
       section "Power grid")
     - fixed in the limits and the documents; no sign-off figure of the grade at SS
       is on record
   * - H6
     - The top's bound on the result link is ``result_link`` 722.2 ps less 40 ps
       (682.2 ps), while the partition's output budget is 722.15 ps in its
       constraints and 0.72215 ns in its sign-off port budgets. The top may use
       0.05 ps that the partition also counts on, and the section's statement that
       the three places carry the same figures is not exact.
     - minor
     - The top's constraints take 722.15 ps, or derive it from the period and the
       65% share, and the section gives 682.15 ps.
     - ``constraints/boyle_dir_900.func.sdc`` takes 722.15 ps from run boyle_dir_900-r4
       on, and the section gives 682.15 ps
     - fixed
   * - H7
     - The link split table keeps the 800 MHz estimates of 413 ps and 440 ps at the
       top, and the section says that the result link needs about 440 ps of its
       682.2 ps. On run boyle_dir_900-r3 the result link of ``u_bank3`` takes
       605.4 ps to the return register and 32.6 ps of setup, 638 ps in all: 309 ps
       through the channel's repeaters, 258 ps in the return select (a BUFx4 of
       123.2 ps and an AO332x1 of 134.5 ps), 38 ps in a hold buffer and the scan
       flop's setup. The request link takes about 572 ps. The estimates understate
       the top's part by about 160 ps on the request link and 200 ps on the result
       link, so only the measured margins show room on the top's side.
     - minor
     - The section gives the measured make-up of both links of ``u_bank3`` in place
       of the 800 MHz estimates, and its claim of room rests on those.
     - timing classes of run boyle_dir_900-r3 at SS
     - fixed in the documents
   * - H8
     - Some figures of the section differ from the runs. Timed again on the same
       databases, the top keeps 94.9 ps on the request link of ``u_bank3`` and
       44.3 ps on its result link, where the section gives 94.3 and 43.1 ps. The
       11.9 ps of ``u_response1.u_head_gate`` is the figure of the timing classes,
       and the stage's final report reads 8.3 ps on the same extraction. Counting the walk's read at 29.1 ps, an earlier SRAM
       tap would gain the reads about 4 ps before the writes became tighter, not
       3 ps. The partition's drop figure differed from its run's report. The FF
       references of 287.1 ps and about 270 ps and the -1.1 ps of run
       boyle_dir_900-r2 were not checked, since that run's top is not among the kept
       builds.
     - minor
     - The section takes each figure from the run and report that it names.
     - timing classes of runs dir_bank_900-r2 and boyle_dir_900-r3 at SS
     - fixed in the documents
   * - M1
     - In bank 4 set 8 reads of ways 0 and 1 park on their RECALLs, a miss flushes
       way 2 and a read of way 2's line parks behind it. After the writebacks the
       parked read replays as a miss and fills way 1 while its line's written-back
       data still stands in way 2. The FILL reads memory, and the read gets version 0
       where version 1 was written back.
     - serious
     - A flush writeback leaves its way flushed with the line's tag, and a miss that
       finds its own tag in a flushed way takes that way ahead of any other invalid
       way (Specification, sections "Lookup" and "Victim choice").
     - ``+test=misses``, the refill after a FLUSH and the owned-line traffic with
       its data checked, and the reference model's victim check
     - passes
   * - M2
     - A request for a line whose miss waits on a FLUSH matches no recall-buffer
       entry, because entries are compared by the line that they wait on, the
       victim's. It is looked up as a new miss, and it flushes a further owned line
       (bank 5: a second FLUSH, to core 5) or finds a free way and is answered ahead
       of the earlier request.
     - serious
     - The search also matches an entry parked under a flush by its own line, so the
       request parks behind the miss with no message and replays after it
       (Specification, section "Recall buffer").
     - ``+test=review_cases``, a second read under a miss's FLUSH in bank 5
     - passes
   * - M3
     - A read parks on a line owned by another core, and software then clears
       CONTROL.enable. The closed ports take no WRITEBACK, so the owner's writeback
       never enters and the read is not answered while enable stays 0, although
       requests already taken must be answered.
     - serious
     - Once the ports have opened after a core reset, a closed port still takes
       every request and answers READ and WRITE with RETRY, so no offered request
       holds a writeback back (Specification, section "Top", and Interface,
       section "Registers").
     - ``+test=registers``, a read parked when enable is cleared must be answered
       with the owner's data while the ports stay closed, with a READ or WRITE
       offered on each channel ahead of the owner's writeback (banks 0 and 3, the
       writeback on either channel); the offered requests must get RETRY
     - passes
   * - M4
     - A core reset 2,835 ps long falls 429 ps after the address edge of a CONTROL
       write of 1. The register port sees the reset two or three ``hclk`` edges
       late, the core side has left its reset by then, takes the request and
       performs the write, and the port answers ERROR afterwards. CONTROL reads 1
       after the reset, and the ports open after the clear without MTIME written.
       LEASE and MTIME writes are kept in the same way.
     - serious
     - A handshake of two flags, ``reset_pending`` and ``core_reset_seen``, each
       through a two-flop synchronizer. The core side serves no access after a core
       reset until the port has shown that it saw that reset, and FABRIC_STATUS[0]
       reads the OR of the port's reset flags (Specification, section "Top").
     - ``+test=reset_window``, 28 writes of CONTROL, LEASE and MTIME cut by short
       core resets
     - passes; no timed gate-level run of a top built from the current RTL
   * - M5
     - A pending mark names a way that its line has left. After a flush writeback
       and the refill of that way by another line, a re-park that makes the entry
       unready again marks the new line's way, and a miss skips it (set 210: the
       line in way 1 is marked, and the FLUSH goes to way 2).
     - minor
     - Each entry's way is written again by every lookup that changes its line's
       entries, to the way that the line holds after that lookup, or none
       (Specification, section "Recall buffer").
     - the review's probe bench, which is not kept: no stale mark and no changed
       victim, against 48 and 16 on the RTL of commit db46a66. No run of
       Verification aims at this case.
     - fixed
   * - M6
     - A writeback makes a line's entries ready, and the line's way loses its pending
       mark before they replay. A miss takes the line as an owned victim and sends a
       FLUSH, and a later replay for the line parks owned and sends a RECALL, two
       recalls for one line with no writeback between them (set 200: FLUSH and then
       RECALL of one line to core 10).
     - serious
     - Every entry that holds a way marks it, ready or not, until it leaves the buffer,
       so a line with parked requests is never a victim (Specification, section
       "Recall buffer").
     - the review's probe bench, which is not kept: no second recall, against 8 on the
       RTL of commit db46a66. No run of Verification aims at this case.
     - fixed
   * - M7
     - A FILL can read memory before an earlier eviction of the same line from another
       place has landed, because Interface orders the data array's commands only per
       place and the block has no completion input. With a data array that delays
       fills, a line evicted moments before (after a flush writeback, or as a shared
       line whose data was written back) is refilled with stale data. The RTL before
       the mends of rows M1 to M6 has the same weakness.
     - serious
     - The block has no completion input, so the order is a rule of the data array:
       a FILL loads a line from memory only after every earlier command that
       evicted that line's data has written it to memory, on either slot
       (Interface, section "Rules for the cores, crossbar and data array").
     - ``+test=review_cases``, a refill of a line evicted after a recall and after a
       flush writeback, with slot-0 commands 60 cycles late, at read gaps of 2 to 7
       cycles, in banks 4 and 0
     - passes
