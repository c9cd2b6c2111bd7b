Partition port budgets
======================

Every port of ``dir_bank`` is timed against ``core_clk`` at the mean clock arrival of the
partition's registers, at SS (0.63 V, 100 C) with 5% on-chip variation. The partition and the
top share each 1,250 ps cycle on the two links between them. The request link runs from the
top's hash register (edge 2 of the pipeline) to the bank input queue (edge 3), and the result
link runs from the bank result register (edge 5) to the top's return register (edge 6). Both
cross the top's channels, which are up to about 500 um long to the farthest bank.

Budgets
-------

An input delay is the time that the top uses before the signal reaches the partition pin. An
output delay is the time that the top needs after the pin. The shares are fractions of the
period of the mode, so the shift budgets follow from the same shares at 10 ns.

====================================================  ==========  =====  ===========  ===========
Ports                                                 Direction   Share  func (ps)    shift (ps)
====================================================  ==========  =====  ===========  ===========
``req_valid``, ``req_data``, ``res_credit``,          input       60%    750          6,000
``recall_credit``, ``rst_n``
``res_valid``, ``res_data``, ``req_credit``,          output      65%    812.5        6,500
``wb_credit``
``scan_in``, ``scan_out``                             both        50%    625          5,000
====================================================  ==========  =====  ===========  ===========

Every budget is a maximum, and every minimum is 0. Each input is driven by a BUFx4 (RVT) and each
output loads 5 fF. ``scan_en`` is held by case analysis (0 in func, 1 in shift) and ``core_clk`` is
the clock, so neither has a delay.

The partition's own share is what the setup uncertainty of 40 ps leaves of the cycle:
1,250 - 750 - 40 = 460 ps from an input pin to its flop, and 1,250 - 812.5 - 40 = 397.5 ps from
the clock to an output pin. Seen from the top, the request link must reach the partition pin within
750 ps of the clock edge at the hash register, and the result link has 812.5 - 40 = 772.5 ps from
the partition pin to the return register. The top's constraints state both bounds without clock
latency, so on the result link the uncertainty is counted on both sides.

The same figures stand in three places, and they agree:

==============================  ===============================  ===========================  ==========================
Ports                           Partition's constraints          Sign-off port budgets        Top's functional
                                                                                              constraints
==============================  ===============================  ===========================  ==========================
request link inputs             0 to 750 ps (func),              0 to 0.75 ns (func),         at most 750 ps to the pin
                                0 to 6,000 ps (shift)            0 to 6.0 ns (shift)
result link outputs             0 to 812.5 ps (func),            0 to 0.8125 ns (func),       at most 772.5 ps from the
                                0 to 6,500 ps (shift)            0 to 6.5 ns (shift)          pin
scan ends                       0 to 625 ps (func),              0 to 0.625 ns (func),        not bounded at the pin
                                0 to 5,000 ps (shift)            0 to 5.0 ns (shift)
drivers and loads               BUFx4 (RVT), 5 fF                BUFx4 (RVT), 5 fF            BUFx4 (RVT), 5 fF at the
                                                                                              top's own ports
==============================  ===============================  ===========================  ==========================

Derivation
----------

The top's wire dominates both links. On M4 and M5 the kit gives about 20 ohm/um and
0.18 fF/um, so 500 um unbuffered is about 10 kohm and 90 fF, near 350 ps. Buffered in five
100 um segments with BUFx4 at SS, each segment takes about 60 ps, which gives 300 ps for the
channel.

Request link at the top:

=========================================  =========
Item                                       ps
=========================================  =========
Hash register clock to output (SS)         60
500 um buffered channel                    300
5% late derate on both                     18
Skew, spine register to partition port     35
Total                                      413
Budget (60% of 1,250)                      750
=========================================  =========

The remaining 337 ps cover the hash select logic that the top may put behind its register and
the routing detours of the L-shaped outline. Inside the partition every input is registered at
the boundary or passes at most two levels of logic before a flop, and these flops stand in the
east strip beside the pin band, so the 460 ps left after uncertainty are more than enough.

Result link at the top:

=========================================  =========
Item                                       ps
=========================================  =========
500 um buffered channel                    300
Return select over eight banks (4 levels)  100
5% late derate                             20
Return register setup                      20
Total                                      440
Budget (65% of 1,250, less 40)             772.5
=========================================  =========

Inside the partition every output is driven straight from a flop in the east strip next to the
pin band. Its clock to output and the output buffer take about 100 ps of the 397.5 ps that
remain.

The minimum delays are 0 on every port, which asks the partition to hold each input for the
full hold time itself and leaves the top's hold repair to its own side of the link.

Results
-------

The partition meets every budget in its sign-off run on dir_bank-r8, with a setup slack of 33.4 ps at
SS and a hold slack of 12.4 ps at FF. Over both levels, with the top's constraints and the
partition's final netlist and parasitics under each instance, the flat timing check on run
boyle_dir-r22 with dir_bank-r8 meets setup by 36.2 ps at SS and hold by 12.5 ps at FF, so the two
shares fit the cycle together. Sign-off of that top finds its port registers within 31.0 ps of their
mean clock arrival at SS, against a limit of 5% of the period (62.5 ps).

900 MHz grade
-------------

The grade runs ``core_clk`` at 1,111 ps with the same uncertainty (40 ps setup, 10 ps hold) and
5% OCV, and the neighbours keep their port budgets in absolute time, so each port path of the top
loses the whole 139 ps. The request and result links are split again between the top and the
partition inside 1,111 - 40 = 1,071 ps.

Link split
~~~~~~~~~~

The grade keeps the shares of 60% and 65%. Both levels keep room on each side of the split at the
shorter cycle, so moving it would only take margin from one side to give it to the other.

==================================  =====================  =====================
Figure                              Request link           Result link
==================================  =====================  =====================
Partition budget (share)            666.6 ps (60%)         722.15 ps (65%)
Partition's own share               1,111 - 666.6 - 40     1,111 - 722.15 - 40
                                    = 404.4 ps             = 348.85 ps
Top's bound at the pin              666.6 ps to the pin    722.15 - 40 = 682.15 ps
                                                           from the pin
Top's far bank ``u_bank3``, SS      617.7 ps to the pin,   572.6 ps to the register,
                                    3.1 ps left            48.6 ps left
Partition's least margin, SS        176.6 ps               75.0 ps
==================================  =====================  =====================

The estimates of the 800 MHz derivation above (413 and 440 ps) leave out the repair's slew buffers,
the hold buffers and the return select's real depth, and the grade's layouts take more. On run
boyle_dir_900-r8 the result link of ``u_bank3`` takes 393 ps through the channel's repeaters and
slew buffers and 179 ps in the return select (an AO332x1) before the return register, and the
request link 618 ps. Inside the partition every input is taken into a flop at the east strip and
every output leaves a flop there, so the 404.4 and 348.85 ps hold the clock to output, a few gates
and the pin buffer with room.

The top's figures are its worst link paths, timed alone with the partition's views in the flow's
final stage (run boyle_dir_900-r8). The partition's figures are those of run dir_bank_900-r3, from
its sign-off for the result link and from the partition inputs check with sign-off's driving cell
for the request link. All are at SS. The far bank at the end of the short leg keeps the least of the
eight banks on both links, and its request link is the worst path of the grade's top, with 6.1 ps in
the top's sign-off.

Budgets of the grade
~~~~~~~~~~~~~~~~~~~~

=================================================  ========  ======================  ===========
Ports                                              Share     func (ps)               shift (ps)
=================================================  ========  ======================  ===========
``req_valid``, ``req_data``, ``res_credit``,       60%       666.6                   6,000
``recall_credit``, ``rst_n``
``res_valid``, ``res_data``, ``req_credit``,       65%       722.15                  6,500
``wb_credit``
``scan_in``, ``scan_out``                          50%       555.5                   5,000
=================================================  ========  ======================  ===========

The shift budgets are the 800 MHz ones, since shift runs at 10 ns in both grades, and the grade
reads the same shift constraints. The grade's partition constraints
(``constraints/dir_bank_900.func.sdc``), its sign-off port budgets (``signoff/dir_bank_900.toml``)
and the top's bounds (``constraints/boyle_dir_900.func.sdc``, ``request_link`` and
``result_link``) carry the same figures.

SRAM path and early tap
~~~~~~~~~~~~~~~~~~~~~~~

The lookup's update reads a time or tag SRAM and writes the other arrays in the same cycle. Its
budget is 1,111 - 218 - 50 - 40 = 803 ps before OCV for the compare, the update and the wires,
against 942 ps at 800 MHz. With the SRAMs' 10% late derate on the 218 ps read, 781 ps remain. The
SRAM views are typical only, so the figure is an estimate.

The SRAM clock pins keep their early tap of 35 ps. The tap moves time from the paths into the
SRAMs to the paths out of them. On run dir_bank_900-r2 the reads into registers keep 29.1 ps (into
the walk) and 30.7 ps (into the result), and the writes from registers 36.8 ps, so a later tap would
take time from the reads, the tighter side, and an earlier one would gain the reads about 4 ps
before the writes became the tighter side. An SRAM-to-SRAM path is launched and captured on the same tap and keeps 25.0 ps. The tap
also covers the SRAMs' 50 ps hold at FF, which does not depend on the period.

Top ports
~~~~~~~~~

Counted from the top's mean clock arrival M, the grade leaves each input 1,071 - D after its
budget D and each output the same before it:

===================================  ========  ====================
Ports                                D (ps)    Left to the top (ps)
===================================  ========  ====================
crossbar requests and ready inputs   680       391
crossbar outputs                     625       446
data-array commands                  440       631
owner recall                         560       511
AHB-Lite (``hclk``, 5 ns)            2,000     2,960
===================================  ========  ====================

Every input is taken into a flop next to the spine and every output leaves one, so the 391 ps of
the crossbar inputs are the binding figure. The ready inputs of the response channels also reach the
clock gate of the response head, whose enable must settle before the gate's own setup. On run
boyle_dir_900-r8 that enable keeps 64.4 ps in the flow's final stage
(``u_response0.u_head_gate.u_icg_split1``). The scan chain ends keep the 125 ps budget of the
800 MHz grade in functional mode, where they carry nothing.

Hold between the trees
~~~~~~~~~~~~~~~~~~~~~~

The top's tree and each partition's tree are built apart and meet at the partition clock ports, so
the hold of every link depends on how the two line up at FF. The grade keeps the 800 MHz hold margin
of the top's repair (13 ps) and of the partition's (10 ps). The link paths leave and enter flops at
both ends, so a link has at least a register's clock to output and its wire against the difference
of the two trees. Flat timing over both levels is the check, since neither level's own sign-off
sees the other's tree. On runs boyle_dir_900-r8 and dir_bank_900-r3 it reads hold +11.9 ps at FF
on the top's output ``xrs1_data[9]`` and +12.5 ps inside every partition
(``u_ingress.u_request_queue.entry_valid[1]`` to ``read_index[0]``), with the sinks of both levels
between 227.7 and 274.4 ps.

Flat timing counts the top's port budgets from the mean arrival of every flop, the partitions'
included. At FF that reference lay about 17 ps after the top's own flops (287.1 ps against about
270 ps on run boyle_dir_900-r2, whose tree run boyle_dir_900-r3 kept), which the top's sign-off
takes. The top's output ports therefore
hold to a minimum output delay of -15 ps in the top's repair round, on top of its 13 ps margin, which
brought the flat hold of ``xrs0_data[89]`` from -1.1 ps (run boyle_dir_900-r2) to a pass.

Clock-gate enables
~~~~~~~~~~~~~~~~~~

A clock gate's enable is captured on the gate's own clock pin, which the tree reaches earlier than
the flops that the gate drives, so an enable has the cycle less the gate's insertion below those
flops and its setup. On run boyle_dir_900-r8 (flow's extraction) the tightest gate at the top is
bank 7's dispatch gate (``u_dispatch.g_bank[7].u_gate.u_icg_split1``) with 61.6 ps, and the response
heads' gates keep at least 64.4 ps (above). The tightest enable inside the partition keeps 508.8 ps
on run dir_bank_900-r2 (review row H4).

Static drop
~~~~~~~~~~~

Sign-off judges the drop of every level at SS (0.63 V, 100 C). The grade shares the 3% of each rail
as 0.6% of 0.63 V (3.78 mV) in the partition and 2.4% (15.1 mV) at the top, where the 800 MHz block
has 1% (6.3 mV) and 2% (12.6 mV). Each SRAM is taken at 4.5 mW, its 4 mW at 800 MHz scaled with the
clock. Sign-off's analysis adds each SRAM's own Liberty power for the workload to that figure (about
7.1 mW an SRAM in all).
