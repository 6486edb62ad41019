lane-signoff-full-3
===================

Whole sign-off of the lane as rebuilt on ``DIFF_TAPS`` 7, with the scan enable nets repaired for slew, the
clock tree builder free to copy synthesized gates, and the lane configuration's crossings and SRAM models in
place. Every check passed but ``record``, which needs a run made with ``--record``::

    PASS  electrical   13 of 13 items passed, 199 s
    PASS  slack        30 of 30 items passed, 206 s
    PASS  gatesim      22 of 22 items passed, 1084 s
    PASS  ir           2 of 2 items passed, 1179 s
    PASS  drc          3 of 3 items passed, 1161 s
    figures: bench_samples_per_clock=16 bench_loop_clocks=19 synth_cells=30107 ... cell_area_um2=5383.5
    power_mw=19.807 period_ns=0.94118 setup_slack_ns=0.021582 hold_slack_ns=0.008405
    SIGNOFF FAIL cal_lane (not signed off): 27 passed; failed: record

==================  ===================  ===================
check               lane-signoff-full-2  lane-signoff-full-3
==================  ===================  ===================
electrical          fail (scan enable)   pass
bench and gatesim   could not build      pass
crossings           fail (unlisted)      pass
setup WNS (ps)      +26.6                +21.6
hold WNS (ps)       +7.5                 +8.4
cell area (um2)     5,402                5,384
==================  ===================  ===================

The scan enable slew fix is confirmed here. What remains is a run with ``--record`` on the same layout, whose
row in ``runs/signoff.csv`` is committed, so that the top's ``levels`` check can find a passing lane.

Unchecked: nothing beyond what the verdict lists.
