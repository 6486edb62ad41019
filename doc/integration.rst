Chip integration
================

``cal_top`` is one hard block of 352.026 x 170.91 um. Its signals route on M1 to M7 and its supply mesh on M8 and
M9, and it contains the four lane partitions (``u_lane0`` to ``u_lane3``) and the nine capture SRAMs. The chip
sees it through the views that ``make handoff`` writes into ``build/handoff``. Each is written from the layouts
that sign-off reads (``LANE_BUILD``, ``TOP_LAYOUT`` and ``TOP_GDS`` in the ``Makefile``), and each is checked once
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
   * - the lane's timing views that the top's layout stages and sign-off read (not handed off)
     - ``signoff_views/cal_lane_CORNER.lib`` in the lane's build (``build/cal_lane``)
     - against flat timing of the routed lane at its ports, in both modes (``check_handoff_liberty.py``)

ASAP7 has one set of extraction rules, so sign-off's slow, typical and fast parasitics are the same file and one
SPEF per level serves every corner.

Release 2.0.2
-------------

Release 2.0.2 mends two faults of the RTL and is laid out again at both levels. The estimate log keeps the order
of arrival for epoch ends one clk_smp cycle apart, also when the capture region's clock was stopped, and a ring
node holds every clk_smp value that its copies load still while its acknowledge is high, rst_smp included
(*Ports and registers*, sections Estimate log and Resets). ``trim_data`` now takes the reset codes on the first
clk_trim edge in rst_smp. The pins, the outline, the abstracts and the budgets are release 2.0's. The timing
views, the parasitics and the figures below come from the new layouts (handoff-7, trunk-plan-6).

Release 2.0.1
-------------

Release 2.0.1 is release 2.0 with one more case in the testbench's list (the band case, which sweeps the
saturation of the lanes' LMS normalization). The RTL, the constraints, the flow and the layouts are release
2.0's, and every view of the hand-off is built from the same layouts. Nothing changes for the chip.

Release 2.0
-----------

Release 2.0 is the 4.8 GS/s grade (*Skew and jitter calibration engine*, section The 4.8 GS/s grade). It has
release 1.2's function, the bypass field included, and drops into the chip in release 1.2's place. The changes
for the chip are these:

- clk_smp runs at 833.33 ps (1.2 GHz) in place of 941.18 ps, and clk_trim_out at 6,666.67 ps in place of
  7,529.41 ps. clk_ring and the scan shift stay at 10 ns.
- The sample inputs take 292 ps in place of 330 and the corrected outputs 434 ps in place of 490, the same
  shares of the period as before. The scan ports on clk_smp and scan_en take 500 ps in place of 565. The trim
  outputs keep 3.8 ns, the ring 4.5 ns and the scan ports on clk_ring 4 ns (section Port budgets).
- The Liberty models of both levels have release 1.2's pins and the same kinds of arcs, with new values. The
  chip-level constraints are written with the new period and budgets.
- Both levels were laid out again at the new period, so ``cal_top.v``, ``cal_lane.v``, ``cal_top.gds`` and both
  SPEF files come from new layouts.
- ``cal_top.lef`` and ``cal_lane.lef`` are release 1.2's abstracts. ``make check-abstract`` holds both to release
  1.2's item by item (size, class, every pin's direction, use, layers and rectangles, and the blockages), and they
  are equal (abstract-1). The outline, pins, pin order and bump map are unchanged.
- The estimates' unit in time scales with the sample period. One unit of ``est_skew``, and of SKEW0 to SKEW3 on
  the ring, is 2^-15 of the sample period, which is 6.36 fs at 4.8 GS/s and was 7.18 fs at 4.25 GS/s. Software
  that converts the estimates or the jitter figure to time must use the grade's period (*Lane datapath*,
  sections Number formats and Jitter error and figure).
- The scan chains changed length, but the number of chains and the scan pins did not (section Scan).

The figures below are those of release 2.0.2 (handoff-7, ``make handoff`` and ``make handoff-negative`` on the
workspace build of commit 3ffd3d4). Every hand-off check passed, and each refused its bad input.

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

.. list-table:: Model minus flat slack at the ports, least to greatest (ps), run handoff-7
   :header-rows: 1

   * - models
     - ports
     - SS
     - TT
     - FF
     - result
   * - top, hand-off
     - all but trim_data and the resets
     - -1.3 to 0.0
     - -0.9 to 0.0
     - -0.6 to 0.0
     - pass
   * - top, hand-off
     - trim_data
     - down to -40.3
     - down to -28.9
     - down to -22.3
     - pass
   * - lane, hand-off
     - all
     - -1.7 to +0.8
     - -1.2 to +0.7
     - -1.1 to +0.8
     - pass
   * - lane, the views of the top's layout stages and sign-off
     - all
     - -1.7 to +0.8
     - -1.2 to +0.7
     - -1.1 to +0.8
     - pass

The resets are bounded without clock latency, which a model's setup check cannot leave out. At trim_data flat
timing removes the common path of the root and the trim gate from the launch and the forwarded clock, and a model
cannot.

The lane has one set of timing views, written by the view stage from the extraction with sign-off's rules, one
corner a session. The top's layout stages, its sign-off and the hand-off compare all read them. They agree with
the routed lane within -1.6 to +0.8 ps in both modes and every corner, the same figures as the hand-off models
give (handoff-7). The top's sign-off with them gives +57.1 ps of setup and +8.4 ps of hold (mend-signoff-1).

The func and shift models of each level are compared figure by figure on the arcs and attributes that both
modes have, and may differ by 1 ps. In shift the top's model marks clk_trim_out as the same signal as clk_smp,
because the trim gate is held open, and this is the one difference that the modes must have. scan_en has no arc
in either mode, since both hold it by case analysis, and the two clock periods (833.33 ps and 10 ns) do not
enter the models.

.. list-table:: Largest difference between the func and shift models (ps), run handoff-7
   :header-rows: 1

   * - level
     - SS
     - TT
     - FF
   * - top
     - 0.31
     - 0.29
     - 0.22
   * - lane
     - 0.08
     - 0.08
     - 0.06

In the top's models the largest difference is on the falling edge of the arc from clk_smp to clk_trim_out at
SS, and of the late clock tree path of clk_smp (max_clock_tree_path) at TT and FF. In the lane's it is the late
clock tree path of clk_smp at every corner. At TT the two top models sample one table of the clk_trim_out arc at
different loads, four in func and five in shift, and the check compares it at the loads that both hold.

No check covers the functional content of the netlists, the models away from the drivers and loads of the compare
sessions, or the chip-level budgets against the block's own constraints. The chip-level files count every budget
from the plain mean latency of the top's own registers, read without the clock port's driving cell. On release
2.0's layouts, taken halfway between its early and late values, that mean lay 4.6 to 9.7 ps before the one that
sign-off counts from on clk_smp and 3.8 to 7.9 ps on clk_ring (FF to SS), and that offset has not been measured
again on release 2.0.2's. Every figure that rests on the SRAMs'
typical-only views (the top's models and constraints, its flat timing and its drop) is an estimate.

Pins
----

Every signal pin is on the die edge, and the abstract blocks all metal from M1 to M9 over the whole outline, so
the chip routes no wire across the block. Signals must reach each pin on its own layer from outside the outline.
The supply connects only on the M9 straps.

The ring pins on the west edge and the scan pins on the east edge stand within 55.1 um of the south edge, beside
the top's band and the channel under the lanes. Every output pin is driven by a port buffer of the top, and
sign-off found no port that meets logic without one (grade-signoff-2, mend-signoff-1). The buffers of the north pins are placed in
the north channel.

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
     - x 50.832 to 68.136
   * - south
     - M5
     - ``trim_data[159:0]``
     - output
     - x 88.176 to 144.360
   * - south
     - M5
     - ``clk_trim_out``
     - output
     - x 112.944 to 112.968
   * - south
     - M5
     - ``in_data[95:48]``
     - input
     - x 137.616 to 155.880
   * - south
     - M5
     - ``in_valid[3:0]``
     - input
     - x 139.440 to 150.600
   * - south
     - M5
     - ``rst_smp_n``
     - input
     - x 146.064 to 146.088
   * - south
     - M5
     - ``clk_smp``
     - input
     - x 176.016 to 176.040
   * - south
     - M5
     - ``in_data[143:96]``
     - input
     - x 222.096 to 241.128
   * - south
     - M5
     - ``in_data[191:144]``
     - input
     - x 309.456 to 326.472
   * - north
     - M5
     - ``out_valid[0]``
     - output
     - x 23.568 to 23.592
   * - north
     - M5
     - ``out_data[47:0]``
     - output
     - x 29.712 to 36.648
   * - north
     - M5
     - ``out_valid[1]``
     - output
     - x 109.776 to 109.800
   * - north
     - M5
     - ``out_data[95:48]``
     - output
     - x 115.920 to 122.856
   * - north
     - M5
     - ``out_valid[2]``
     - output
     - x 195.984 to 196.008
   * - north
     - M5
     - ``out_data[143:96]``
     - output
     - x 202.128 to 209.064
   * - north
     - M5
     - ``out_valid[3]``
     - output
     - x 282.288 to 282.312
   * - north
     - M5
     - ``out_data[191:144]``
     - output
     - x 288.432 to 295.368
   * - west
     - M4
     - ``ring_out_data[46:45, 43:42, 40:39, 36:32, 30, 28, 23, 21:19, 15:14, 12:6, 4, 1:0]``
     - output
     - y 1.200 to 13.992
   * - west
     - M4
     - ``ring_in_data[47:0]``
     - input
     - y 3.504 to 21.192
   * - west
     - M4
     - ``ring_out_valid``
     - output
     - y 6.768 to 6.792
   * - west
     - M4
     - ``ring_in_valid``
     - input
     - y 30.000 to 30.024
   * - west
     - M4
     - ``clk_ring``
     - input
     - y 34.320 to 34.344
   * - west
     - M4
     - ``rst_ring_n``
     - input
     - y 40.080 to 40.104
   * - west
     - M4
     - ``ring_out_data[47, 44, 41, 38:37, 31, 29, 27:24, 22, 18:16, 13, 5, 3:2]``
     - output
     - y 42.192 to 55.080
   * - east
     - M4
     - ``scan_in[71:64]``
     - input
     - y 1.008 to 1.704
   * - east
     - M4
     - ``scan_out[71:0]``
     - output
     - y 41.904 to 48.840
   * - east
     - M4
     - ``scan_en``
     - input
     - y 48.912 to 48.936
   * - east
     - M4
     - ``scan_in[63:0]``
     - input
     - y 49.008 to 55.080

.. list-table:: Supply pins
   :header-rows: 1

   * - supply pin
     - layer
     - shapes
     - width (um)
   * - ``VDD``
     - M9
     - 45
     - 2
   * - ``VSS``
     - M9
     - 56
     - 2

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
     - 833.33 ps in func, 10 ns in shift
     - from the converters' clock divider, ungated, 50% duty cycle as constrained, driven no weaker than a BUFx4
   * - clk_trim_out
     - south edge, M5, beside trim_data
     - 6,666.67 ps (clk_smp divided by 8)
     - an output: the block divides clk_smp by 8 with a clock gate and forwards the result beside its data
   * - clk_ring
     - west edge, M4
     - 10 ns
     - asynchronous to clk_smp, with no phase relation required

The block's insertion from the clk_smp pin to its sinks is 264.8 to 360.4 ps at SS, and the four lane clock pins
arrive within 5.1 ps of each other at SS and 3.8 ps at FF (*Clock trunk plan*, run trunk-plan-6). The tree is
balanced inside the block, so the chip needs to deliver clk_smp only at the pin, with its own insertion counted in
the chip's own timing. The trim data is launched on the clk_smp edge that clk_trim_out forwards, and trim_data
changes 39.9 to 238.1 ps after clk_trim_out at the pins at SS (16.1 to 112.3 ps at FF, trunk-plan-6). The delay
lines must take trim_data on the next rising edge of clk_trim_out, eight clk_smp periods later. Their hold, plus
the chip's skew between the two wires, must stay under the earliest change. clk_trim_out runs through rst_smp, and
its spacing is defined only after the first rst_smp_n after power-up.

Port budgets
------------

The block's constraints count every budget from the mean clock arrival at its own port registers
(``constraints/cal_top_io.sdc`` with the grade's figures from ``constraints/cal_top_grade.sdc``, and the limits in
``signoff/cal_top_4g8.limits.toml``). The chip must meet these budgets at the pins.

.. list-table:: Budgets (ps), the same in both modes
   :header-rows: 1

   * - ports
     - clock
     - input or output delay, max / min
   * - ``in_data``, ``in_valid``
     - clk_smp
     - input 292 / 0
   * - ``out_data``, ``out_valid``
     - clk_smp
     - output 434 / 0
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
     - 500 / 0, ten cycles in func
   * - ``scan_in``, ``scan_out``, chains on clk_ring
     - clk_ring
     - 4000 / 0, ten cycles in func
   * - ``scan_en``
     - clk_smp, from the pin
     - input 500 / 0

The chip sees only the pins, so ``build/handoff/cal_top_MODE_CORNER.sdc`` gives the same budgets against the clock
pins. Each file adds the mean register latency of its corner to the input delays and takes it off the output
delays, late for the latest input and the hold of an output, early for the earliest input and the setup of an
output. trim_data is given against clk_trim_out, and its capture is moved to the next clk_trim_out edge by a
multicycle path. The latencies below come from the model sessions of ``make handoff``.

.. list-table:: Mean register latency from the clock pin, early / late (ps), run handoff-7
   :header-rows: 1

   * - corner
     - clk_smp
     - clk_ring
     - clk_trim registers
     - clk_trim_out pin
   * - SS
     - 242.5 / 287.2
     - 220.1 / 258.4
     - 270.2 / 310.2
     - 291.3 / 334.1
   * - TT
     - 180.8 / 212.8
     - 168.9 / 197.6
     - 200.0 / 228.8
     - 215.1 / 245.8
   * - FF
     - 146.0 / 171.1
     - 140.1 / 163.4
     - 159.9 / 182.3
     - 171.6 / 195.3

Sign-off counts each budget from the register nearest the mean clock arrival of the top's own registers, since it
reads the lanes as blocks. Flat timing of the top with its routed lanes takes the same mean on every clock at SS
and FF (275.2 ps on clk_smp at SS, trunk-plan-6 against mend-signoff-1). At the outputs flat
timing is the stricter of the two, because it reads that register's clock arrival early for an output's setup and
late for its hold, with the common clock path credited, while sign-off reads it late for setup and early for hold.
The two were last compared port by port on the layouts of release 1.0, and the comparison has not been repeated
on the grade's. The chip-level files count an output's setup from the early latency and its hold from the late
one, so the chip's budgets follow flat timing's reading.

Outside the budgets the chip must meet these rules:

- Inputs are driven no weaker than a BUFx4_ASAP7_75t_L, and no output sees more than 4 fF, as sign-off assumed.
  A weaker driver or a larger load must be timed with the models.
- The models carry the block's 5% OCV in their setup and hold checks but not in their delay arcs. The chip
  derates the block instance on its cell delays only (``set_timing_derate -cell_delay``), never on its checks.
- The reset pins are bounded to one period of their own clock without clock latency. The models cannot hold
  that bound, so the chip times only its own path to the pins and keeps them free of glitches.
- clk_ring and clk_smp are asynchronous. Every crossing inside the block passes a synchroniser or a held
  handshake, so the chip adds no path between them.
- scan_en is 0 in function mode and 1 in shift, and it must be settled 500 ps after the clk_smp edge at the pin.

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
     - 50 ns (60 clk_smp cycles)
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
(``[power]`` in ``signoff/cal_top_4g8.toml``), and a chip whose bumps stand elsewhere must rerun that analysis.

The 2% static drop limit is taken inside the block, 0.5% in each lane and 1.5% in the top, since the two add.
The chip's own package and grid come on top of it. Power is given at sign-off's workload, all four lanes fed
with the workload case at 833.33 ps (mu shift 8, epochs of 2^8 clocks).

.. list-table:: Power and drop at TT, from sign-off's power and ir checks
   :header-rows: 1

   * - figure
     - lane
     - top with the lanes
     - run
   * - power at the workload (mW)
     - 21.5
     - 111.5, of which 106.2 in the lanes and SRAMs
     - mend-signoff-1
   * - SRAMs, as counted by the limits (mW)
     -
     - 18.0 (9 x 2.0)
     - grade-signoff-2
   * - static drop on VDD (% of the supply)
     - 0.26
     - 0.93
     - mend-signoff-1
   * - static drop on VSS (% of the supply)
     - 0.25
     - 0.94
     - mend-signoff-1

The top's drop is measured with each lane as a load on its M5 pins, so the lane's own 0.26% comes on top of
it: 1.20% of the 2% in the worst case.

Scan
----

The block has 72 chains in full scan. Chain 16c+k passes chain k of lane c (chains 0 to 63), and chains 64 to 71
hold only the top's own flops. Each clk_smp chain of a lane (16c to 16c+13) continues after the lane's scan output
through 13 or 14 of the top's flops before it reaches its scan output pin. A chain takes the flops of one clock,
and a chain that passes from a late to an early branch of its clock has a lockup latch. Every chain holds at most
500 flops, counted from its scan input pin to its scan output pin. The lengths below are the 4.8 GS/s grade's,
traced by the hand-off scan check through the hand-off netlists of release 2.0.2 (handoff-7), 276 to 463 flops.
In release 1.2 chains 0 to 63 held only lane flops and chains 64 to 69 up to 589 flops.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each, in the lane / at the top
   * - 16c to 16c+13 (lane c)
     - clk_smp
     - 462, of which 448 / 14 or 449 / 13 (a lockup latch at the top on chains 13, 23 and 40)
   * - 16c+14 and 16c+15 (lane c)
     - clk_ring
     - 276, all in the lane
   * - 64 to 69 (top, the trim registers and the lane stages included)
     - clk_smp
     - 462 on chain 66, 463 on the others (lockup latches on chains 67 and 69)
   * - 70 and 71 (top)
     - clk_ring
     - 387

A scan load takes 463 shift clocks, 4.63 us at 100 MHz.

scan_en must be 1 while shifting and 0 in function mode. In shift every clock runs at 10 ns and every clock gate
is held open by its test enable, clk_trim_out included. scan_en feeds a buffer tree inside the block.

Open items
----------

The README's status and ``signoff/pending`` list what is open with its figure. The flat timing of the top
with its four routed lanes gives a block-wide clk_smp skew of 95.5 ps at SS against the limit of 100 ps, 27.8 ps
within each lane against 80 ps, and it meets setup by 14.8 ps at func SS (*Clock trunk plan*, trunk-plan-6). The
top meets hold at sign-off by +8.4 ps at FF (mend-signoff-1). Every figure that rests on the SRAMs' typical-only views is an estimate.
