boyle_dir-r17: the top's hold margin set from the extraction gap
================================================================

Run boyle_dir-r16 signed off with +2.5 ps of hold at FF, on return buffer 2 (backing entry to head
register). The flow's repair works on the layout tool's parasitics, and the sign-off command extracts
the same layout with OpenROAD's extractor, which made that path 7.6 ps worse (Sign-off runs, section
"Release 1.1"). The top's flow margin of 5 ps was smaller than that gap. This run sets the top's hold
margin from it: 5 ps kept in hand at sign-off plus the measured 7.6 ps, rounded up to 13 ps
(``hold_margin`` in the top's settings, read by the tree, routing and repair-round stages). Nothing
else changed. RTL 43ff2be, partition of run dir_bank-r7, placement identical to r16.

The run went to GDS from an empty build folder at eight threads. Sign-off was run on the final layout
with ``--only slack,clocks,electrical`` (all passed); the whole sign-off of this layout is the
release run.

===========================================  ==========  ==========
Figure                                       r16         r17
===========================================  ==========  ==========
flow, final stage, hold at FF (ps)           +6.3        +13.1
sign-off hold, FF (ps)                       +2.5        +10.5
sign-off hold, TT (ps)                       +13.8       +21.2
sign-off hold, SS (ps)                       +26.3       +33.3
sign-off setup, SS (ps)                      +47.2       +43.8
top cells, final                             33,484      34,718
top hold buffers (share of cell area)        1.92%       2.24% (1,214)
routing stage, spine gcells over capacity    3,370       1,547
router markers after detailed routing        0           0
===========================================  ==========  ==========

The worst sign-off hold end at FF is now on return buffer 1, again a backing entry to its head::

    Startpoint: g_link[1].u_return.older[78]$_DFF_P_
    Endpoint: g_link[1].u_return.head_data[78]$_DFF_P_
                                            0.0105   slack (MET)

The flow's final stage reads 13.1 ps and sign-off 10.5 ps at the worst end, so the gap at the ends
that bind is now 2.6 ps, and the sign-off hold keeps more than the 5 ps that the margin was meant to
hold. The margin costs 322 more hold buffers at the top than r16 and 3.4 ps of setup.
