lane-route-3
============

The lane rebuilt from synthesis with the power groups behind clock gates (plan, Changes after the freeze) and the
flow of top-groute-4: chains stitched again along the clock tree, hold repair of the ends that miss the margin,
delay cells for hold repair alone, and no cures of nets that neighbours might disturb.

Synthesis put 179 gates on 2,722 register bits, against 142 on 2,194, and left 1 bit in a set too small for a
gate (193 before, the four error power accumulators among them)::

    Note: [SEQ-011] module cal_lane: 179 clock gates for 2722 bits, of which 0 keep a multiplexer; no gate for 1
    bits in small sets and 0 with a late or untimed enable

Sized as before (synthesized area x 1.10 x 1.08 / 0.62), the lane came out 0.45% larger, and the top's die with
it (352.67 x 171.45 um, over the released 60,165 um2). The routed lane of this flow grew by 18.3% from
synthesis (4,565.6 to 5,394 um2), so the tree and repair share is now 7.5%, and 4,565.6 x 1.10 x 1.075 / 0.62
gives the released outline of 1,484 sites by 402 rows (80.14 x 108.54 um).

======================================  ==================  ==================
figure                                  release 1.0.2       lane-route-3
======================================  ==================  ==================
synthesized cells, area                 30,107, 4,545 um2   30,267, 4,566 um2
clock gates, gated bits                 142, 2,194          179, 2,722
placed cells                            33,508              32,653
hold buffers                            1,084               66
clock tree buffers                      186                 237
utilization                             62.5%               62.0%
setup / hold, flow's extraction (ps)    +13.9 / +8.8        +11.5 / +9.5
clk_smp insertion alone, SS (ps)        159.4 to 220.2      137.8 to 178.9
======================================  ==================  ==================

The scan chains were stitched again along the tree, which took the chains' hold misses from 694 to 48 before
repair. The tree has more leaf buffers (203 against 156) for the new gated groups and arrives about 40 ps
earlier, and the top's clock tree stage reads the new insertion from the lane's view (158.6 ps at the pin's
slew, against the 215 ps that had been typed in).

Not checked here: sign-off, which reads this layout in lane-release-4.
