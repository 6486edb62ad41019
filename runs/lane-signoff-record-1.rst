lane-signoff-record-1
=====================

Whole sign-off of the routed lane with ``--record``, on the layout of lane-signoff-full-3 and the RTL of
commit 6d41928 (the lane RTL is unchanged since the layout was built). Every check passed and the
figures were written to ``runs/signoff.csv``, so the top's ``levels`` check can find a passing lane::

    PASS  slack        30 of 30 items passed, 172 s
    PASS  coverage     3 of 3 items passed, 644 s
    PASS  gatesim      22 of 22 items passed, 1025 s
    PASS  drc          3 of 3 items passed, 1052 s
    PASS  ir           2 of 2 items passed, 1057 s
    PASS  mutants      2 of 2 items passed, 1166 s
    SIGNOFF PASS cal_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

=====================  =====================
figure                 lane-signoff-record-1
=====================  =====================
setup WNS, SS (ps)     +21.6
hold WNS (ps)          +8.4
skew (ps)              10.8
insertion (ps)         178
utilization            62.4%
static drop            0.25%
power (mW)             19.8
mutants, all/control   90% / 70%
lines / branches       97.7% / 95.2%
=====================  =====================

Nothing was left unchecked. The run took 19.6 minutes at 8 cores.
