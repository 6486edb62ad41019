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
side of the root, mirrored about it. The branch nets carry a rule of double spacing (the router keeps no wider wire on M4 to M7), are routed on M6
and M7 with the three wires of each kind matched in length, and their cells and nets are kept out of repair and
rebuffering. Before the wires were matched, the outer and inner branches took different layers and arrived
14.9 ps apart at SS. With the die centre and the lane pins as they are
placed, the script prints the geometry that it built::

    trunk: pins 46.72 132.92 219.13 305.39, bars 89.82 262.26, channel at 52.61, gates at 13.08

Regions
-------

A lane's clock reaches its flops after about 160 ps of trunk at SS and the lane's own tree behind it (149.5 to
187.9 ps in the grade's lane view). The top's flops, the capture region and the trim registers sit near the root, so each of their trees
starts behind a chain of BUFx4 delay cells placed beside the root: three for the rest of the top, three for
the capture region and six for the trim registers. Only the gates stay on the root net. The enable flops are
leaves of the top's tree like every other top flop, so an enable launched late still has most of a period to
reach its gate before the gate's early rising edge.

The tree builder gets only the region roots and clk_ring. It then balances the flops behind the synthesized
clock gates against the rest of their tree, and may copy a gate whose flops lie far apart. A gated net that it
listed on its own came out 35 to 80 ps late, so none is listed. Where a synthesized gate still drives flops
more than 45 um away, its far sinks are grouped within 25 um and each group gets a buffer of its own, and gates
and buffers are sized until the slew at every sink is within 45 ps at SS.

Each SRAM clock pin leaves the capture net while the tree is built, so that it is not put on a macro tree of
its own. It then gets a buffer beside the pin, fed from the net above the nearest leaf buffer of the capture
tree, so that the pin lands about as early as the capture flops.

The regions' trees spread over 50 to 90 ps behind their synthesized gates. After the tree, every clk_smp
register of the top that arrives more than 85 ps before the estimated latest lane flop gets a delay buffer beside
its leaf net's driver, in up to six rounds. The latest lane flop is the latest lane pin's arrival plus the lane's
insertion from its SS view (``max_clock_tree_path`` of clk_smp at the pin's slew, 187.9 ps in the grade, with
the 5% late derate). The registers that launch into the history SRAMs are held to 15 ps before it instead, and those that
launch into the trim registers to 25 ps, which keeps the trim shadow registers, which are port registers, inside
the grade's window of 41.7 ps for port register skew. The gates' enable flops stay on the early root clock. The clock tree stage then stitches the scan
chains again along the tree.

Measured
--------

``make trunk-plan`` times the routed top flat with its four routed lanes, each lane's parasitics under its
instance, one mode and corner a session (``scripts/flat_timing.tcl``), and regenerates the tables below with
``scripts/trunk_table.py`` into ``build/handoff/trunk/trunk_plan.rst``. It fails where a figure differs from the
tables below, which only ``make trunk-plan-update`` rewrites. It reads the hand-off netlists and parasitics, so the
layout is the one that sign-off reads (``HANDOFF_TOP_DEF`` and ``HANDOFF_LANE_DEF`` in ``handoff.mk``). Insertion
is the late arrival, derates in, at the register clock pins and the SRAM clock pins, and skew is its spread in one
session. The rest of the top hangs on the root and has no gate of its own.

.. trunk table begin

Read at commit 3ffd3d4 from ``build/handoff/cal_top.v`` and ``build/handoff/cal_top.spef``, with the lanes from
``build/handoff/cal_lane.v`` and ``build/handoff/cal_lane.spef``. Generated by ``scripts/trunk_table.py`` from the
flat timing sessions in ``build/handoff/trunk``.

.. list-table:: Insertion, earliest to latest sink, and skew in parentheses (ps)
   :header-rows: 1

   * - region
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - lane 0
     - 327.4 to 355.2 (27.8)
     - 203.0 to 219.7 (16.7)
     - 327.4 to 355.2 (27.8)
     - 203.0 to 219.7 (16.7)
   * - lane 1
     - 332.5 to 360.4 (27.8)
     - 206.6 to 223.3 (16.7)
     - 332.5 to 360.4 (27.8)
     - 206.6 to 223.3 (16.7)
   * - lane 2
     - 327.4 to 355.3 (27.8)
     - 202.8 to 219.5 (16.7)
     - 327.4 to 355.3 (27.8)
     - 202.8 to 219.5 (16.7)
   * - lane 3
     - 328.1 to 355.9 (27.8)
     - 203.5 to 220.2 (16.7)
     - 328.1 to 355.9 (27.8)
     - 203.5 to 220.2 (16.7)
   * - capture
     - 264.8 to 359.6 (94.7)
     - 151.3 to 217.2 (65.9)
     - 264.8 to 359.6 (94.7)
     - 151.3 to 217.2 (65.9)
   * - rest of the top
     - 272.4 to 347.3 (74.8)
     - 158.3 to 206.8 (48.5)
     - 272.4 to 347.3 (74.8)
     - 158.3 to 206.8 (48.5)
   * - trim registers (clk_trim)
     - 321.4 to 324.7 (3.3)
     - 186.4 to 189.9 (3.5)
     - 321.4 to 324.7 (3.3)
     - 186.4 to 189.9 (3.5)
   * - the nine SRAM clock pins, of the capture region
     - 264.8 to 308.3 (43.5)
     - 151.3 to 178.6 (27.3)
     - 264.8 to 308.3 (43.5)
     - 151.3 to 178.6 (27.3)
   * - lane clock pins (spread)
     - 157.1 to 162.2 (5.1)
     - 98.1 to 101.9 (3.8)
     - 157.1 to 162.2 (5.1)
     - 98.1 to 101.9 (3.8)
   * - every clk_smp sink (skew)
     - 95.5
     - 72.0
     - 95.5
     - 72.0

.. list-table:: Gate enable slack, setup / hold (ps)
   :header-rows: 1

   * - gate
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - lane 0
     - 176.1 / 517.2
     - 458.6 / 280.1
     - 9342.8 / 517.2
     - 9625.2 / 280.1
   * - lane 1
     - 143.2 / 544.9
     - 471.5 / 274.4
     - 9309.8 / 544.9
     - 9638.2 / 274.4
   * - lane 2
     - 291.1 / 418.5
     - 534.2 / 219.3
     - 9457.8 / 418.5
     - 9700.9 / 219.3
   * - lane 3
     - 158.5 / 530.4
     - 471.9 / 275.4
     - 9325.2 / 530.4
     - 9638.5 / 275.4
   * - capture
     - 228.2 / 475.1
     - 505.8 / 242.4
     - 9394.9 / 475.1
     - 9672.5 / 242.4
   * - trim registers
     - 382.9 / 329.4
     - 581.1 / 176.7
     - 9549.5 / 329.4
     - 9747.8 / 176.7
   * - the lanes' power-group gates (360 in four lanes), worst
     - 213.1 / 158.5
     - 506.5 / 78.9
     - 9379.8 / 158.5
     - 9673.1 / 78.9

.. list-table:: Forwarded trim clock at the south pins (ps)
   :header-rows: 1

   * - figure
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - clk_trim_out at its pin, early to late
     - 301.7 to 346.7
     - 176.5 to 201.1
     - 301.7 to 346.7
     - 176.5 to 201.1
   * - trim_data after clk_trim_out, at the pins
     - 39.9 to 238.1
     - 16.1 to 112.3
     - 39.9 to 238.1
     - 16.1 to 112.3

.. list-table:: Worst slack of flat timing (ps)
   :header-rows: 1

   * - check
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - setup
     - 14.8
     - 219.4
     - 394.6
     - 622.8
   * - hold
     - 26.5
     - 8.4
     - 26.5
     - 8.4

.. trunk table end

On the grade's layouts at 833.33 ps (trunk-plan-6, ``make trunk-plan-update`` on the workspace build of the
tables' commit) every trunk figure is met:

- The four lane clock pins arrive within 5.1 ps of each other at SS and 3.8 ps at FF, against the 10 ps target
  (5.8 and 4.3 ps in release 1.2).
- The latest sink is at 360.4 ps at SS against 565 ps (339.6 ps in release 1.2), and clk_trim reaches its
  registers by 324.7 ps against 420 ps.
- Every gate enable has slack in both modes at both corners. The least of the regional gates is 143.2 ps for
  setup (lane 1, func SS) and 176.7 ps for hold (trim registers, FF), and of the lanes' power-group gates
  213.1 ps for setup (func SS) and 78.9 ps for hold (FF). The enable flops stay on the early root clock, so the
  enables lose little beyond the period.
- The spread over every clk_smp sink is 95.5 ps at SS and 72.0 ps at FF, against 100 ps (72.1 and 57.2 ps in
  release 1.2). It runs from the log SRAM's clock pin (264.8 ps) to the latest lane flop (360.4 ps). The
  lanes' own trees came out 27.8 ps wide at SS, and the top's registers follow the latest lane flop through
  their delay buffers, while the SRAM clock pins stay near the root.
- Within each lane the clk_smp skew is 27.8 ps at SS and 16.7 ps at FF, against 80 ps.
- trim_data changes 39.9 to 238.1 ps after clk_trim_out at the south pins at SS, and 16.1 to 112.3 ps at FF.

The clock tree is the same in both modes, so the arrivals are too. Flat timing meets setup by 14.8 ps (func SS)
and hold by 8.4 ps (FF).

The port budgets count from the register nearest the mean clock arrival, and sign-off reads the lanes as blocks, so
only the top's own registers enter that mean there. In the flat sessions the lane flops would enter it too, so the
lanes' clock inputs are disabled while the constraints are read. Both then take the same mean on every clock at
SS and FF (275.2 and 163.3 ps on clk_smp, trunk-plan-6 against mend-signoff-1). With the
lane flops the mean would be 30.9 ps later on clk_smp at SS (26.1 at FF) and 9.9 ps earlier on clk_ring (3.1 at
FF). Flat timing still reads that register's
clock early for an output's setup and late for its hold, the other way from sign-off, so its outputs are the
stricter of the two (*Chip integration*, section Port budgets).
