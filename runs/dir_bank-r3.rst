dir_bank-r3: outline from the placed area
=========================================

Run dir_bank-r2 placed 3,216 um2 of cells on the 72 um outline, 48.4% against the target of
54%. With about 5% more for the clock tree and hold repair the outline was narrowed to
69.66 um, as the floorplan document derives, which shortens the east strip to 15.8 um. The RTL
is still bf7a383.

=============  ===========  ===========
Figure         r2 (72 um)   r3 (69.66 um)
=============  ===========  ===========
WNS (ps)       -60.2        -97.4
TNS (ps)       -6,196       -12,352
Hold (ps)      -4.8         -8.0
Cells          21,337       21,214
Utilization    48.4%        51.5%
SLVT share     21.4%        19.6%
=============  ===========  ===========

The worst paths fall in three groups:

::

    res_ready -> u_issue.version_valid$_DFFE_PP_/D                        -98.5
    u_arrays.g_half[1].u_time.u_macro -> same array, wd_in[110]           -86.3
    u_arrays.g_half[*].u_time.u_macro -> u_result.entry[0][32]$_DFFE_PP_/D  -72.3

``res_ready`` arrives at 750 ps (60% of the cycle, as for the request link) and passes about
twenty levels of issue logic, through the pts and lease offset adders, to the issue registers.
It is a handshake input that the top can drive from a register, so it can either arrive earlier
(a budget of about 40%) or be registered at the partition edge. That decision belongs to the RTL
and the top together, and it is left open here.

The one-cycle update from the time arrays back to their own write data misses by 86 ps, and the
array read into the result register by 72 ps, with ideal clocks. The clock tree is planned to
clock the arrays 30 to 40 ps ahead of the flops, which gives the write data that much more
time, but it moves the miss onto the read side.

The check target passed (constraints, arrays, supplies, placement) and the placed netlist was
proved equal to the RTL. Hold, the fast corner, the clock tree and routing were not run on this
RTL.
