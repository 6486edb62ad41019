mend-signoff-1
==============

Both levels laid out again from the RTL of a8a3b3a (the estimate log's epoch-end watch on the ungated clock, and
the ring copy sources held through rst_smp while a node's acknowledge is high), and signed off in the workspace
with the release bars. The flow, its settings and the constraints are release 2.0.1's. The lane took 1 min 49 s
from synthesis to its views and the top 3 min 0 s to its ECO round, at 6 and 8 threads; the ECO round moved no
cell.

Sign-off, ``signoff run signoff/cal_lane_4g8.toml -j 8 --release`` and then the top's with ``-j 4``::

    SIGNOFF PASS cal_lane_4g8: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cal_top_4g8: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The mutant draws keep their survivors by the testbench alone (lane 9 and control 97, 104 and 106; top 0, 8, 9 and
19 and control 109), and the figures are release 2.0.1's: lane 96.7% / 85%, top 86.7% / 95%. The slope
accumulator's reset mutant, which sign-off's proof replaces as equivalent, is lane mutant 22 of this draw, and is
again replaced. Function runs without the release bars, earlier on the same RTL, gave 96.7% / 90% and 93.3% / 95%
with the monitors.

==============================================  ========================  ========================
figure                                          release 2.0.1             mend-signoff-1
==============================================  ========================  ========================
lane synthesized / placed cells                 29,939 / 32,381           30,022 / 32,397
lane cell area / utilization                    5,321 um2 / 61.6%         5,343 um2 / 61.9%
lane setup / hold                               +9.3 / +9.1 ps            +11.4 / +8.9 ps
top synthesized / placed cells                  10,395 / 14,160           10,368 / 14,048
top setup / hold                                +52.5 / +10.8 ps          +57.1 / +8.4 ps
top port register skew, func SS                 22.0 ps                   22.2 ps (window 41.7 ps)
clock pin slew at TT, lane / top                30.2 / 47.2 ps            26.5 / 39.5 ps
static drop, lane / top                         0.25% / 0.93%             0.26% / 0.94%
power at the workload, lane / block             21.20 / 110.34 mW         21.46 / 111.51 mW
DRC, LVS                                        clean                     clean (0 DRC markers, LVS passes)
==============================================  ========================  ========================

Hand-off (handoff-7): ``make handoff`` on the same layouts first stopped in the mode check of the top's TT models,
which sample the late fall of the arc from clk_smp to clk_trim_out at four loads in func and five in shift::

    MODE CHECK FAILED cal_top TT: cell(cal_top)/pin(clk_trim_out)/timing(clk_smp,combinational,positive_unate,,)#1/cell_fall/index_2: [0.1228, 5.76, 46.08, 92.16] against [0.1228, 5.76, 23.04, 46.08, 92.16]

The check now compares such a table at the loads that both models hold (3ffd3d4). The arc agrees within 0.21 ps
there, and ``make handoff`` and ``make handoff-negative`` then passed, the new lane skew negative included.

Trunk plan (trunk-plan-6, ``make trunk-plan-update`` at 3ffd3d4): flat timing passes in both modes at SS and FF,
setup +14.8 ps (func SS) and hold +8.4 ps (FF). The block-wide clk_smp skew is 95.5 ps at SS (84.2 in release
2.0.1) against 100 ps, and the skew within each lane 27.8 ps (13.1) against 80 ps. The lane's own tree came out
wider and later (149.5 to 187.9 ps in its SS view, against 133.0 to 156.9), the top's registers follow the latest
lane flop through their delay buffers, and the earliest sink is still the log SRAM's clock pin::

    flat timing passed (func SS): setup 14.8 ps, hold 26.5 ps, block skew 95.5 ps, lane skew 27.8 ps, trunk spread 5.1 ps
    flat timing passed (func FF): setup 219.4 ps, hold 8.4 ps, block skew 72.0 ps, lane skew 16.7 ps, trunk spread 3.8 ps

The lane skew check, run once with its limit at 5 ps on the same views, failed as it must::

    FLAT CHECK FAILED (func SS): clk_smp skew in lane0 27.8 ps, over 5

Not done here: the layouts were not tuned back to release 2.0.1's block-wide skew, which the limit does not ask for.
