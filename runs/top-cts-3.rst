top-cts-3
=========

The top's tree with only the region roots listed, the tree builder free to copy synthesized clock gates, a
buffer of its own for each SRAM clock pin, and the scan enable nets repaired for slew. Late arrivals at SS on
placement estimates:

=================  ====================  ====================
region             top-cts-2 (ps)        top-cts-3 (ps)
=================  ====================  ====================
rest of the top    284 to 331            278 to 316
capture flops      234 to 352            299 to 331
SRAM clock pins    244 to 571            325 to 381
trim               314 to 319            318 to 320
lane clock pins    167.5 to 169.2        168.2 to 169.9
largest clock slew 200 ps                72 ps
setup WNS, SS      -98.7                 +24.6
=================  ====================  ====================

The gated nets that had been listed on their own (44 of them, 12 to 16 flops each, spread up to 160 um) had
trees 40 to 80 ps deep behind their gates. Left to the builder, they are balanced with the rest::

    [INFO CTS-0901]  Latency 154.4 - 178.1 ps, skew 23.7 ps, largest slew at a register 72.3 ps, wire 5622 um
    [INFO CTS-0901]  Latency 158.9 - 182.6 ps, skew 23.7 ps, largest slew at a register 62.4 ps, wire 2227 um

The SRAM pins still came 50 ps after the capture flops, because their buffers hung on leaf nets and added a
stage. They now take the net in front of the nearest leaf buffer, which put them at 292 to 353 ps in the next
run. Shift hold repair still adds about 3,300 buffers at the top, because the chains were stitched by place
before the tree existed and each hop between neighbours can go from an early to a late leaf.

Unchecked: routing, extraction, flat timing of the lane flops.
