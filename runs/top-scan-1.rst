top-scan-1
==========

The grade's top with every scan chain held to 500 flops, counted from its scan input pin to its scan output pin
through the lane that it passes. The lane was rebuilt with ``make lane-gds`` and came out identical to the one
before this branch, and the top was rebuilt through the routed database and its ECO round (``make top-route
top-eco``, 4 threads). The layout before the change is main at e6b6a8e, rebuilt the same way from a plain export
of that commit beside the same lane.

Cause
-----

The top's six clk_smp chains held 588 or 589 flops, because the lane stages bring the top's own clk_smp flops to
3,529. Six chains of 500 cannot hold them, and the 72 scan ports must stay as they are.

Fix
---

Each lane's clk_smp chain continues at the top after the lane's scan output, through 13 or 14 top flops, to its
scan output pin. All 62 clk_smp chains then hold 462 or 463 flops (*Skew and jitter calibration engine*, section
Scan and test). The top flops go after the lanes and not ahead of them, because sign-off's equivalence checks
compare every input of a hardened block in functional mode. The equiv check below proved all 1,158 macro inputs
equal, the lanes' 64 scan inputs among them, which a chain with top flops ahead of the lane would have given to
top latches.

The first layout failed sign-off's port skew. The re-stitch along the tree had moved registers that the tree
holds late (those that launch into the history SRAMs and the trim registers) next to the scan ports::

    fail port_skew/func/SS/clk_smp: 0.052229 ns (at most 0.041667), u_cap.hist_data_slope[97]$_DFFE_PP_/CLK at 0.3268, mean 0.2746; 4 of 284 port registers over

Main fails the same item already, by less (45.1 ps, two first flops of chains 64 to 69). Keeping the flops at
the ports through the re-stitch passed port skew, but with history registers among the flops after the lanes,
six SRAM address pins held by 2.7 to 6.9 ps in the flow's extraction and sign-off found one miss::

    fail hold/func/FF: -0.000351 ns (at least 0), u_cap.hist_address[8]$_DFFE_PP_/QN to u_cap.u_hist_slope[1].u_macro/addr_in[0]; 1 of 9348 endpoints miss, by 0.000351 ns in all

So the late registers go after no lane and start or end no chain. The lanes then choose east to west, since lane
3 has no top flop on its way to the pins, and the stitch reports how much longer each lane's scan output wires
get::

    scan: lane 3 takes 189 top flops on clk_smp, its scan outputs' wires 1726 um longer
    scan: lane 2 takes 189 top flops on clk_smp, its scan outputs' wires 1617 um longer
    scan: lane 1 takes 189 top flops on clk_smp, its scan outputs' wires 539 um longer
    scan: lane 0 takes 189 top flops on clk_smp, its scan outputs' wires 280 um longer
    scan: clk_smp level 462, 756 top flops after the lanes' chains

Results
-------

Chains, from the top's chain report and traced through the final netlists by the hand-off scan check:

=====================================  ======================  ======================
chains                                 before                  after
=====================================  ======================  ======================
16c to 16c+13, lane / top flops        448 or 449 / 0          448 / 14 or 449 / 13
16c to 16c+13, total                   448 or 449              462
16c+14, 16c+15 (clk_ring)              276                     276
64 to 69 (clk_smp)                     588, 589 on chain 67    462, 463 on chain 67
70, 71 (clk_ring)                      387                     387
longest chain, scan load at 100 MHz    589, 5.89 us            463, 4.63 us
lockup latches at the top              2 (chains 68, 69)       3 (chains 24, 67, 69)
=====================================  ======================  ======================

Timing. The flow's figures are the first lines of ``build/cal_top/reports/final_timing.rpt``, and the ECO round
swapped no cell in either layout, so ``eco_timing.rpt`` reads the same. Sign-off's are partial runs of
``signoff/cal_top_4g8.toml`` with ``--only slack,clocks``.

=====================================  ======================  ======================
figure                                 before                  after
=====================================  ======================  ======================
flow setup / hold                      +50.2 / +11.9 ps        +34.3 / +9.9 ps
ECO round, cells to SLVT               0                       0
sign-off setup (func SS) / hold (FF)   +54.9 / +9.9 ps         +42.3 / +10.4 ps
sign-off port skew, func SS clk_smp    45.1 ps, fails          38.5 ps, passes
port registers on clk_smp              230                     281
least hold at an SRAM pin, flow        11.9 ps                 13.5 ps
cell area, top                         45,446 um2              45,440 um2
=====================================  ======================  ======================

The worst setup path is the divider's, from ``u_div.divisor[0]`` to ``u_div.remainder``, in both layouts. Its
launch flop is an x1 after this build's repair and was an x4 before, 18 ps slower to its output. The flow's
least hold is at input ports (``in_data[100]`` at +9.9 ps, the scan inputs of lane 3 from +10.1 ps). The flow
reads the SDC, and so picks the reference register of the port budgets, before extraction, and its input hold
figures move with that choice from one layout to the next. The top flops after a lane hold by at least 54.9 ps at
FF and meet setup by at least 373.0 ps at func SS in the flow's extraction.

Checks on the final layout, all passed:

- ``make check-scan``: ``SCAN SHIFT PASS: cal_top, 72 chains, 527 cycles``, and the lane's 16 chains in 513.
- ``make checks-negative``: the top's chain 3 cut at its first flop after lane 0 gives
  ``SCAN SHIFT FAIL: 31 wrong or unknown bits``, all of them on chain 3, beside the lane's own negative.
- ``make ci-top-floorplan`` and ``make check-layout``: the floorplan check traces every chain through the lanes,
  and with chain 3 cut off lane 0's scan output it reports ``chain 3 breaks at net _05739_``.
- The hand-off scan check on the final netlists: ``lengths 276 to 463``, ``SCAN CHECK PASSED``. It refuses the
  layout before this change at 500 flops (``cal_top chain 64 has 588 flops, limit 1 to 500``) and the netlist
  with its first scan input cut.
- Sign-off, partial runs: slack and clocks passed (22 of 22 clock items), crossings passed (6 of 6), lock and
  design passed, equiv and rtl passed (1,158 of 1,158 macro inputs proved equal in each), and structure,
  electrical, constrained, exceptions and sdc passed.

Not run: a whole sign-off, ``make handoff`` (the scan check ran by hand on the build's netlists), the hand-off
models and ``make trunk-plan``, whose tables follow the new clock tree and will differ from the *Clock trunk
plan*. The top's pins are those of main's grade, compared name by name and shape by shape in the two DEFs.
