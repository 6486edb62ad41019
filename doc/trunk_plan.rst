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

A lane's clock reaches its flops after about 170 ps of trunk at SS and the lane's own tree behind it (130 to
185 ps). The top's flops, the capture region and the trim registers sit near the root, so each of their trees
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
insertion from its SS view (``max_clock_tree_path`` of clk_smp at the pin's slew, 158.6 ps, with the 5% late
derate). The registers that launch into the history SRAMs and into the trim registers are held to 15 ps before
it instead. The gates' enable flops stay on the early root clock. The clock tree stage then stitches the scan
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

Read at commit d7f2c83 from ``build/handoff/cal_top.v`` and ``build/handoff/cal_top.spef``, with the lanes from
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
     - 324.6 to 339.6 (15.0)
     - 196.9 to 210.6 (13.8)
     - 324.6 to 339.6 (15.0)
     - 196.9 to 210.6 (13.8)
   * - lane 1
     - 318.8 to 333.8 (15.0)
     - 192.6 to 206.4 (13.8)
     - 318.8 to 333.8 (15.0)
     - 192.6 to 206.4 (13.8)
   * - lane 2
     - 322.7 to 337.7 (15.0)
     - 195.6 to 209.4 (13.8)
     - 322.7 to 337.7 (15.0)
     - 195.6 to 209.4 (13.8)
   * - lane 3
     - 320.7 to 335.7 (15.0)
     - 194.5 to 208.2 (13.8)
     - 320.7 to 335.7 (15.0)
     - 194.5 to 208.2 (13.8)
   * - capture
     - 267.4 to 334.0 (66.5)
     - 155.1 to 199.9 (44.8)
     - 267.4 to 334.0 (66.5)
     - 155.1 to 199.9 (44.8)
   * - rest of the top
     - 268.2 to 324.2 (56.0)
     - 153.4 to 194.8 (41.4)
     - 268.2 to 324.2 (56.0)
     - 153.4 to 194.8 (41.4)
   * - trim registers (clk_trim)
     - 317.8 to 320.3 (2.5)
     - 182.4 to 185.1 (2.8)
     - 317.8 to 320.3 (2.5)
     - 182.4 to 185.1 (2.8)
   * - the nine SRAM clock pins, of the capture region
     - 267.4 to 315.9 (48.5)
     - 155.1 to 180.8 (25.7)
     - 267.4 to 315.9 (48.5)
     - 155.1 to 180.8 (25.7)
   * - lane clock pins (spread)
     - 159.9 to 165.7 (5.8)
     - 99.9 to 104.3 (4.3)
     - 159.9 to 165.7 (5.8)
     - 99.9 to 104.3 (4.3)
   * - every clk_smp sink (skew)
     - 72.1
     - 57.2
     - 72.1
     - 57.2

.. list-table:: Gate enable slack, setup / hold (ps)
   :header-rows: 1

   * - gate
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - lane 0
     - 212.2 / 582.8
     - 541.7 / 306.3
     - 9271.0 / 582.8
     - 9600.6 / 306.3
   * - lane 1
     - 252.5 / 532.4
     - 574.1 / 273.3
     - 9311.3 / 532.4
     - 9632.9 / 273.3
   * - lane 2
     - 343.2 / 462.8
     - 602.3 / 246.4
     - 9402.1 / 462.8
     - 9661.1 / 246.4
   * - lane 3
     - 238.2 / 559.8
     - 553.9 / 295.8
     - 9297.0 / 559.8
     - 9612.7 / 295.8
   * - capture
     - 530.0 / 294.9
     - 698.5 / 164.9
     - 9588.8 / 294.9
     - 9757.3 / 164.9
   * - trim registers
     - 520.0 / 304.3
     - 694.0 / 168.7
     - 9578.8 / 304.3
     - 9752.8 / 168.7
   * - the lanes' power-group gates (352 in four lanes), worst
     - 226.1 / 139.4
     - 566.3 / 71.7
     - 9284.9 / 139.4
     - 9625.1 / 71.7

.. list-table:: Forwarded trim clock at the south pins (ps)
   :header-rows: 1

   * - figure
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - clk_trim_out at its pin, early to late
     - 300.7 to 345.6
     - 173.6 to 197.8
     - 300.7 to 345.6
     - 173.6 to 197.8
   * - trim_data after clk_trim_out, at the pins
     - 37.1 to 227.9
     - 16.0 to 110.5
     - 37.1 to 227.9
     - 16.0 to 110.5

.. list-table:: Worst slack of flat timing (ps)
   :header-rows: 1

   * - check
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - setup
     - 17.1
     - 257.9
     - 371.4
     - 667.3
   * - hold
     - 20.7
     - 9.0
     - 20.7
     - 9.0

.. trunk table end

On the layouts of release 1.2 (trunk-plan-4, the flat timing of ``make checks`` in release-1.2) every trunk figure
is met:

- The four lane clock pins arrive within 5.8 ps of each other at SS and 4.3 ps at FF, against the 10 ps target.
- The latest sink is at 339.6 ps at SS against 565 ps, and clk_trim reaches its registers by 320.3 ps against
  420 ps.
- Every gate enable has slack in both modes at both corners. The least of the regional gates is 212.2 ps for
  setup (lane 0, func SS) and 164.9 ps for hold (capture, FF), and of the lanes' power-group gates 226.1 ps
  for setup (func SS) and 71.7 ps for hold (FF).
- The spread over every clk_smp sink is 72.1 ps at SS and 57.2 ps at FF, against 100 ps. At SS it runs from the
  clock pin of ``u_cap.u_hist_slope[2]`` at 267.4 ps to the latest flop of lane 0 at 339.6 ps, and the nine SRAM
  clock pins arrive at 267.4 to 315.9 ps. In release 1.1 the latest sink was ``u_cap.hist_data_err[245]`` at
  334.0 ps. The ECO lane's new registers load the leaves of its correction stage, and its latest flop now
  arrives 6.0 ps later.
- trim_data changes 37.1 to 227.9 ps after clk_trim_out at the south pins at SS, and 16.0 to 110.5 ps at FF.

The clock tree is the same in both modes, so the arrivals are too. Flat timing meets setup by 17.1 ps (func SS)
and hold by 9.0 ps (FF), and sign-off of the top reads +67.6 ps and +8.9 ps (release-1.2).

The port budgets count from the register nearest the mean clock arrival, and sign-off reads the lanes as blocks, so
only the top's own registers enter that mean there. In the flat sessions the lane flops would enter it too, so the
lanes' clock inputs are disabled while the constraints are read. Both then take the same mean to within 0.1 ps on
every clock at SS and FF (267.8 and 158.0 ps on clk_smp). With the lane flops the mean would be 27.7 ps later on
clk_smp at SS (24.3 at FF) and 6.6 ps earlier on clk_ring (3.8 at FF). Flat timing still reads that register's
clock early for an output's setup and late for its hold, the other way from sign-off, so its outputs are the
stricter of the two (*Chip integration*, section Port budgets).
