handoff-3
=========

handoff-2 failed one check: the lane's timing views that the top's sign-off read were kinder than the routed lane
by up to 10.8 ps at SS and 5.1 ps at FF, because the view stage wrote them from the router's own extraction. The
view stage now writes a second set of lane views, one corner a session as before, from the extraction with
sign-off's rules (the same extraction as the hand-off SPEF), into ``build/cal_lane/signoff_views``. The top's
sign-off and the hand-off compare read that set. The top's layout stages keep the views from the router's
extraction, so the released layouts stay as they are: a rebuild at commit 7d645ea gave byte-identical layout
views, lane GDS, ``eco.def`` and ``eco.gds``.

``make handoff HANDOFF_TOP_SIGNOFF_SPEF=build/signoff-top-record/parasitics/SS.spef`` at 7d645ea passed every
check::

    liberty cal_lane views func_SS: output hold at 822 port edges, model - flat from ... to +0.7 ps
    LIBERTY CHECK PASSED cal_lane views func_SS
    LIBERTY CHECK PASSED cal_lane views shift_FF

``make handoff-negative`` (same variable) then refused every bad input (handoff-negative-3). The top's sign-off
with the new views, ``signoff run signoff/cal_top.toml --only slack,electrical -j 4 --out
build/signoff-top-slack2`` (top-slack-2), passed both checks::

    PASS  electrical   13 of 13 items passed, 276 s
    PASS  slack        36 of 36 items passed, 276 s
    figures: period_ns=0.94118 setup_slack_ns=0.010391 hold_slack_ns=0.004061

=========================================  ==================  ==================
figure                                     handoff-2           handoff-3
=========================================  ==================  ==================
lane views against the routed lane, SS     -17.4 to +10.8 ps   -1.5 to +0.7 ps
lane views against the routed lane, FF     -6.6 to +5.1 ps     -1.0 to +0.7 ps
top setup / hold at sign-off               +6.2 / +4.1 ps      +10.4 / +4.1 ps
=========================================  ==================  ==================

The top's setup rose by 4.2 ps because the old views read the lane's inputs and outputs with the extra
capacitance. Its hold stays on ``in_data[68]``, a path that no lane view enters. The layout views were not checked
again and still differ from the routed lane as in handoff-2.
