handoff-2
=========

The hand-off views and their checks on the final layouts, at commit 7b4e90f, with sign-off's parasitics of
top-record-1 for the top's SPEF comparison::

    make handoff HANDOFF_TOP_SIGNOFF_SPEF=build/signoff-top-record/parasitics/SS.spef

Three comparisons are new. The routed lane alone, with the extraction that sign-off runs, is timed against the
lane's hand-off models and against the views that the top's sign-off reads, and every func model is compared
with the shift model of its level and corner. The compare sessions now write the slack of both data edges at
every port. The same layouts gave two more runs: trunk-plan-2 (``make trunk-plan`` at commit f7482f6), the flat
sessions with the new port budget reference, and top-slack-1 (``signoff run signoff/cal_top.toml --only slack
-j 3 --out build/signoff-top-slack``), which gave the registers that sign-off counts the budgets from. The bad
inputs ran as handoff-negative-2 (``make handoff-negative``, same variable, at commit 75748be).

Every hand-off check passed but one. The lane's views fail against the routed lane, in every mode and corner::

    LIBERTY CHECK PASSED cal_lane func_SS
    MODE CHECK PASSED cal_top SS
    liberty cal_lane views func_SS: output hold at 822 port edges, model - flat from +1.1 ps (cap_slope[44] hold
        rise) to +10.8 ps (ring_out_data[45] hold fall)
    LIBERTY CHECK FAILED cal_lane views func_SS: the model is kinder than flat timing by more than 2.0 ps at 716 of
        2116 port edges, by up to +10.8 ps
    LIBERTY CHECK FAILED cal_lane views func_FF: the model is kinder than flat timing by more than 2.0 ps at 142 of
        2116 port edges, by up to +5.1 ps
    make: *** [handoff.mk:132: handoff-checks] Error 1

============================================  =====================  =====================
comparison, model minus flat slack (ps)       before                 handoff-2
============================================  =====================  =====================
top models, all but trim_data and the resets  within 1.6             -1.6 to 0.0
top models at trim_data                       down to -41.2          down to -41.3
lane hand-off models                          not compared           -1.5 to +0.7
lane views of the top's sign-off              not compared           -17.4 to +10.8 (fail)
func against shift, top / lane                0.51 / 0.09 (d8d68ae)  0.44 / 0.21
============================================  =====================  =====================

Lane views
----------

The views are written by the view stage from the router's own extraction of the lane, which carries 10.3% more
capacitance than sign-off's (the SPEF check's bad input in handoff-negative-2). The hand-off models and the flat
sessions read the extraction that sign-off runs. The same compare, run by hand with the flat lane on the router's
extraction (``build/handoff/diagnosis``), passed in all six sessions within -1.5 to +0.8 ps, so the views are
true to the wrong parasitics. At FF they are kinder by up to 5.1 ps on the early clock-to-output of the outputs
and 2.3 ps on input hold. The top's sign-off reads them, and its least hold through a lane pin at FF is 46.4 ps
from a lane output and 17.8 ps into a lane (top-slack-1), so no verdict changes. flow/views.tcl is left as it is,
since a change there means a new sign-off of the top.

Port budgets
------------

Flat timing read the constraints with the lane flops among the registers, so the register that the budgets
count from moved with them. The lanes' clock inputs are now disabled while the constraints are read::

    port budgets on clk_smp from u_cap.queue_word[38]$_DFFE_PP_/CLK: mean register arrival 295.4 ps, 324.8 ps
        with the lane flops
    port budgets on clk_smp from u_div.jit_epoch[38]$_SDFFE_PP0P_/CLK: mean register arrival 180.6 ps, 202.3 ps
        with the lane flops

Sign-off's means are the same to 0.1 ps on every clock at SS and FF, though it picks another register near the
mean at some corners (``u_cap.queue_word[40]`` at SS and ``u_div.jit_fig[101]`` at FF on clk_smp).

===================================  =============  =============  =============
figure                               trunk-plan-1   trunk-plan-2   top-slack-1
===================================  =============  =============  =============
clk_smp budget mean, SS / FF (ps)    324.8 / 202.3  295.4 / 180.6  295.4 / 180.6
clk_ring budget mean, SS / FF (ps)   251.0 / 154.0  268.7 / 163.5  268.7 / 163.4
hold at FF (ps)                      +7.6           +4.2           +4.1
setup at out_valid[0], func FF (ps)  not read       +264.4         +291.0
===================================  =============  =============  =============

The trunk-plan-1 means were not printed by that run. They are the figures that trunk-plan-2 gives with the lane
flops, on the same layout. The hold at FF is now the path that sign-off reports, ``in_data[68]`` to
``u_in_stage.stage_data[68]``. At in_data and in_valid flat timing and sign-off agree within 0.6 ps. At the
outputs flat timing is 27 to 49 ps stricter on clk_smp and 13 to 25 ps on clk_ring, because it reads the
reference register's clock early for setup and late for hold, and sign-off the other way round. At
``out_valid[0]``, flat timing's worst setup at func FF, the required time counts from 164.7 ps in flat timing
and from 196.8 ps in sign-off.

Trunk plan
----------

``make trunk-plan`` now writes its document into ``build/handoff/trunk/trunk_plan.rst`` and compares its
tables with ``doc/trunk_plan.rst``. The first session after the budget change refused the committed tables::

    TRUNK PLAN DIFFERS in doc/trunk_plan.rst, row '* - setup': '- 277.5' there, '- 264.4' here
    TRUNK PLAN DIFFERS in doc/trunk_plan.rst, row '* - hold': '- 7.6' there, '- 4.2' here

``make trunk-plan-update`` wrote the new tables, and trunk-plan-2 then agreed with them.

Not checked
-----------

- The view stage was not changed and the top was not signed off again on corrected views.
- The models are compared at the drivers and loads of the compare sessions only. The chip-level budgets are not
  checked against sign-off's, and their mean latencies lie 6.2 to 12.8 ps before sign-off's on clk_smp.
- make checks and make signoff were not run. Flat timing ran at SS and FF only, as before.
