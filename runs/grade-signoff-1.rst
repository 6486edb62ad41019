grade-signoff-1
===============

The grade's first whole sign-off of the lane and a timing run of the top, on main's layouts of 2fd910b: release 1.2's
RTL with the bypass in it, the lane at 833.33 ps in release 1.2's outline and pins, flops of every Vt open to
repair, and the top laid out around it. Neither level's RTL had changed for area yet.

Lane
----

``signoff run signoff/cal_lane_4g8.toml -j 8 --record`` took 25 min 15 s and ended in SIGNOFF PASS (27 passed, not a
release run)::

    figures: ... cell_area_um2=5489.3 ... power_mw=21.506 period_ns=0.83333 setup_slack_ns=0.013552 hold_slack_ns=0.007688
    SIGNOFF PASS cal_lane_4g8: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Utilization was 63.6%, drop 0.26% (1.79 mV), clock pin slew 25.9 ps, mutants 93.3% / 90% with the figure
monitor counted, coverage 99.6% / 99.4%. The worst stages against release 1.2's sign-off at 941.18 ps
(``scripts/stage_slack.py`` on the two runs' SS tables of the function mode)::

    stage (endpoint registers)                        slack at 941.18 ps   slack at 833.33 ps
    u_jitter/partial[*][*]                                   +23.5               +13.6
    u_lms/update[*][*]                                       +17.4               +17.8
    g_square[*].u_square/group[*][*]                         +24.5               +19.4
    u_jitter/error[*]                                        +25.2               +20.7
    g_correct[*].u_correct/corrected[*]                      +49.9               +20.9
    g_correct[*].u_correct/product_high[*]                   +22.1               +21.2
    u_diff/partial[*][*][*]                                  +26.4               +21.5

Repair spreads slack evenly over the stages at either period, so each stage lost only 1 to 10 ps of margin while
the period lost 107.85 ps: the SLVT cells and flops that repair chose, and the cells it sized, took the rest. The
lane's timing is closed. Its utilization is not, and it was the cause of the RTL changes that followed.

Top
---

``signoff run signoff/cal_top_4g8.toml --only slack,clocks,electrical -j 2`` on the same lane: slack and electrical
passed (setup +40.6 ps at SS, hold +9.9 ps at FF), and one clocks item failed::

    port_skew/func/SS/clk_smp: 0.042613 ns (at most 0.041667), u_trim.trim_shadow[152]$_SDFFE_PP0P_/CLK at 0.3235,
    mean 0.2809; 1 of 228 port registers over

This is the narrower window of S3 (5% of the period, 41.7 ps in place of 47.1 ps). The trim shadow registers
launch into the trim registers, so the tree raises them to 15 ps before the latest lane flop, which put them
42.6 ps after the mean of the port registers. The divider's restoring step, the top's worst stage at release 1.2
(+67.6 ps), came out at +40.6 ps.
