trunk-plan-1
============

Flat timing of the top with its four routed lanes (``make trunk-plan``), one mode and corner a session, on
the hand-off views of the layouts, which writes the tables of ``doc/trunk_plan.rst``. It fails on a
block-wide clk_smp skew over 100 ps, an insertion over its limit, a lane pin spread over 25 ps or a gate
enable below zero.

Three layouts failed it before the one that passed:

======================================  ===========  ==============================================
layout                                  block skew   earliest and latest sink at SS
======================================  ===========  ==============================================
after the density cap (170e6b8)         107.6 ps     SRAM ``u_hist_err[2]`` 272.6, lane flop 380.2
capture tree with a fourth delay cell   120.3 ps     ``u_div.steps_left`` 282.8, capture 403.1
early sinks, first version              104.5 ps     SRAM ``u_hist_err[3]`` 298.2, SRAM 402.7
early sinks, final (b064888)            94.6 ps      ``u_cap.log_data[9]`` 287.6, lane flop 382.2
======================================  ===========  ==============================================

The fourth delay cell moved the whole capture region later, so its late sinks became the block's latest.
The first version of the early-sink step left the placement of each delay buffer to the tool, which put
the one for ``u_hist_slope[2]`` 110 um from its driver, and it also delayed clk_ring flops, which cost
9.2 ps of hold at the ring inputs at FF. The final version places each buffer beside its driver, delays
clk_smp registers only, leaves the gates' enable flops alone, and feeds the SRAM clock buffers from leaf
nets.

Final figures (SS, with FF in parentheses): lane pins within 6.3 ps (5.1), latest sink 382.2 ps,
block-wide skew 94.6 ps (71.3), skew inside each lane 28.4 ps (18.2), clk_trim insertion 326.9 ps,
smallest gate-enable setup slack 39.5 ps (lane 3), smallest hold 279.1 ps (capture, FF), flat setup
+10.8 ps and hold +24.1 ps at SS, +7.6 ps of hold at FF. The margin on the block-wide skew is 5.4 ps.
