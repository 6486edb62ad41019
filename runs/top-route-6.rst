top-route-6
===========

The first top rebuilt with the lane stages (commit 4e56b44), the new power grid and the clock tree and hold
changes (commit 9bcd225), from synthesis to the routed database.

The global route overflowed on its first pass (35,090 tracks) and was left with 6% of the die above what the
detailed router can fill, up to 138% near (152.8, 60.4) um. The detailed router then stalled at 420 to 470
violations from its eighth pass and ended with 48, so extraction refused the layout::

    [WARNING DRT-9910] 48 violations are left after 17 rounds; this call does not close the route.
    [ERROR RCX-0577] 6 faults of the layout; no parasitics are kept.

Every violation lay in one spot at the south centre, x 169 to 185 um and y 2 to 11 um: end-of-line spacing on
M2 and M4 and three shorts, among the trunk root, the region gates and their enable flops, the divider and
the ring logic around them. That area held 62% cells against 55% on the layout of top-eco-1. A second call of
the router from these wires did not converge either (45 violations after four passes).

Fix: a placement blockage of 45% over 40 x 15 um at the root during global placement only (``flow/place.tcl``,
commit 170e6b8). On the scratch copy the area came to 40%, the global route ended with no crowding warning,
and the detailed route closed with no violation. The same change closed the rebuilt top in the flow.

==========================  ============  ==============
figure                      top-route-6   with the cap
==========================  ============  ==============
south centre utilization    62%           40%
router violations           48            0
global route setup / hold   -4.4 / +9.7   -12.0 / +9.8 ps
==========================  ============  ==============

Two variants were also routed globally to tell the causes apart: the new grid without the stage regions gave
-50.5 ps of setup at global route, and the old grid with the regions gave -4.5 ps and no crowding warning, so
the regions are kept and the new grid's extra straps cost some routing room.
