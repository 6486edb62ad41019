top-cts-2
=========

The same trunk with only the region roots handed to the tree builder and shorter chains (3, 3 and 6 BUFx4).
Late clock arrivals at SS on placement estimates, against lane pins at 167.5 to 169.2 ps and lane flops
about 130 to 185 ps behind their pins:

=================  ====================  ====================
region             top-cts-1 (ps)        top-cts-2 (ps)
=================  ====================  ====================
rest of the top    346 to 552, mean 402  284 to 331, mean 293
capture            306 to 571, mean 431  234 to 352, mean 298
trim               337 to 344            314 to 319
lane clock pins    167.1 to 168.8        167.5 to 169.2
setup WNS, SS      -136.0                -98.7
=================  ====================  ====================

Three faults remained:

- One synthesized gate in the capture region (``clockgate$_150``) drives 18 flops and a lockup latch spread
  across the band, with 200 ps of slew at its far pins. Gated nets whose flops span more than 40 um now get a
  tree of their own; the others stay with their gate.
- The worst setup paths run from the ``scan_in`` ports into the lanes' scan inputs (-136 ps in top-cts-1),
  because the lanes' timing views keep their scan arcs in the functional mode. The functional constraints now
  give the scan ports ten cycles, with the reason beside them.
- The divider's remainder update misses by 98.7 ps (``u_div.remainder[32]``), which is logic depth in the RTL
  and not the tree.

Unchecked: routing, extraction and flat timing of the lanes' own flops.
