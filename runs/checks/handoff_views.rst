Hand-off views
==============

``make handoff`` built the views of both levels from the final databases of runs dir_bank-r7 and
boyle_dir-r17 into ``build/handoff``, and ``make handoff.check`` read them back, one session a level
and one for each constraint file. All 126 items passed, 61 for the partition and 65 for the top. The
constraint files are written by the timer on each final layout, one a level, mode and corner, with
every port delay's reference pin resolved, and source nothing. The folder holds 528 MB, most of it
the top's GDS (102 MB) and its three SPEF files (one extraction copied to each corner).

Clock-tree latency of ``core_clk`` in the views, at the smallest input slew of the table:

=========  ==========  ==========  ==========
Level      SS (ps)     TT (ps)     FF (ps)
=========  ==========  ==========  ==========
dir_bank   201.7       159.5       139.5
boyle_dir  425.3       333.7       289.4
=========  ==========  ==========  ==========

The read-back was seen to fail. On a copy of an earlier hand-off folder with four faults (the
``hclk`` latency group taken out of the top's FF view, a shift constraint on a port that does not
exist, the partition's TT parasitics deleted and the top's GDS swapped for the partition's), it
failed these items and exited 2::

    FAIL gds boyle_dir structures
    FAIL sdc boyle_dir shift
    FAIL liberty boyle_dir_ff hclk latency
    FAIL file dir_bank/dir_bank_tt.spef
    FAIL spef dir_bank tt header

The notch item failed on the abstract of the earlier top run boyle_dir-r8, whose obstructions still
covered the notch::

    read-back of boyle_dir failed on 1 items: lef boyle_dir notch

The constraint items were seen to fail on the constraint files of release 1.0, which source the
sign-off command's helper and a file of the checkout (19 items failed, for example ``FAIL sdc
boyle_dir.func.sdc self-contained: sources a file; names /opt/signoff; 24 of 24 port delays without
a reference pin``), and on a resolved partition file with one reference pin taken out (``1 of 394
port delays without a reference pin``).

Not checked by the read-back: the GDS against the abstract's pins, the Liberty arcs against the
flat timing figures, and the reference pins against those that the sign-off command picks. The
notch pins are reached by a stand-in data array's route in the notch routing trial
(``make checks.notch_trial``), not by the data array's own abstract or router.
