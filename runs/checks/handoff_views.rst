Hand-off views
==============

``make handoff`` built the views of both levels from the final databases of runs dir_bank-r7 and
boyle_dir-r11 into ``build/handoff``, and ``make handoff.check`` read them back, one session a
level. All 74 items passed, 35 for the partition and 39 for the top. The folder holds 555 MB, most
of it the top's GDS (108 MB) and its three SPEF files (93 MB each, one extraction copied to each
corner). Each timing view took about 3 s (partition) and 5 s (top) in a session of its own.

Clock-tree latency of ``core_clk`` in the views, at the smallest input slew of the table:

=========  ==========  ==========  ==========
Level      SS (ps)     TT (ps)     FF (ps)
=========  ==========  ==========  ==========
dir_bank   201.7       159.5       139.5
boyle_dir  422.4       341.3       301.8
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

Not checked by the read-back: the GDS against the abstract's pins, the Liberty arcs against the
flat timing figures, and whether a chip-level router reaches the notch pins through the 0.1 um
between them and the notch edge, which the abstract's obstructions cover.
