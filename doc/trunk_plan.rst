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

``make trunk-plan`` times the routed top flat with its four routed lanes, each lane's parasitics under its
instance, one mode and corner a session (``scripts/flat_timing.tcl``), and writes the tables below with
``scripts/trunk_table.py``. It reads the hand-off netlists and parasitics, so the layout is the one that sign-off
reads (``HANDOFF_TOP_DEF`` and ``HANDOFF_LANE_DEF`` in ``handoff.mk``). Insertion is the late arrival, derates
in, at the register clock pins and the SRAM clock pins, and skew is its spread in one session. The rest of the top
hangs on the root and has no gate of its own.

.. trunk table begin

Read at commit d8d68ae with changes from ``build/handoff/cal_top.v`` and ``build/handoff/cal_top.spef``, with the
lanes from ``build/handoff/cal_lane.v`` and ``build/handoff/cal_lane.spef``. Generated by
``scripts/trunk_table.py`` from the flat timing sessions in ``build/handoff/trunk``.

.. list-table:: Insertion, earliest to latest sink, and skew in parentheses (ps)
   :header-rows: 1

   * - region
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - lane 0
     - 340.6 to 352.8 (12.2)
     - 209.8 to 219.6 (9.8)
     - 340.6 to 352.8 (12.2)
     - 209.8 to 219.6 (9.8)
   * - lane 1
     - 341.2 to 353.4 (12.2)
     - 210.2 to 219.9 (9.8)
     - 341.2 to 353.4 (12.2)
     - 210.2 to 219.9 (9.8)
   * - lane 2
     - 340.7 to 352.9 (12.2)
     - 209.0 to 218.8 (9.8)
     - 340.7 to 352.9 (12.2)
     - 209.0 to 218.8 (9.8)
   * - lane 3
     - 336.1 to 348.3 (12.2)
     - 206.0 to 215.7 (9.8)
     - 336.1 to 348.3 (12.2)
     - 206.0 to 215.7 (9.8)
   * - capture
     - 267.5 to 380.0 (112.6)
     - 152.2 to 234.7 (82.4)
     - 267.5 to 380.0 (112.6)
     - 152.2 to 234.7 (82.4)
   * - rest of the top
     - 272.8 to 312.4 (39.6)
     - 157.3 to 184.8 (27.6)
     - 272.8 to 312.4 (39.6)
     - 157.3 to 184.8 (27.6)
   * - trim registers (clk_trim)
     - 313.5 to 319.4 (6.0)
     - 179.8 to 186.2 (6.4)
     - 313.5 to 319.4 (6.0)
     - 179.8 to 186.2 (6.4)
   * - the nine SRAM clock pins, of the capture region
     - 267.5 to 334.2 (66.7)
     - 152.2 to 194.2 (42.0)
     - 267.5 to 334.2 (66.7)
     - 152.2 to 194.2 (42.0)
   * - lane clock pins (spread)
     - 155.9 to 160.9 (5.0)
     - 96.7 to 100.8 (4.1)
     - 155.9 to 160.9 (5.0)
     - 96.7 to 100.8 (4.1)
   * - every clk_smp sink (skew)
     - 112.6
     - 82.4
     - 112.6
     - 82.4

.. list-table:: Gate enable slack, setup / hold (ps)
   :header-rows: 1

   * - gate
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - lane 0
     - 184.7 / 608.8
     - 523.2 / 323.9
     - 9243.5 / 608.8
     - 9582.0 / 323.9
   * - lane 1
     - 235.6 / 561.7
     - 551.9 / 296.6
     - 9294.4 / 561.7
     - 9610.7 / 296.6
   * - lane 2
     - 332.4 / 465.5
     - 592.6 / 261.8
     - 9391.2 / 465.5
     - 9651.4 / 261.8
   * - lane 3
     - 212.4 / 584.3
     - 545.4 / 304.3
     - 9271.2 / 584.3
     - 9604.3 / 304.3
   * - capture
     - 229.1 / 570.7
     - 552.6 / 298.6
     - 9287.9 / 570.7
     - 9611.4 / 298.6
   * - trim registers
     - 318.3 / 490.1
     - 582.9 / 272.0
     - 9377.2 / 490.1
     - 9641.7 / 272.0

.. list-table:: Forwarded trim clock at the south pins (ps)
   :header-rows: 1

   * - figure
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - clk_trim_out at its pin, early to late
     - 295.2 to 339.4
     - 171.0 to 194.9
     - 295.2 to 339.4
     - 171.0 to 194.9
   * - trim_data after clk_trim_out, at the pins
     - 42.4 to 243.2
     - 18.2 to 120.4
     - 42.4 to 243.2
     - 18.2 to 120.4

.. list-table:: Worst slack of flat timing (ps)
   :header-rows: 1

   * - check
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - setup
     - 20.4
     - 280.6
     - 324.6
     - 621.6
   * - hold
     - 26.2
     - 3.6
     - 26.2
     - 3.6

.. trunk table end

On the ECO layout (the run named above the tables) every trunk figure is met but the block-wide spread:

- The four lane clock pins arrive within 5.0 ps of each other at SS and 4.1 ps at FF, against the 10 ps target.
- The latest sink is at 380.0 ps at SS against 565 ps, and clk_trim reaches its registers by 319.4 ps against
  420 ps.
- Every gate enable has slack in both modes at both corners. The least is 184.7 ps for setup (lane 0, func SS)
  and 261.8 ps for hold (lane 2, FF).
- The spread over every clk_smp sink is 112.6 ps at SS, over the 100 ps limit, and 82.4 ps at FF. It is set by
  the capture region alone. Its nine SRAM clock pins arrive at 267.5 to 334.2 ps, the earliest at
  ``u_cap.u_hist_slope[2].u_macro``, while its latest flop (``u_cap.hist_data_err[91]``) is at 380.0 ps. On
  top-route-4 the SRAM pins arrived after the capture flops.
- trim_data changes 42.4 to 243.2 ps after clk_trim_out at the south pins at SS, and 18.2 to 120.4 ps at FF.

The clock tree is the same in both modes, so the arrivals are too. Flat timing meets setup by 20.4 ps (func SS)
and hold by 3.6 ps (FF). Its port budgets count from a lane flop, because the lanes are netlists in this session
and their flops enter the mean clock arrival, whereas sign-off counts from a register of the top. Inputs are
therefore timed about 65 ps more strictly than sign-off times them, and outputs about 56 ps more leniently.

