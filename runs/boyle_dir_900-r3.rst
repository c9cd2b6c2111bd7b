boyle_dir_900-r3: port repairs in the top's routed repair round
===============================================================

Run boyle_dir_900-r2 left two bits of ``slice_id`` driving logic without a port buffer, which
sign-off's electrical check fails, and missed flat hold at FF by 1.1 ps on ``xrs0_data[89]``. The top's
routed repair round now calls the port repairs of the grade's top settings (``repair_ports``): it
buffers again every input port whose net reaches logic, and holds the core-clock output ports to a
minimum output delay of -15 ps for its hold repair, so that they hold to the mean arrival of both
levels' flops that flat timing counts from. The call is a hook that the 800 MHz settings do not
define. The 800 MHz top's repair round ran again with it and wrote a database of the same content
(the final stage's content stamp did not change), so its signed-off layout is untouched.

Results
-------

Placement, tree and routing are those of run boyle_dir_900-r2, stage for stage, since their inputs
did not change. The repair round added BUFx2 port buffers on ``slice_id[0]`` and ``slice_id[3]`` and
32 cells for hold. The final stage reads setup +8.3 ps at SS and hold +13.0 ps at FF, with 25,834
cells of 3,816.7 um2.

Flat timing over both levels with dir_bank_900-r2::

    PASS setup ss               WNS 18.7 ps, TNS 0.0 ps
    PASS insertion ss           latest 439.3 ps at u_response1.skid_data[61]$_DFF_P_/CLK, 0 of 41957 sinks over 595 ps
    PASS skew ss                56.5 ps from 361.8 to 418.3 ps over both levels, limit 100 ps
    PASS hold ff                WNS 12.8 ps, TNS 0.0 ps
    PASS skew ff                53.6 ps from 242.2 to 295.9 ps over both levels, limit 100 ps

The whole sign-off run (``make signoff.full.boyle_dir_900``, 60 minutes at 8 cores, after the
partition's own run) ended in SIGNOFF PASS. Setup is +3.7 ps at SS on ``xrs1_ready`` into the
response head's clock gate, hold +7.1 ps at FF, and the drop VDD 12.7 mV (1.81%) and VSS 14.8 mV
(2.11%) of 0.7 V against 2.4%, with each partition counted at the 32.93 mW of its own run::

    PASS  bench        16 of 16 items passed, 522 s
    PASS  clocks       16 of 16 items passed, 598 s
    PASS  ir           2 of 2 items passed, 912 s
    PASS  mutants      2 of 2 items passed, 2056 s
    figures: ... cell_area_um2=3816.7 power_mw=277.85 period_ns=1.111 setup_slack_ns=0.003741
      hold_slack_ns=0.007099 ...
    SIGNOFF PASS boyle_dir_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The review of the grade's budgets (review rows H1 to H8) found the top's result bound at 722.2 ps
less the uncertainty, 0.05 ps above the partition's output budget of 722.15 ps (row H6). The fix is
run boyle_dir_900-r4, so r3 is not the shipped top.
