Chip integration
================

``cal_top`` is one hard block of 352.026 x 170.91 um. Its signals route on M1 to M7 and its supply mesh on M8 and
M9, and it contains the four lane partitions (``u_lane0`` to ``u_lane3``) and the nine capture SRAMs. The chip
sees it through the views that ``make handoff`` writes into ``build/handoff``. Each is written from the layouts
that sign-off reads (``HANDOFF_TOP_DEF`` and ``HANDOFF_LANE_DEF`` in ``handoff.mk``), and each is checked once
where that is cheap.

.. list-table:: Hand-off views
   :header-rows: 1

   * - view
     - files
     - check
   * - GDS, the top merged with the lanes and the SRAMs (empty SRAM cells)
     - ``cal_top.gds``
     - byte copy of the GDS that sign-off's drc and lvs read
   * - abstracts with signal pins, supply pins and blockages
     - ``cal_top.lef``, ``cal_lane.lef``
     - outline and every pin shape and label against the GDS (``check_handoff_lef.py``)
   * - timing models, one session per mode and corner
     - ``cal_top_MODE_CORNER.lib``, ``cal_lane_MODE_CORNER.lib`` (func and shift, SS, TT and FF)
     - pins and directions against the abstract, each level's models against flat timing of that level at its
       ports (``check_handoff_liberty.py``), and each func model against the shift model of its level and
       corner, figure by figure (``check_handoff_modes.py``)
   * - final netlists
     - ``cal_top.v``, ``cal_lane.v``
     - every scan chain traced from its output to its input through both netlists (``check_handoff_scan.py``)
   * - parasitics
     - ``cal_top.spef``, ``cal_lane.spef``
     - net by net against sign-off's own extraction of the same layout (``check_handoff_spef.py``)
   * - chip-level constraints
     - ``cal_top_MODE_CORNER.sdc``
     - read without unmatched objects in both sessions of the model check
   * - the lane's timing views that the top's sign-off reads (not handed off)
     - ``build/cal_lane/signoff_views/cal_lane_CORNER.lib``
     - against flat timing of the routed lane at its ports, in both modes (``check_handoff_liberty.py``)

ASAP7 has one set of extraction rules, so sign-off's slow, typical and fast parasitics are the same file and one
SPEF per level serves every corner.

Timing models
-------------

Each model is placed alone in a wrapper with the block's ports and timed against flat timing of the same level,
one mode and corner a session. The top is timed flat with its four routed lanes under the chip-level constraints
(no driver, 4 fF loads). The lane is timed flat on its own with the extraction that sign-off runs, under its own
constraints (BUFx4 drivers, 4 fF loads) with every budget counted from its clock pin, since a model hides the
registers that the budgets otherwise count from. Each session writes the setup and hold slack of every port for
a rising and a falling data edge, so the differences below are those of the input setup and hold constraints and
of the late and early clock-to-output arcs. A positive difference is a model kinder than the routed layout. Each
model may differ from flat timing by 2 ps in either direction, and the top's by 45 ps more pessimism at
trim_data. The figures are the same in func and shift.

.. list-table:: Model minus flat slack at the ports, least to greatest (ps), runs handoff-2 and handoff-3
   :header-rows: 1

   * - models
     - ports
     - SS
     - TT
     - FF
     - result
   * - top, hand-off
     - all but trim_data and the resets
     - -1.6 to 0.0
     - -1.1 to 0.0
     - -0.7 to 0.0
     - pass
   * - top, hand-off
     - trim_data
     - down to -41.3
     - down to -29.8
     - down to -22.9
     - pass
   * - lane, hand-off
     - all
     - -1.5 to +0.7
     - -1.1 to +0.6
     - -1.0 to +0.7
     - pass
   * - lane, the views of the top's sign-off (handoff-3)
     - all
     - -1.5 to +0.7
     - -1.1 to +0.6
     - -1.0 to +0.7
     - pass
   * - lane, the views of the top's layout stages (handoff-2)
     - all
     - -17.4 to +10.8
     - -10.3 to +7.4
     - -6.6 to +5.1
     - not checked

The resets are bounded without clock latency, which a model's setup check cannot leave out. At trim_data flat
timing removes the common path of the root and the trim gate from the launch and the forwarded clock, and a model
cannot.

The lane has two sets of views. The top's layout stages read views written from the router's own extraction of
the lane, which has 10.3% more capacitance than sign-off's (handoff-negative-2). Against flat timing of the lane on
that extraction they agree within -1.5 to +0.8 ps in every mode and corner, so their difference from the routed
lane comes from the parasitics alone. They are kinder than the routed lane by more than 2 ps at 716 of 2116 port
edges at SS, 419 at TT and 142 at FF, mostly on the early clock-to-output of the outputs (ring_out_data[45] by
10.8 ps at SS and 5.1 ps at FF), and failed this check (handoff-2). The top's sign-off and the hand-off compare
now read a second set, written by the same view stage from the extraction with sign-off's rules, and these agree
with the routed lane within -1.5 to +0.7 ps (handoff-3). The top's sign-off with them gives +10.4 ps of setup and
+4.1 ps of hold (top-slack-2, against +6.2 and +4.1 ps with the layout views). The layout views are kept for the
released layouts, so that a rebuild gives the same top. The next rebuild of the top should read the sign-off
views in its layout stages too.

The func and shift models of each level are compared figure by figure on the arcs and attributes that both
modes have, and may differ by 1 ps. In shift the top's model marks clk_trim_out as the same signal as clk_smp,
because the trim gate is held open, and this is the one difference that the modes must have. scan_en has no arc
in either mode, since both hold it by case analysis, and the two clock periods (941.18 ps and 10 ns) do not
enter the models.

.. list-table:: Largest difference between the func and shift models (ps), run handoff-2
   :header-rows: 1

   * - level
     - SS
     - TT
     - FF
   * - top
     - 0.44
     - 0.34
     - 0.26
   * - lane
     - 0.21
     - 0.13
     - 0.10

Each largest difference is in the late clock tree path of clk_smp (max_clock_tree_path, falling edge).

No check covers the functional content of the netlists, the models away from the drivers and loads of the
compare sessions, or the chip-level budgets against the block's own constraints. The chip-level files count
every budget from the plain mean latency of the top's own registers, read without the clock port's driving
cell. That mean lies 6.2 to 12.8 ps before the one that sign-off counts from on clk_smp and 9.5 to 24.1 ps on
clk_ring (FF to SS, handoff-2 against top-slack-1). Every figure that rests on the SRAMs' typical-only views
(the top's models and constraints, its flat timing and its drop) is an estimate.

Pins
----

Every signal pin is on the die edge, and the abstract blocks all metal from M1 to M9 over the whole outline, so
the chip routes no wire across the block. Signals must reach each pin on its own layer from outside the outline.
The supply connects only on the M9 straps.

.. pin map begin

Generated by ``scripts/check_handoff_lef.py --pin-map`` from ``cal_top.lef`` (``make handoff-pin-map``).

.. list-table:: Signal pins by edge and layer
   :header-rows: 1

   * - edge
     - layer
     - pins
     - direction
     - span (um)
   * - south
     - M5
     - ``in_data[47:0]``
     - input
     - x 35.568 to 53.448
   * - south
     - M5
     - ``trim_data[159:0]``
     - output
     - x 84.816 to 125.352
   * - south
     - M5
     - ``clk_trim_out``
     - output
     - x 103.824 to 103.848
   * - south
     - M5
     - ``in_valid[1:0]``
     - input
     - x 115.728 to 119.976
   * - south
     - M5
     - ``in_data[95:48]``
     - input
     - x 120.336 to 139.656
   * - south
     - M5
     - ``rst_smp_n``
     - input
     - x 146.064 to 146.088
   * - south
     - M5
     - ``in_valid[3:2]``
     - input
     - x 151.152 to 154.536
   * - south
     - M5
     - ``clk_smp``
     - input
     - x 176.016 to 176.040
   * - south
     - M5
     - ``in_data[143:96]``
     - input
     - x 206.736 to 225.864
   * - south
     - M5
     - ``in_data[191:144]``
     - input
     - x 292.944 to 310.248
   * - north
     - M5
     - ``out_valid[0]``
     - output
     - x 29.136 to 29.160
   * - north
     - M5
     - ``out_data[47:0]``
     - output
     - x 74.544 to 81.096
   * - north
     - M5
     - ``out_valid[1]``
     - output
     - x 115.344 to 115.368
   * - north
     - M5
     - ``out_data[95:48]``
     - output
     - x 160.752 to 167.304
   * - north
     - M5
     - ``out_valid[2]``
     - output
     - x 201.552 to 201.576
   * - north
     - M5
     - ``out_data[143:96]``
     - output
     - x 246.960 to 253.512
   * - north
     - M5
     - ``out_valid[3]``
     - output
     - x 287.856 to 287.880
   * - north
     - M5
     - ``out_data[191:144]``
     - output
     - x 333.264 to 339.816
   * - west
     - M4
     - ``ring_in_data[42:35, 31:0]``
     - input
     - y 4.560 to 36.072
   * - west
     - M4
     - ``ring_out_data[40, 31:30, 28, 26:24, 22:21, 19:18, 11:7]``
     - output
     - y 7.728 to 19.656
   * - west
     - M4
     - ``ring_out_data[23]``
     - output
     - y 36.432 to 36.456
   * - west
     - M4
     - ``ring_in_data[47:46, 33]``
     - input
     - y 46.512 to 53.160
   * - west
     - M4
     - ``ring_out_data[39, 20, 4:3]``
     - output
     - y 46.800 to 58.440
   * - west
     - M4
     - ``clk_ring``
     - input
     - y 58.512 to 58.536
   * - west
     - M4
     - ``rst_ring_n``
     - input
     - y 59.952 to 59.976
   * - west
     - M4
     - ``ring_out_data[45, 36]``
     - output
     - y 68.784 to 78.600
   * - west
     - M4
     - ``ring_in_data[45:43, 34, 32]``
     - input
     - y 84.336 to 85.512
   * - west
     - M4
     - ``ring_in_valid``
     - input
     - y 85.584 to 85.608
   * - west
     - M4
     - ``ring_out_valid``
     - output
     - y 93.552 to 93.576
   * - west
     - M4
     - ``ring_out_data[47:46, 44:41, 38:37, 35:32, 29, 27, 17:12, 6:5, 2:0]``
     - output
     - y 158.064 to 165.576
   * - east
     - M4
     - ``scan_in[71:64]``
     - input
     - y 1.008 to 1.704
   * - east
     - M4
     - ``scan_en``
     - input
     - y 49.392 to 49.416
   * - east
     - M4
     - ``scan_in[63:58, 55:42, 39:26, 23:10, 7:0]``
     - input
     - y 54.192 to 59.496
   * - east
     - M4
     - ``scan_out[71:0]``
     - output
     - y 63.888 to 70.728
   * - east
     - M4
     - ``scan_in[57:56, 41:40, 25:24, 9:8]``
     - input
     - y 163.248 to 163.944

.. list-table:: Supply pins
   :header-rows: 1

   * - supply pin
     - layer
     - shapes
     - width (um)
   * - ``VDD``
     - M9
     - 22
     - 1.6
   * - ``VSS``
     - M9
     - 22
     - 1.6

.. list-table:: Blockages of the abstract
   :header-rows: 1

   * - blocked layer
     - shapes
     - extent (um)
   * - LVTN
     - 1
     - whole outline
   * - LVTP
     - 1
     - whole outline
   * - RVTN
     - 1
     - whole outline
   * - RVTP
     - 1
     - whole outline
   * - SLVTN
     - 1
     - whole outline
   * - SLVTP
     - 1
     - whole outline
   * - M1
     - 1
     - whole outline
   * - M2
     - 1
     - whole outline
   * - M3
     - 1
     - whole outline
   * - M4
     - 1
     - whole outline
   * - M5
     - 1
     - whole outline
   * - M6
     - 1
     - whole outline
   * - M7
     - 1
     - whole outline
   * - M8
     - 1
     - whole outline
   * - M9
     - 1
     - whole outline

.. pin map end

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - how it must arrive
   * - clk_smp
     - south edge centre, M5
     - 941.18 ps in func, 10 ns in shift
     - from the converters' clock divider, ungated, 50% duty cycle as constrained, driven no weaker than a BUFx4
   * - clk_trim_out
     - south edge, M5, beside trim_data
     - 7529.41 ps (clk_smp divided by 8)
     - an output: the block divides clk_smp by 8 with a clock gate and forwards the result beside its data
   * - clk_ring
     - west edge, M4
     - 10 ns
     - asynchronous to clk_smp, with no phase relation required

The block's insertion from the clk_smp pin to its sinks is 287.6 to 382.2 ps at SS, and the four lane clock pins
arrive within 6.3 ps of each other (``doc/trunk_plan.rst``, run trunk-plan-1). The tree is balanced inside the block, so the chip
needs to deliver clk_smp only at the pin, with its own insertion counted in the chip's own timing. The trim data is
launched on the clk_smp edge that clk_trim_out forwards, and trim_data changes 53.2 to 222.9 ps after clk_trim_out
at the pins at SS (23.0 to 109.8 ps at FF). The delay lines must take trim_data on the next rising edge of
clk_trim_out, eight clk_smp periods later. Their hold, plus the chip's skew between the two wires, must stay under
the earliest change. clk_trim_out runs through rst_smp, and its spacing is defined only after the first rst_smp_n
after power-up.

Port budgets
------------

The block's constraints count every budget from the mean clock arrival at its own port registers
(``constraints/cal_top_io.sdc``, and the limits in ``signoff/cal_top.limits.toml``). The chip must meet these
budgets at the pins.

.. list-table:: Budgets (ps), the same in both modes
   :header-rows: 1

   * - ports
     - clock
     - input or output delay, max / min
   * - ``in_data``, ``in_valid``
     - clk_smp
     - input 330 / 0
   * - ``out_data``, ``out_valid``
     - clk_smp
     - output 490 / 0
   * - ``trim_data``
     - clk_trim
     - output 3800 / 0
   * - ``ring_in_data``, ``ring_in_valid``
     - clk_ring
     - input 4500 / 0
   * - ``ring_out_data``, ``ring_out_valid``
     - clk_ring
     - output 4500 / 0
   * - ``scan_in``, ``scan_out``, chains on clk_smp
     - clk_smp
     - 565 / 0, ten cycles in func
   * - ``scan_in``, ``scan_out``, chains on clk_ring
     - clk_ring
     - 4000 / 0, ten cycles in func
   * - ``scan_en``
     - clk_smp, from the pin
     - input 565 / 0

The chip sees only the pins, so ``build/handoff/cal_top_MODE_CORNER.sdc`` gives the same budgets against the clock
pins. Each file adds the mean register latency of its corner to the input delays and takes it off the output
delays, late for the latest input and the hold of an output, early for the earliest input and the setup of an
output. trim_data is given against clk_trim_out, and its capture is moved to the next clk_trim_out edge by a
multicycle path. The latencies below come from the model sessions of ``make handoff``.

.. list-table:: Mean register latency from the clock pin, early / late (ps), run handoff-2
   :header-rows: 1

   * - corner
     - clk_smp
     - clk_ring
     - clk_trim registers
     - clk_trim_out pin
   * - SS
     - 258.3 / 306.8
     - 223.4 / 265.7
     - 270.5 / 311.3
     - 292.4 / 336.2
   * - TT
     - 195.9 / 230.9
     - 170.3 / 201.6
     - 202.2 / 231.6
     - 218.1 / 249.7
   * - FF
     - 160.5 / 188.5
     - 141.0 / 166.8
     - 162.3 / 185.1
     - 174.8 / 199.2

Sign-off counts each budget from the register nearest the mean clock arrival of the top's own registers, since it
reads the lanes as blocks, and flat timing of the top with its routed lanes takes the same register (run
trunk-plan-2). At in_data and in_valid the two agree within 0.6 ps. At the outputs flat timing is 27 to 49 ps
stricter on clk_smp and 13 to 25 ps on clk_ring, because it reads that register's clock arrival early for an
output's setup and late for its hold, with the common clock path credited, while sign-off reads it late for setup
and early for hold (at out_valid[0] at FF, 164.7 against 196.8 ps, top-slack-1). The chip-level files count an
output's setup from the early latency and its hold from the late one, so the chip's budgets follow flat timing's
reading, the stricter of the two.

Outside the budgets the chip must meet these rules:

- Inputs are driven no weaker than a BUFx4_ASAP7_75t_L, and no output sees more than 4 fF, as sign-off assumed.
  A weaker driver or a larger load must be timed with the models.
- The models carry the block's 5% OCV in their setup and hold checks but not in their delay arcs. The chip
  derates the block instance on its cell delays only (``set_timing_derate -cell_delay``), never on its checks.
- The reset pins are bounded to one period of their own clock without clock latency. The models cannot hold
  that bound, so the chip times only its own path to the pins and keeps them free of glitches.
- clk_ring and clk_smp are asynchronous. Every crossing inside the block passes a synchroniser or a held
  handshake, so the chip adds no path between them.
- scan_en is 0 in function mode and 1 in shift, and it must be settled 565 ps after the clk_smp edge at the pin.

The models' agreement with flat timing at these budgets is given in section Timing models.

Resets
------

Both resets are asynchronous and active low, and each passes a synchroniser in its own domain. They are
independent, so no order is required between them. Both clocks must run while either reset is asserted.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low
     - after the release
   * - ``rst_smp_n``
     - 50 ns (54 clk_smp cycles)
     - samples are taken from clk_smp edge 5, and trim_data holds 0x200 in every field until TRIM is written
   * - ``rst_ring_n``
     - 60 ns (6 clk_ring cycles)
     - ring words are taken from clk_ring edge 5

When both are asserted together each must meet its own minimum, and the ring reloads its copies once the later of
the two has ended. Counted at ring_in from the rising edge of the later reset, reads are answered OK from
clk_ring edge 11 and writes are accepted from edge 14. rst_smp_n must be asserted once after power-up before
trim_data and the clk_trim_out spacing can be relied on.

Supply and power
----------------

The supply pins are ``VDD`` and ``VSS`` on M9: fingers 2 um wide on a 3.35 um pitch, three of VDD and four
of VSS in every 24 um, so that each bump column (x = 7.68 + 48j um for VDD, 21.08 + 48j um for VSS) falls on a
finger of its own rail. The lanes' own pins are M5 straps that the top's grid joins, so the chip connects to
the top's M9 fingers alone. Drop was analysed with bumps 16 um square on a 48 um pitch for each rail
(``[power]`` in ``signoff/cal_top.toml``), and a chip whose bumps stand elsewhere must rerun that analysis.

The 2% static drop limit is taken inside the block, 0.5% in each lane and 1.5% in the top, since the two add.
The chip's own package and grid come on top of it. Power is given at sign-off's workload, all four lanes fed
with the workload case at 941.18 ps (mu shift 8, epochs of 2^8 clocks).

.. list-table:: Power and drop at TT, from sign-off's power and ir checks
   :header-rows: 1

   * - figure
     - lane
     - top with the lanes
     - run
   * - power at the workload (mW)
     - 19.8
     - 105.7, of which 99.4 in the lanes and SRAMs
     - lane-signoff-3, top-record-1
   * - SRAMs, as counted by the limits (mW)
     -
     - 18.0 (9 x 2.0)
     - top-record-1
   * - static drop on VDD (% of the supply)
     - 0.28
     - 0.86
     - lane-signoff-3, top-record-1
   * - static drop on VSS (% of the supply)
     - 0.25
     - 1.03
     - lane-signoff-3, top-record-1

The top's drop is measured with each lane as a load on its M5 pins, so the lane's own 0.28% comes on top of
it: 1.3% of the 2% in the worst case.

Scan
----

The block has 72 chains in full scan. Chains 0 to 63 pass into the lanes, 16 to a lane (chains 16c to 16c+15
in lane c), and chains 64 to 71 hold the top's own flops. A chain takes the flops of one clock, and a chain that
passes from a late to an early branch of its clock has a lockup latch. The lengths below are traced through the
hand-off netlists.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 16c to 16c+13 (lane c)
     - clk_smp
     - 444 or 445
   * - 16c+14 and 16c+15 (lane c)
     - clk_ring
     - 275
   * - 64 to 69 (top, the trim registers and the lane stages included)
     - clk_smp
     - 588, 589 on chain 67 (lockup latches on chains 68 and 69)
   * - 70 and 71 (top)
     - clk_ring
     - 387

scan_en must be 1 while shifting and 0 in function mode. In shift every clock runs at 10 ns and every clock gate
is held open by its test enable, clk_trim_out included. scan_en feeds a buffer tree inside the block.

Open items
----------

The README's status and ``signoff/pending`` list what is open with its figure. The flat timing of the top
with its four routed lanes gives a block-wide clk_smp skew of 94.6 ps at SS, inside the limit of 100 ps by
5.4 ps (``doc/trunk_plan.rst``). The top's layout stages time the lane with views written from the router's
extraction, which are kinder than the routed lane by up to 10.8 ps at SS and 5.1 ps at FF. The top's sign-off
reads views from sign-off's extraction rules instead (section Timing models). Every figure that rests on the SRAMs' typical-only views is an estimate.
