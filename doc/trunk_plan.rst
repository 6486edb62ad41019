Clock trunk plan
================

clk_smp enters at the centre of the south edge and passes the root buffer ``u_clk.u_root``. The four lane
gates, the capture gate and the trim gate stand beside the root under the log SRAM, each with its enable flop
right below it. From each lane gate a branch of three BUFx12f runs to its lane's clock pin, which is at the
same point of every lane's south edge. The rest of the top, the capture region and the trim registers take
their trees from the tree builder, each behind a short chain of delay cells that brings it into the lanes'
arrival window. The trunk is built by ``flow/trunk.tcl`` inside the clock tree stage.

Budgets
-------

The insertion limit of 595 ps holds with the 5% late derate, so the latest sink may arrive at 565 ps at SS.
We give the trunk 240 ps from the pin to a lane clock pin and the lane 325 ps from its pin to its latest flop.
The lane builds its tree to a skew target of 45 ps against its limit of 80 ps, and the four lane pins are to
arrive within 10 ps of each other (limit 25 ps), which keeps the block-wide skew inside 100 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - target
   * - clk_smp insertion, pin to latest flop, late derate in
     - 595 ps
     - 565 ps at SS
   * - trunk, pin to lane clock pin
     -
     - 240 ps
   * - lane, clock pin to latest flop
     -
     - 325 ps
   * - spread of the four lane pin arrivals, SS and FF
     - 25 ps
     - 10 ps
   * - skew within a lane
     - 80 ps
     - 45 ps
   * - skew over every clk_smp sink, lane flops by their own insertion
     - 100 ps
     -
   * - clk_trim insertion
     - 420 ps
     -

Lane branches
-------------

The branches are equal by construction. Each one runs from its gate at the centre to the midpoint between
the clock pins of its pair of lanes (the bar of the H), then along the channel between the band and the lanes
to its own lane's pin. The outer lanes keep going outwards at the bar, and the inner lanes turn back there, so
every branch has the same three wires:

- gate buffer to bar buffer, 82 um along the band and 40 um up to the channel
- bar buffer to tap buffer, 42 um along the channel
- tap buffer to the lane's clock pin, 2.5 um up

The two bar buffers of a pair stand 3 um apart, and the gate buffers of the four lanes stand 3 and 6 um either
side of the root, mirrored about it. The branch nets carry a rule of double width and spacing, are routed on M6 and
M7 with the three wires of each kind matched in length, and their cells and nets are kept out of repair and
rebuffering. Before the wires were matched, the outer and inner branches took different layers and arrived
14.9 ps apart at SS. With the die centre and the lane pins as they are
placed, the script prints the geometry that it built::

    trunk: pins 46.72 132.92 219.13 305.39, bars 89.82 262.26, channel at 52.61, gates at 13.08

Regions
-------

A lane's clock reaches its flops after about 170 ps of trunk at SS and the lane's own tree behind it (130 to
185 ps). The top's flops, the capture region and the trim registers sit near the root, so each of their trees
starts behind a chain of BUFx4 delay cells placed beside the root: three for the rest of the top, three for
the capture region and six for the trim registers. Only the gates stay on the root net. The enable flops are
leaves of the top's tree like every other top flop, so an enable launched late still has most of a period to
reach its gate before the gate's early rising edge.

The tree builder gets only the region roots and clk_ring. It then balances the flops behind the synthesized
clock gates against the rest of their tree, and may copy a gate whose flops lie far apart. A gated net that it
listed on its own came out 35 to 80 ps late, so none is listed. Where a synthesized gate still drives flops
spread over more than 60 um, one buffer at their centre takes them over, for the slew at the far pins.

Each SRAM clock pin leaves the capture net while the tree is built, so that it is not put on a macro tree of
its own. It then gets a buffer beside the pin, fed from the net in front of the nearest leaf buffer of the
capture tree, so that the SRAM's buffer stands in for a leaf buffer and the pin lands with the capture flops.

Measured
--------

The figures come from ``make check-flat`` on run top-route-4 (see *Runs*): flat timing of the routed top with
its four routed lanes, each lane's parasitics under its instance, one corner a session. Insertion is the late
arrival, derates in, at the register clock pins and the SRAM clock pins, and skew is its spread at one corner.
The clock tree is the same in both modes, so insertion is given once a corner.

.. list-table:: Insertion and skew by region (ps)
   :header-rows: 1

   * - region
     - SS insertion
     - SS skew
     - FF insertion
     - FF skew
   * - lane 0
     - 342.4 to 354.8
     - 12.4
     - 208.8 to 218.6
     - 9.8
   * - lane 1
     - 342.3 to 354.7
     - 12.4
     - 208.9 to 218.7
     - 9.8
   * - lane 2
     - 344.1 to 356.5
     - 12.4
     - 210.7 to 220.6
     - 9.8
   * - lane 3
     - 336.5 to 349.0
     - 12.4
     - 205.4 to 215.2
     - 9.8
   * - capture
     - 301.1 to 384.7
     - 83.6
     - 173.8 to 241.2
     - 67.4
   * - rest of the top
     - 308.2 to 377.9
     - 69.7
     - 187.6 to 237.8
     - 50.2
   * - trim (clk_trim)
     - 313.1 to 315.8
     - 2.7
     - 179.5 to 182.1
     - 2.6
   * - lane clock pins
     - 155.3 to 162.8
     - 7.5
     - 95.6 to 100.9
     - 5.3
   * - every clk_smp sink
     -
     - 83.6
     -
     - 67.4

.. list-table:: Gate enable slack, setup / hold (ps)
   :header-rows: 1

   * - gate
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - lane 0
     - 249.3 / 549.1
     - 535.4 / 313.1
     - 9308.1 / 549.1
     - 9594.2 / 313.1
   * - lane 1
     - 161.9 / 627.5
     - 501.2 / 342.8
     - 9220.7 / 627.5
     - 9560.0 / 342.8
   * - lane 2
     - 408.8 / 410.4
     - 617.7 / 240.5
     - 9467.6 / 410.4
     - 9676.5 / 240.5
   * - lane 3
     - 259.2 / 543.9
     - 537.1 / 312.6
     - 9318.0 / 543.9
     - 9595.9 / 312.6
   * - capture
     - 201.1 / 593.1
     - 508.0 / 337.4
     - 9259.9 / 593.1
     - 9566.8 / 337.4
   * - trim
     - 321.6 / 487.6
     - 561.6 / 291.2
     - 9380.4 / 487.6
     - 9620.4 / 291.2

Every figure of the trunk plan is met: the lane pins arrive within 7.5 ps of each other at SS and 5.3 ps at
FF, the latest sink is at 384.7 ps against 565 ps, clk_trim is at 315.8 ps against 420 ps, the spread over
every clk_smp sink is 83.6 ps against 100 ps, and every gate enable has slack in both modes at both corners.
The capture region spreads widest, because its SRAM clock pins arrive up to 40 ps after its flops.

Flat timing of the same run misses setup at SS in the functional mode by 98.3 ps, on paths from the lanes'
``fig_epoch`` outputs through the sequencer to ``u_clk.capture_enable``. That is logic depth and not the
tree. Hold is met (22.2 ps at SS, 8.4 ps at FF), and so is setup at FF and in the shift mode. TT was not run
flat.
