lane-signoff-full-2
===================

Whole sign-off of the routed lane (30,107 synthesized cells, 5,402 um2 of cells on an 8,698 um2 core), after the
net names were fixed. Layout, timing and the decks passed: placement, grid, routing, parasitics, slack,
corners, clocks, constraints, exceptions, equivalence, rtl, drc and lvs::

    PASS  slack        30 of 30 items passed, 210 s
    PASS  lvs          7 of 7 items passed, 255 s
    PASS  drc          3 of 3 items passed, 731 s
    figures: ... setup_slack_ns=0.026577 hold_slack_ns=0.007513 ...
    SIGNOFF FAIL cal_lane (not signed off): 18 passed; failed: bench, coverage, mutants, gatesim, crossings,
    power, ir, electrical, goals, record

Causes of the failures:

- electrical: 1,231 scan enable pins over the 320 ps slew limit at SS (worst 364 ps at
  ``u_epoch/slope_acc[0][46]$_SDFFE_PP0P_/SE``). The scan enable tree is constant under the mode's case
  analysis, so repair never looked at it. Fix: the clock tree and global route stages lift the case analysis
  on ``scan_en`` while they repair slew and load.
- bench, coverage, mutants, gatesim, power, ir and goals: the lane's bench is the top's, and it does not build
  at the lane level because the lane configuration names no model for ``fakeram_256x64``. This is a
  configuration entry, not a layout fault.
- crossings: 496 crossings between clk_smp and clk_ring have no ``[[crossing]]`` entry in the lane
  configuration.
- record: the run was not made with ``--record``.

================  =====================  =====================
check             lane-signoff-timing-1  lane-signoff-full-2
================  =====================  =====================
setup WNS (ps)    +29.3                  +26.6
hold WNS (ps)     +7.7                   +7.5
electrical        pass                   fail (scan enable slew)
drc, lvs          not run                pass, pass
================  =====================  =====================

Unchecked: the bench-based groups and the static drop, which need the bench to build. The slew fix had not been
through sign-off when this was written.
