top-route-3
===========

The top after the scan outputs of the lanes were stitched to the top's ports and clock nets longer than 40 um
were given buffers after the tree (``repair_clock_nets -max_wire_length 40``), to cure the clock slew of
top-signoff-timing-1. The scan shift simulation then passed through all 72 chains, and the four-state run
after reset passed, but the clock repair had buffered the region trees' own long nets as well as the gated
nets that it was meant for. Flat timing at SS in the functional mode::

    FLAT CHECK FAILED (func SS): clk_smp insertion in capture 632.0 ps, over 595
    FLAT CHECK FAILED (func SS): block-wide clk_smp skew 310.2 ps, over 100
    FLAT CHECK FAILED (func SS): flat timing: setup -12.9 ps, hold 16.3 ps

=========================  ============  ============
figure (func SS, flat)     top-route-2   top-route-3
=========================  ============  ============
rest of the top (ps)       267 to 315    350 to 543
capture (ps)               279 to 364    322 to 632
lane flops (ps)            341 to 359    379 to 426
block-wide skew (ps)       96.7          310.2
setup WNS (ps)             +14.9         -12.9
scan shift, 72 chains      fail          pass
=========================  ============  ============

Fix: the length-based clock repair is gone. A synthesized gate whose flops spread over more than 60 um now gets
one buffer at the centre of its flops, and every other clock net is left as the tree builder made it.

Unchecked: FF and the shift mode in flat timing (a make variable named the logs wrongly, so only one corner was
kept), and sign-off.
