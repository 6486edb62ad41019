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

A lane's clock reaches its flops after about 160 ps of trunk at SS and the lane's own tree behind it (133.0 to
156.9 ps in the grade's lane view). The top's flops, the capture region and the trim registers sit near the root, so each of their trees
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
insertion from its SS view (``max_clock_tree_path`` of clk_smp at the pin's slew, 156.9 ps in the grade, with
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

Read at commit e568949 from ``build/handoff/cal_top.v`` and ``build/handoff/cal_top.spef``, with the lanes from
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
     - 311.3 to 324.5 (13.1)
     - 189.6 to 201.1 (11.4)
     - 311.3 to 324.5 (13.1)
     - 189.6 to 201.1 (11.4)
   * - lane 1
     - 313.1 to 326.2 (13.1)
     - 190.7 to 202.1 (11.4)
     - 313.1 to 326.2 (13.1)
     - 190.7 to 202.1 (11.4)
   * - lane 2
     - 309.3 to 322.4 (13.1)
     - 188.0 to 199.4 (11.4)
     - 309.3 to 322.4 (13.1)
     - 188.0 to 199.4 (11.4)
   * - lane 3
     - 309.6 to 322.7 (13.1)
     - 188.3 to 199.8 (11.4)
     - 309.6 to 322.7 (13.1)
     - 188.3 to 199.8 (11.4)
   * - capture
     - 273.3 to 340.6 (67.2)
     - 157.6 to 204.6 (47.0)
     - 273.3 to 340.6 (67.2)
     - 157.6 to 204.6 (47.0)
   * - rest of the top
     - 256.4 to 315.5 (59.1)
     - 149.0 to 188.8 (39.8)
     - 256.4 to 315.5 (59.1)
     - 149.0 to 188.8 (39.8)
   * - trim registers (clk_trim)
     - 317.8 to 320.6 (2.7)
     - 183.1 to 186.0 (2.9)
     - 317.8 to 320.6 (2.7)
     - 183.1 to 186.0 (2.9)
   * - the nine SRAM clock pins, of the capture region
     - 273.3 to 311.2 (37.8)
     - 157.6 to 180.9 (23.4)
     - 273.3 to 311.2 (37.8)
     - 157.6 to 180.9 (23.4)
   * - lane clock pins (spread)
     - 156.1 to 159.9 (3.8)
     - 96.9 to 99.6 (2.7)
     - 156.1 to 159.9 (3.8)
     - 96.9 to 99.6 (2.7)
   * - every clk_smp sink (skew)
     - 84.2
     - 55.6
     - 84.2
     - 55.6

.. list-table:: Gate enable slack, setup / hold (ps)
   :header-rows: 1

   * - gate
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - lane 0
     - 151.8 / 536.1
     - 470.7 / 269.6
     - 9318.5 / 536.1
     - 9637.3 / 269.6
   * - lane 1
     - 141.0 / 536.6
     - 460.2 / 275.7
     - 9307.7 / 536.6
     - 9626.8 / 275.7
   * - lane 2
     - 271.5 / 429.8
     - 532.2 / 217.8
     - 9438.1 / 429.8
     - 9698.8 / 217.8
   * - lane 3
     - 96.1 / 588.2
     - 444.9 / 297.1
     - 9262.8 / 588.2
     - 9611.6 / 297.1
   * - capture
     - 390.6 / 319.3
     - 582.9 / 171.1
     - 9557.3 / 319.3
     - 9749.6 / 171.1
   * - trim registers
     - 293.9 / 411.6
     - 542.1 / 209.7
     - 9460.6 / 411.6
     - 9708.8 / 209.7
   * - the lanes' power-group gates (372 in four lanes), worst
     - 145.5 / 140.7
     - 457.8 / 70.8
     - 9312.1 / 140.7
     - 9624.5 / 71.1

.. list-table:: Forwarded trim clock at the south pins (ps)
   :header-rows: 1

   * - figure
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - clk_trim_out at its pin, early to late
     - 299.7 to 344.7
     - 174.4 to 198.8
     - 299.7 to 344.7
     - 174.4 to 198.8
   * - trim_data after clk_trim_out, at the pins
     - 40.3 to 234.2
     - 16.1 to 110.6
     - 40.3 to 234.2
     - 16.1 to 110.6

.. list-table:: Worst slack of flat timing (ps)
   :header-rows: 1

   * - check
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - setup
     - 9.0
     - 226.5
     - 412.9
     - 633.7
   * - hold
     - 23.3
     - 9.1
     - 23.3
     - 9.1

.. trunk table end

On the grade's layouts at 833.33 ps (trunk-plan-5, ``make trunk-plan-update`` on the workspace build of the
tables' commit) every trunk figure is met:

- The four lane clock pins arrive within 3.8 ps of each other at SS and 2.7 ps at FF, against the 10 ps target
  (5.8 and 4.3 ps in release 1.2).
- The latest sink is at 340.6 ps at SS against 565 ps (339.6 ps in release 1.2), and clk_trim reaches its
  registers by 320.6 ps against 420 ps.
- Every gate enable has slack in both modes at both corners. The least of the regional gates is 96.1 ps for
  setup (lane 3, func SS) and 171.1 ps for hold (capture, FF), and of the lanes' power-group gates 145.5 ps
  for setup (func SS) and 70.8 ps for hold (FF). At 941.18 ps the least setups were 212.2 and 226.1 ps: the
  enables lose the 107.85 ps of the period and little else, because the enable flops stay on the early root
  clock.
- The spread over every clk_smp sink is 84.2 ps at SS and 55.6 ps at FF, against 100 ps (72.1 and 57.2 ps in
  release 1.2). The lanes' own insertion fell by about 15 ps with the grade's lane, while the capture region,
  which the SRAM launches hold near the latest lane flop, stayed where it was.
- trim_data changes 40.3 to 234.2 ps after clk_trim_out at the south pins at SS, and 16.1 to 110.6 ps at FF.

The clock tree is the same in both modes, so the arrivals are too. Flat timing meets setup by 9.0 ps (func SS)
and hold by 9.1 ps (FF).

The port budgets count from the register nearest the mean clock arrival, and sign-off reads the lanes as blocks, so
only the top's own registers enter that mean there. In the flat sessions the lane flops would enter it too, so the
lanes' clock inputs are disabled while the constraints are read. Both then take the same mean to within 0.1 ps on
every clock at SS and FF (264.2 and 157.1 ps on clk_smp, trunk-plan-5 against grade-signoff-2). With the lane
flops the mean would be 25.0 ps later on clk_smp at SS (20.7 at FF) and 10.4 ps earlier on clk_ring (3.5 at FF). Flat timing still reads that register's
clock early for an output's setup and late for its hold, the other way from sign-off, so its outputs are the
stricter of the two (*Chip integration*, section Port budgets).
