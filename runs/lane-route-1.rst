lane-route-1
============

First pass of the lane through the new stages: clock tree, repair at SS and FF, global and detailed route,
fill and extraction. The lane routed without overflow and without router violations, and met timing on
extracted wires. It came out at 57% utilization against the 62% that the requirements set, because the
floorplan had sized the core for 15% of growth from the clock tree and repair, and the lane grew by 3% after
placement and 6% over its synthesized and scanned area.

From the clock tree report (SS, derates in)::

    [INFO CTS-0901]  Latency 166.1 - 177.0 ps, skew 10.9 ps, largest slew at a register 42.1 ps, wire 6155 um
    clk_smp  142.1 min  186.3 max latency  44.3 skew

Fix: the tree and repair growth in the lane settings went from 1.15 to 1.06, which shrank the core from 7,317
to 6,738 um2. The run after it (lane-route-2) sat at 62.4%.

=====================  ==============  ==============
figure                 lane-route-1    lane-route-2
=====================  ==============  ==============
core (um2)             7,317           6,736
cell area (um2)        4,196           4,204
utilization            57.4%           62.4%
setup WNS, SS (ps)     +24.1           +22.7
hold WNS, FF (ps)      +8.1            +8.1
overflow, DRC          0, 0            0, 0
=====================  ==============  ==============

Unchecked here: sign-off itself (see lane-signoff-timing-1), and the lane RTL that changed later, which grew the
lane to about 5,500 um2 of cells. The growth factor was then measured again (1.08) from that run.
