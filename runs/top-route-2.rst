top-route-2
===========

The top after the M6 strap offset and the matched branch wires. The router closed with no violation, and
flat timing of the top with its four routed lanes passed in both modes at SS and FF::

    M6 straps at offset 3.186 um, 1.54 um clear of the lane edges
    [INFO DRT-0199]   Number of violations = 0.
    flat timing passed (func SS): setup 14.9 ps, hold 22.6 ps, block skew 96.7 ps, trunk spread 5.2 ps
    flat timing passed (func FF): setup 263.5 ps, hold 3.7 ps, block skew 61.9 ps, trunk spread 3.6 ps

=========================  ============  ============
figure                     top-route-1   top-route-2
=========================  ============  ============
router violations          16            0
lane pin spread, SS (ps)   14.9          5.2
lane pin spread, FF (ps)   not run       3.6
block-wide skew, SS (ps)   98.7          96.7
flat setup, func SS (ps)   +7.5          +14.9
flat hold, func FF (ps)    not run       +3.7
=========================  ============  ============

The scan shift simulation of this netlist failed on every chain that passes through a lane (0 to 63), whose
outputs stayed at 0: the top's RTL ties all 72 scan outputs low, and the stitching connected only the top's own
chains (64 to 71) to their ports. Fix: the stitching now moves each port 16c+k onto scan output k of lane c.

The block-wide skew of 96.7 ps leaves little of the 100 ps limit. It is set by the earliest top flops (267.5 ps)
against the latest capture SRAM clock pin (364.2 ps).

Unchecked: the sign-off of this layout (see top-signoff-timing-1), and the whole sign-off.
