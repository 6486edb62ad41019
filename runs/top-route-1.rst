top-route-1
===========

First detailed route of the top (M2 to M7) from top-groute-2. Timing on the top's own extraction met at SS and
FF, and flat timing with the four routed lanes met too, but the router left 16 violations, all within 0.3 um
of the lanes' north edges::

    violation type: Short
        srcs: net:VSS net:net5650
        bbox = (78.1970, 164.6080) - (78.2750, 164.6400) on Layer M6
    [WARNING DRT-9910] 16 violations are left after 6 rounds; this layout does not close.

The lanes' output pins sit on M5 at the north edge, and the router climbs from them through M6. An M6 strap
pair of the top's grid ran across that edge (at 164.6 to 165.0 um against the edge at 164.70 um), so four pins
of each lane had no way up. Fix: the power grid script now places the M6 straps at the offset that keeps both
lane edges as far from a strap pair as the 5.4 um pitch allows.

Flat timing at SS in the functional mode (``scripts/flat_timing.tcl``) showed the trunk's four branches
arriving 14.9 ps apart, over the 10 ps target though inside the 25 ps limit. The outer and inner branches had
taken different layers, and the wire from the gate buffer to the bar took 22.8 ps on lane 0 against 14.1 ps
on lane 2::

    lane 0: gate 62.2  drive 87.4  bar 142.2  tap 167.1 ps
    lane 2: gate 61.4  drive 85.5  bar 127.9  tap 152.2 ps

Fix: the branch nets are held to M6 and M7 with matched lengths, through the router's own rule in the tools
hook.

=======================  ============
figure                   top-route-1
=======================  ============
setup WNS, SS (ps)       +7.5
hold WNS, FF (ps)        +6.9
router violations        16
flat setup, func SS      +7.5
flat hold, func SS       +19.0
lane pin spread, SS      14.9
block-wide skew, SS      98.7
=======================  ============

Unchecked: sign-off, FF and shift-mode flat timing, and the GDS of this route, which was not kept.
