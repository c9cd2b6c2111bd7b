RTL freeze
==========

The RTL is frozen at commit 43ff2be, the last commit that changed a file under ``rtl/``. Both levels
were routed and signed off once on it (``signoff.rst``), and flat timing over both levels was run on
it (``flat_timing.rst``). A later change to the RTL needs a reason from a report, a review or a
failing test, and goes through the same review as the plan.

==================  ===========================  ===========================
Figure              dir_bank (run dir_bank-r6)   boyle_dir (run boyle_dir-r7)
==================  ===========================  ===========================
Outline             79.974 x 172.0 um            379.836 x 551.62 um, L with
                                                 a 171.9 x 355.9 um notch
Die area            13,756 um2                   148,338 um2
SRAMs               4, 5,618 um2                 32 in the eight partitions
Standard cells      23,520, 3,815 um2            27,689, 3,980 um2
Registers           4,667                        4,653 at synthesis
==================  ===========================  ===========================

Over both levels the design holds 215,849 cells (the top's and eight partitions').

Release 1.1 keeps this RTL. Its floorplan work weighed changes to the top's links and return path
that would have taken a 12 um spine (run boyle_dir-r12, Top floorplan, section "Channels"), and none
of them brings the spine's exits within their budget, so no RTL change was made and the testbench of
release 1.0 stands unchanged.

Release 1.2 declares the RTL frozen again at 43ff2be. Its one candidate change, two-beat links
between the top and each bank with two scan chains a bank, was built as a patch and judged at
placement (run boyle_dir-r18, after runs boyle_dir-r9 and boyle_dir-r12). It passes the testbench but
still overflows a 12 um spine, because the storage that a link without ready needs stays in the top,
and its review left open a throughput case, unbounded waits for the time updates and chains three
times their target length (rows N3, N4 and N8 of the review table). The patch stays in
``flow/trials/spine12_links`` and is not part of the design.
