lane-signoff-2
==============

Whole sign-off of the lane rebuilt on the RTL of commit 4e56b44 (``csd_digit`` in ``lane_pkg.sv``) and the
flow of commit 9bcd225 (gated-net buffers by sink group, estimates from the extraction rules, one repair
proc), with the bench of that time. Its results stand in ``build/signoff/cal_lane``, where the top's
``levels`` check finds them. The lane netlist from synthesis is byte-identical to the one before, and the
equivalence check of the new RTL against the stitched netlist passed.

::

    PASS  slack        30 of 30 items passed, 129 s
    PASS  mutants      2 of 2 items passed, 938 s
    PASS  ir           2 of 2 items passed, 938 s
    PASS  rtl          6 of 6 items passed, 963 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cal_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

=====================  =====================  ==============
figure                 lane-signoff-record-1  lane-signoff-2
=====================  =====================  ==============
setup WNS, SS (ps)     +21.6                  +19.6
hold WNS, FF (ps)      +8.4                   +8.6
skew (ps)              10.8                   26.3
insertion, SS (ps)     178                    181
clock pin slew (ps)    not recorded           30.4
utilization            62.4%                  62.5%
placed cells           33,373                 33,508
static drop            0.25%                  0.28%
power (mW)             19.8                   19.8
mutants, all/control   90% / 70%              93% / 85%
lines / branches       97.7% / 95.2%          97.6% / 95.2%
=====================  =====================  ==============

The record check passed, so ``runs/signoff.csv`` was not rewritten. The skew rose from 10.8 to 26.3 ps with
the gated-net buffers, within the lane's 45 ps aim and 80 ps limit. The run took about 16 minutes at 8 cores.
