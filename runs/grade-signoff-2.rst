grade-signoff-2
===============

Whole sign-off of both levels of the grade on main's layouts, with the area changes of lane-area-1, the top's
chains through the lanes (top-scan-1) and the trim launches 25 ps before the latest lane flop. The layouts were
built at the make file's default thread counts, the same as a clean ``make signoff``: a lane build at eight
threads had given the same DEF byte for byte. Both runs wrote the sign-off record (``--record``).

Lane
----

``signoff run signoff/cal_lane_4g8.toml -j 8 --record`` took 24 min and ended in SIGNOFF PASS (27 passed)::

    figures: bench_samples_per_clock=16 bench_loop_clocks=19 synth_cells=29939 die_area_um2=8902.9 core_area_um2=8698
    cell_area_um2=5321.2 wire_length_um=1.5653e+05 power_mw=21.201 period_ns=0.83333 setup_slack_ns=0.009255
    hold_slack_ns=0.009131 timed_endpoints=28590 exceptions=6 excepted_endpoints=1992 max_delays_ns=0.83333
    SIGNOFF PASS cal_lane_4g8: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Utilization 61.6%, drop 0.25% (1.77 mV), clock pin slew 30.2 ps at TT, skew within the lane 10.9 ps, DRC 0,
mutants 96.7% / 90% with the figure monitor counted (29 of 30, one replaced as equivalent, see the README's
Open items), coverage 99.6% / 99.3%. The one branch left uncovered is the clamp of the epoch length request above
16, which release 1.2 left uncovered too. The LMS change removed two branches, so the same single miss read
below release 1.2's 99.4%. The configuration now excludes that branch with its reason, and a coverage run of its
own then read 508 of 508 lines and 151 of 151 branches (so-lane-cov-2). The exclusion was first written with the
assignment under the branch as a second text, which sign-off refused because it matched no point.

The worst stages against release 1.2's sign-off at 941.18 ps::

    stage (endpoint registers)                        slack at 941.18 ps   slack at 833.33 ps
    u_lms/update[*][*]                                       +17.4                +9.3
    error_early[*][*]                                        +20.2               +10.9
    g_gradient[*].u_product/product_low[*]                   +23.4               +11.8
    g_gradient[*].u_product/product_high[*]                  +21.8               +11.9
    u_jitter/partial[*][*]                                   +23.5               +12.6
    g_correct[*].u_correct/product_low[*]                    +25.5               +14.1
    u_jitter_square/product_high[*]                          +26.6               +15.5
    g_square[*].u_square/group[*][*]                         +24.5               +15.6

The LMS update is again the lane's worst stage, as it was at 941.18 ps, and it lost 8.5 ps more than in
grade-signoff-1, where the normalization had not changed. The new normalization has more logic before the
shifter's select, which synthesis balances against area.

Top
---

``signoff run signoff/cal_top_4g8.toml -j 4 --record`` took 64 min, with the lane's run done, and ended in SIGNOFF
PASS (29 passed)::

    figures: bench_samples_per_clock=16 bench_loop_clocks=19 synth_cells=10395 die_area_um2=60165 core_area_um2=59040
    cell_area_um2=2558.6 wire_length_um=3.2329e+05 power_mw=110.34 period_ns=0.83333 setup_slack_ns=0.052508
    hold_slack_ns=0.010757 timed_endpoints=20978 exceptions=14 excepted_endpoints=2972 max_delays_ns=10.833 multicycles=19
    SIGNOFF PASS cal_top_4g8: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The port register skew at func SS was 22.0 ps against 41.7 ps (``u_div.low_bits[13]`` the earliest, 22.0 ps before
the mean), clock pin slew 47.2 ps at TT, drop 0.93% (6.50 mV), power 110.3 mW with the lanes and SRAMs, DRC 0,
mutants 90% / 95% with the regional clock monitor counted, coverage 99.1% / 99.0%. The top's setup slack rose from
+42.3 ps (top-scan-1) to +52.5 ps with the grade's smaller lane and its views.
