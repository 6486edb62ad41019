top-signoff-full-1
==================

Whole sign-off of top-route-4 (``--record``, four cores, 54 minutes). Layout, decks and most of timing passed:
placement, macros, grid, routing, parasitics, corners, electrical, constraints, exceptions, sdc, equivalence,
rtl, power, drc and lvs (19 in all). It failed on these::

    FAIL  slack        setup/func/SS: -0.087365 ns, u_lane3/fig_epoch[4] to u_clk.capture_enable$_SDFF_PP1_/D;
                       68 of 8510 endpoints miss, by 1.357 ns in all
    FAIL  clocks       port_skew/func/SS/clk_smp: 0.05234 ns (at most 0.047059), u_in_stage.stage_data[141]
                       slew/func/TT: 69.345 ps (at most 60), u_div.jit_epoch[8]$_SDFFE_PP0P_/CLK; 16 of 3595 pins
    FAIL  ir           drop/VDD: 3.1909 % (at most 1.5), 22.3 mV at u_lane1 (132.336, 109.914)
                       drop/VSS: 3.8041 % (at most 1.5), 26.6 mV at u_lane3 (304.608, 109.914)
    FAIL  structure    2 latches not listed under [[allow]] what = "latch": scan_lockup_0, scan_lockup_1
    FAIL  crossings    671 crossings with no [[crossing]] entry
    FAIL  bench, gatesim (test=capture), and coverage, which runs it: lane 0 output 472 differs from the model
    FAIL  mutants      70 % (at least 85), 21 of 30 caught
    FAIL  levels       cal_lane: .../signoff-lane-full/report.json says FAIL

Causes, as far as the layout goes:

- slack: the same sequencer path as in the flat check of top-route-4, RTL logic depth after a lane output.
- clocks: the gate of ``u_div.jit_epoch`` drives 12 flops over less than the 60 um span that gets a buffer
  (80 ps of slew at SS), and the top's tree spreads 70 ps at SS, so five input staging registers sit more than
  5% of the period from the mean. Next: a smaller span for the gated buffers and a tighter skew limit for the
  top's tree.
- ir: the worst points are in the middle of the lanes, where current climbs from the lanes' M5 pins through the
  top's M6 and M7 straps. A second run with bumps at 32 by 24 um in place of 48 by 48 um (``--only ir``) read
  2.86% and 2.97%, so the bump pitch is not the cause; the M6 and M7 straps over the lanes and their vias are.
- structure and crossings: entries that the top configuration lacks (the two lockup latches of the scan
  chains, and the top's reset and ring crossings).
- bench and mutants: a functional failure of the capture test, which fails the same way on the synthesized
  netlist, and survivors in the capture unit.
- levels: the lane's last whole run failed only on ``record``, which needs a run with ``--record``.

==========================  ======================  ======================
figure                      top-signoff-timing-1    top-signoff-full-1
==========================  ======================  ======================
setup WNS, SS (ps)          +24.9                   -87.4
hold WNS (ps)               +3.5                    +8.2
clock slew at TT, worst     68.7 ps, 10 pins        69.3 ps, 16 pins
static drop VDD / VSS       not run                 3.19% / 3.80%
drc, lvs                    not run                 pass, pass
==========================  ======================  ======================

Unchecked: the ir figures with the lanes' own drop counted separately, and the top with the next RTL.
