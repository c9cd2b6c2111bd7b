boyle_dir-r18: a 12 um spine with two-beat links
================================================

This is the third attempt at a 12 um spine, after runs boyle_dir-r9 and boyle_dir-r12. It repeats
attempt a of run boyle_dir-r12 with narrower links, as planned in Top floorplan, section Channels,
subsection "Narrower links". The partition built for it is called dir_bank-r8 below. Requests take
two beats on 47 wires (valid and 46 bits) and results two beats on 44 (valid and 43). Each bank has two scan chains
instead of six, and the top keeps fewer return entries. The RTL change is applied as a patch to a copy
of the committed files, the partition is rebuilt to its final views on an outline sized for the new
RTL, and the top is placed with a 12 um spine, 8 um channels between the columns, the release's bank
turns and the spine fence. The top was judged at placement by the global router with a fifth of every
layer held back (``reports/3_place.channels``), like r12, and was not routed further.

RTL
---

The patch changes the RTL of both levels (43ff2be) and the two scan-shift benches. The locked
testbench checks the hit latency exactly (7 edges for a hit, 8 for a miss), so both links were made
latency neutral.

=======================  ============================================================================
Beat                     Fields, from the top bit down
=======================  ============================================================================
request, first           kind 2, channel 1, op 2, tag 22, set 8, vdiff 11 (46 bits)
request, second          zero 1, core 7, txn 6, pts 32
update                   kind 2, zero 12, time 32 (LEASE in the low 16 bits)
response, first          kind 3, channel 1, op 3, core 7, data 1, read_command 1, set 8, way 3,
                         wts[31:16] (43 bits)
response, second         txn 6, wts[15:0], rts[15:0], carry into rts[31:16] 1, zero 4
fill, accept, parity     kind 3, channel 1, set 8, way 3, tag 22, zero
recall                   kind 3, op 2, owner 7, set 8, tag 22, zero
mts                      kind 3, mts 32, walk bit, zero
=======================  ============================================================================

The bank issues its lookup on the first request beat, also when the request bypasses the empty queue,
and computes the offsets of pts from the bank base in the update cycle from the second beat, in
parallel with the SRAM read. The top starts no frame to a bank whose link carries a second beat. A
response's first beat reaches the top's head at the edge where the whole beat did, the beat decision
reads only the heads, and the second beat joins the response as it enters the output register,
straight from the link or from a second-beat register when the head has waited. The result link has
no ready, so the top must hold every result that the bank has credit for. The credit round trip is
five cycles and a bank sends a result every four cycles at the workload's rate, so the bank has two
result credits and the top keeps one backing entry of two beats beside each head (175 flops a bank,
against 248). The bank's ring keeps four results and gains a 38-bit second-beat register.

On seed 1 all eleven runs of the testbench pass on the patched RTL in the simulator. The figures
against the release RTL:

====================================  =======  ======
Figure                                43ff2be  trial
====================================  =======  ======
hit latency (edges)                   7        7
requests per 1,000 cycles, spread     2,000    2,000
requests per 1,000 cycles, random     1,798    1,424
miss requests per 1,000 cycles        1,052    976
owned writes per 1,000 cycles         433      401
====================================  =======  ======

A request to a bank whose link carries a second beat waits in its ingress register, which costs the
random-bank figure 21%. The design review of the plan found a spread pattern that does the same at
full rate (row N3 of the review table).

Synthesis of the patched RTL gives the partition 19,677 cells, 4,656 registers and 8,624.5 um2
(19,690, 4,667 and 8,631.4 on 43ff2be) and the top 14,636 cells, 3,815 registers and 2,166.0 um2
(15,552, 4,653 and 2,393.9). The top loses 9.5% of its area. The heads and one backing entry a bank
stay in the top, and the second request beat leaves from one register for each request channel.

Build
-----

The trial stands in ``flow/trials/spine12_links``: the RTL patch, the partition settings, the top
settings and the make include. ``make trial.spine12_links THREADS=6`` copies the committed files to
``build/trial_spine12_links/src``, applies the patch there, and runs the partition to its final
database, stream and views, then the top's synthesis, floorplan and placement and the placed picture,
in the copy's own build folder. ``make trial.spine12_links.dry`` stops at both floorplans, with the
partition's abstract taken from its floorplan.

The partition's outline follows from its rows. They hold 7,027 um2 at 77.976 um and gain 171.45 um2
for each um of width, and the final cell area was 1.270 times the synthesized cell area less the
arrays on run dir_bank-r7. Synthesis of the new RTL gives 8,624.5 um2 and 4,656 registers, so the 54%
target after routing takes 78.22 um, and the outline is 78.246 x 172.0 um (13,458 um2). The 102
signal pins stand three tracks apart from 2.0 to 16.6 um on the east edge. The two chains hold 2,328
flops each.

Partition dir_bank-r8
---------------------

==========================  ==============  ==============
Figure                      dir_bank-r7     this run
==========================  ==============  ==============
Outline (um)                77.976 x 172    78.246 x 172
Signal pins                 199             102
Utilization, placed         53.3%           52.5%
Utilization, final          54.5%           53.5%
Cells, final                24,368          23,679
Cell area, final (um2)      3,826           3,784
Setup WNS at SS, final      20.0 ps         23.5 ps
Hold WNS at FF, final       11.8 ps         12.7 ps
Router violations           0               0
==========================  ==============  ==============

The final stage reads 23.5 ps of setup and 32.9 ps of hold at SS, and 242.0 ps and 12.7 ps at FF, on
its own extraction. The flops see the clock 184.1 to 201.5 ps after the port at SS.

Top
---

With the new partition the box is 348.9 x 551.6 um (192,487 um2) and the vertical channels are
7.992 um wide. The banks take the release's orientations (R180 for banks 0, 1 and 5, MY for the rest),
and the 50 test pins stand at x = 100.2 to 175.8 um under bank 1. Synthesis gives 14,636 cells and
3,815 registers (15,552 and 4,653 on the release RTL).

=================================  ======  ======  ======  ========  ==========  =====  =====  ======  =========
Layout                             Spine   North   Middle  Vertical  Partitions  North  South  Spine   Placement
                                   gcells  gcells  gcells  gcells    gcells      exit   exit   tracks  WNS (ps)
=================================  ======  ======  ======  ========  ==========  =====  =====  ======  =========
r16, 24 um (release)               913     0       0       0         0           1,083  711    1,541   69.2
r12 a, 12 um, release links        10,673  82      0       0         9,244       779    599    771     9.6
this run, 12 um, two-beat links    10,569  7       0       1         9,390       618    545    771     -48.2
=================================  ======  ======  ======  ========  ==========  =====  =====  ======  =========

The south channel has none over capacity. The router's total congestion reads 75,874 against
179,253 on r12 a and 1,282 on r16, and the wire is 641,027 um (934,207 on r12 a, 644,293 on r16). The
worst gcells read 600% in the spine and in the partitions. The router's summary::

    [WARNING GRT-9012] 4% of the die asks for more than detailed routing can fill, up to 451% near
    (12.5, 308.9) um. With 45224 tracks over 115% and 18660 gcell edges short of free tracks ...

The exit crossings split as follows (link, port, logic):

========================  =================  =================
Layout                    North exit         South exit
========================  =================  =================
r16, 24 um                297, 220, 566      81, 68, 562
r12 a, 12 um              188, 138, 453      32, 181, 386
this run                  238, 46, 334       18, 160, 367
========================  =================  =================

The top's logic cells in the spine take 2,891 um2 of its 5,768 um2 of rows (50%), or 3,007 um2 with
the taps and end caps, against 3,216 um2 on r12 a. Another 111 um2 of repair buffers stand in the
channels. Of the 81 endpoints that miss setup, 40 are registers of the two response outputs, 18 of the
slice time and 12 of the command. The worst path (-48.2 ps) runs from the head of bank 0's return
buffer (y = 285.7 um) through the response select to the pop of bank 3's return buffer (y = 64.5 um),
and its last 450 ps are four buffers and a gate along that wire.

The project's cell census (``scripts/cell_census.py``), run on the synthesized and placed netlists of
this run and of the release layout (boyle_dir-r16 and r17 share their placement), sorts the top's
cells by origin at placement:

==========================  ==================  ==================
Class                       release, cells      this run, cells
                            (um2)               (um2)
==========================  ==================  ==================
synthesized logic           10,883 (1,044.2)    10,805 (1,062.1)
synthesized scan flops      4,643 (1,697.8)     3,805 (1,392.4)
synthesized plain flops     10 (3.6)            10 (3.6)
port buffers                649 (47.4)          599 (43.8)
scan_en buffer tree         325 (32.6)          258 (25.2)
test_mode buffer tree       4 (0.3)             9 (0.7)
timing and design repair    6,208 (485.7)       5,663 (471.9)
tie cells split per load    51 (2.2)            50 (2.2)
total                       22,773 (3,313.7)    21,199 (3,001.8)
==========================  ==================  ==================

The repair at placement (3,894 rebuffer, 1,348 load_slew, 308 max_length and 113 fanout cells in this
run) is of the same size as the release's, since the links still run the length of the spine. The
routing stage's repair, about 10,300 slew buffers on the release layout, was not reached.

.. image:: ../doc/images/boyle_dir_r18_placed.png
   :width: 350

The placed top of this run near the spine, drawn by ``make trial.spine12_links`` (its picture step,
``flow/boyle_dir/picture.tcl``), beside bank 4. The top's cells fill the 12 um spine on the left.

Cause
-----

The exits carry 161 (north) and 54 (south) fewer nets than on r12 a, but the overflow is unchanged.
Of the spine's gcells over capacity, 71% lie between y = 250 and 450 um, north of the response pins,
and they hold 83% of the excess tracks. The rest spread from y = 100 to 500 um. Of the partitions'
9,390, 9,094 are horizontal edges over the west column, 8,443 of them within 25 um of its west edge
and 6,441 over bank 4. There the router jogs between the spine and M7 over the partition and finds no
horizontal track.

The top logic still fills the spine from end to end, as dense as a partition, so its per-bank logic
cannot stay where its links arrive. The return buffers of banks 1 to 4 sit with their medians at
y = 378 to 428 um, about 190 to 230 um north of where their links arrive (the middle channel for
banks 1 to 3, the pin band at y = 198 to 212 um for bank 4), beside the recall select (median 404 um)
and the return select (515 um). A second global route of the saved placement
traced their result links. Those of banks 2 and 3 come up their own vertical channels, run west along
the middle channel and then north, and at y = 300 um 34 and 28 of their 44 wires are on M7 over
bank 4, which the exit count does not see. Bank 1's cross that height with 27 wires in the spine and
10 over bank 4. The north half of the spine therefore carries these links, the links of banks 5 to 7
and the logic's own nets between the return buffers and the response select. Each exit still carries
545 to 618 nets against 771 tracks, of which about 470 are usable beside the straps and vias, and
the logic's own nets remain over half of each cut. The two-beat links leave the 12 um spine short of
tracks for the same reason as r12.

No trial setting was found wrong (the fence, the bands and the orientations follow the release's
rules), so no second placement was run.

What was weighed
----------------

=============================  =========  ====================================================================
Change                         Taken      Reason
=============================  =========  ====================================================================
narrower request link          yes        two beats on 47 wires, latency neutral
narrower result link           yes        two beats on 44 wires, latency neutral
two scan chains a bank         yes        4 wires a bank instead of 12, chains of 2,328 flops
per-bank storage into the      in part    the beat decision reads the eight heads in one cycle, so each head
partition                                 stays beside it; a head in the partition puts its pop across the link
                                          in the same cycle (200 ps short, Top floorplan, section "Spine
                                          placement") or adds a request and grant round trip against the exact
                                          7-edge hit; the result link has no ready, so one backing entry a
                                          bank stays for the five-cycle credit loop; the two backing entries
                                          and half of each link register left the top
bank 2 on the middle channel   no         the south exit carries 18 link nets of 545, so the turn would move
                                          almost nothing out of that cut
planned link repeaters         no         the overflow is in the placement's global route, before any repair,
                                          and a repeater takes no wire out of a cut
M7 over the west column for    no         the router already runs the links of banks 1 to 3 there, and 8,443 of
north-bound links                         the partitions' overflowing gcells lie within 25 um of the spine
=============================  =========  ====================================================================

Not checked
-----------

* The top was not taken past placement, and no sign-off check was run on either level.
* The testbench ran on the patched RTL once each, on seed 1 in the simulator. It was not run on the
  trial's netlists or through the sign-off command, and the pipeline model was not changed or run.
* The project's floorplan check on the partition's placement fails three items. Utilization reads
  52.5% against 53 to 55%, since the outline was sized for 54% after routing and the final cell area
  came out 1.259 times the synthesized area (1.270 on dir_bank-r7). An outline of about 77.83 um would
  meet both. The chain items fail because two chains of 2,328 flops stand against the limit of 800,
  and because the check reads the chain count from the release settings (6).
* The 141 recall and register pins still stand from x = 1.0 to 21.3 um, so 9 um of them lie under
  bank 0, east of the 12 um spine.
* The spine keeps the release grid's narrow M7 straps at 2.04 and 9.54 um beside the pair at 5.74 and
  10.74 um. The strap at 2.04 um was not in r12 a.
* The scan shift of the new chains and the equivalence of the new netlists were not run.
