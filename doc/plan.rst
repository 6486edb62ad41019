Skew and jitter calibration engine
==================================

The engine corrects the timing skew of four time-interleaved converters and estimates the random
aperture jitter of each of their sixteen sub-ADCs. Each converter delivers four 12-bit samples per
clock at 1.0625 GHz (941.176 ps), or at 1.2 GHz (833.33 ps) in the 4.8 GS/s grade (section The 4.8 GS/s
grade). One hardened lane partition per converter corrects its four
samples every clock and learns the four skews from a background chirp. The top holds what the four
lanes share: the register ring master, the update sequencer with the regional clock gates, the
jitter divider, the trim registers for the analog delay lines and the capture memories.

This document is the specification. The lane datapath, its arithmetic and its reference model
figures are in the companion note *Lane datapath*, and every port, ring register and reset rule is
in *Ports and registers*. The implementation is ASAP7, signed off at SS (0.63 V, 100 C) for setup and at SS
and FF for hold, with 5% OCV.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - copies
     - cells, estimate
     - cells, synthesized
     - routes to
   * - lane partition
     - ``cal_lane``
     - 4 (``u_lane0`` to ``u_lane3``, all R0)
     - 26,000 each
     - about 30,300 each
     - M5
   * - top
     - ``cal_top``
     - 1
     - 14,000 own, 118,000 with the lanes
     - about 10,600 own, 131,700 with the lanes
     - M7

The lane is about 30,000 cells synthesized even at the shortest differentiator, because the
per-sub-ADC error-times-slope and slope-squared sums and their readout are in, so the block is
about 11% above the estimate in all. The top's own logic is below its estimate. The cell counts in
the sign-off limits (52,000 for the lane, 28,000 for the top) are a growth ceiling at twice the
estimates, since synthesis settings alone move the count by about half. The placed counts of each
level are given in the README with the run they come from.

The lane is hardened once. Its LEF and one Liberty view per corner serve all four copies, so the
four lanes must see the same clock arrival at their clock pins (see Clock plan).

``DIFF_TAPS`` (odd, 7 to 15) sets the differentiator length and is the only size parameter. It is
set once in ``cal_lane`` and never overridden at the instance. Eleven taps were planned. The lane
synthesized to 30,199 cells at 7 taps, 30,604 at 11 and 31,636 at 15 in the tap study (30,107 at 7 taps
as frozen), so every length is above the
estimate of 26,000, and 7 comes nearest. Seven taps meet the eleven-tap model figures (*Lane
datapath*, section Synthesis), so ``DIFF_TAPS`` is 7.

Data flow
---------

Samples enter on the south edge, one 48-bit bus with a valid per converter. The top registers each
bus once (``u_in_stage``), the lane corrects the four samples and drives the corrected bus to the
north edge. Each lane also hands the top its loop errors and slopes every clock (for the capture
memories), its four skew estimates at every epoch end (for the estimate log) and, on request, the
jitter error power and slope power of one sub-ADC (for the shared divider).

The estimates, the epoch count and the two powers pass a register stage beside their own lane
(``u_stage0`` to ``u_stage3``) before they cross the die, and the epoch counts pass one more register
at the centre, from which the sequencer and the divider compare them on the ungated clock. For an epoch
that ends on lane edge n, the log SRAM is written on clk_smp edge n+6 when the queue is empty, whether or
not the capture gate was open. The divider takes the lane's first figure on edge n+7 when it is free, and
each further figure of that lane at least four clocks after the one before.

Top units
---------

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``u_in_stage``
     - clk_smp
     - one sample register per lane, which covers the wake latency of a paused lane
   * - ``u_stage0..3``
     - clk_smp root, behind synthesized gates whose enable is the lane gate's enable one clock late
     - one register a lane for ``est_skew``, ``fig_epoch`` and the two figure powers, beside the lane
   * - ``u_seq``
     - clk_smp
     - gate enables of the four lanes and the capture region, drain counters, divider and log requests
   * - ``u_div``
     - clk_smp
     - one sequential radix-2 divider for the sixteen jitter figures, served after each epoch end
   * - ``u_trim``
     - clk_smp, clk_trim
     - 160 trim bits (16 sub-ADCs x 10), shadow in clk_smp, output registers in clk_trim, divide-by-8 counter
   * - ``u_cap``
     - capture gate
     - 256-clock capture of each lane's errors and slopes, the estimate log queue, indirect readback
   * - ``u_ring``
     - clk_ring, clk_smp
     - ring node 0, top registers, return register to the west pins
   * - ``u_clk``
     - clk_smp
     - root buffer, four lane gates, the capture gate and the trim gate, each with its enable flop

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - use
   * - ``u_cap.u_hist_err[0..3]``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 256 clocks of a lane's four 16-bit loop errors
   * - ``u_cap.u_hist_slope[0..3]``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 256 clocks of a lane's four 16-bit slopes
   * - ``u_cap.u_est_log``
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - four 16-bit skews per lane and epoch end, 128 words, circular

Each macro sits behind a wrapper. Both macros have typical Liberty only, so their timing carries a
10% derate and every figure that rests on them is an estimate. The kit's Verilog of the 128x64
macro is an empty stub, so the project keeps its own behavioural model. The log has one port, so
epoch-end words from lanes that end together wait in a four-entry queue.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - tree
   * - clk_smp
     - port, from the converters' clock divider
     - 833.33 ps in the grade (941.176 ps in release 1.2)
     - root buffer, five regional gates, four matched trunk branches to the lanes
   * - clk_trim
     - output of ``u_clk.u_trim_gate``, enabled one clock in eight
     - 6666.67 ps in the grade (7529.41 ps in release 1.2)
     - own branch off the root, trim output registers only, forwarded on ``clk_trim_out``
   * - clk_ring
     - port, asynchronous
     - 10 ns
     - own tree through the top and the lanes

The trim clock comes from a clock gate, not a divided register, so every clk_trim edge is a clk_smp
edge and the paths both ways are single-cycle and timed. The divide-by-8 counter runs through
rst_smp, so the trim registers take their reset codes within the reset, and it is realigned once as
rst_smp falls. The realignment only lengthens a gap, so the delay lines never see two clk_trim edges
less than eight clk_smp periods apart, and from the realignment on the edges fall on stated cycles
(*Ports and registers*, section Trim). This replaces the first plan's open gate during reset, which ran clk_trim at
the full rate into the delay lines for the whole reset.

Modes are ``func`` and ``shift``. In ``shift`` every clock runs at 10 ns, ``scan_en`` is 1 by case
analysis and every clock gate is transparent through its test enable. In ``func`` ``scan_en`` is 0.

Crossings are the two reset synchronisers, rst_smp into clk_ring, the ring handshakes (request
synchronised, data held), the status snapshots from clk_smp to clk_ring (the same scheme in the
other direction) and each lane's ``ring_busy`` into the top's clk_smp. Nothing else crosses.

Resets
------

``rst_smp_n`` and ``rst_ring_n`` are asynchronous active-low inputs. Each passes a synchroniser in
its own domain (three stages in clk_smp, two in clk_ring) and is then used synchronously, because
ASAP7 has no scan flop with an asynchronous reset. Each lane gets a registered copy of both. A reset
of one domain alone leaves the other running. The ring then answers BUSY for the clk_smp registers
until the reset has ended and the ring copies have been reloaded, every handshake returns to idle,
and no port accepts a transfer while the logic behind it is in reset. Each reset's minimum length,
its effect on every register and the values at every output are given in *Ports and registers*, section
Resets.

Floorplan
---------

Data flows from the south edge to the north edge, so the four lanes stand in one row across the die,
each above its own input pins and below its own output pins. A band along the south edge holds the
top logic and the SRAMs.

Lane size. The lane is sized from the routed area, not from synthesis. With ``A`` the synthesized
cell area, scan flops add about 10% and the clock tree and timing repair about 7.5% (the first routed
lane grew by 15% from a netlist that missed timing, by 8% once timing was met, and by 7.5% once the
chains were stitched along the tree and hold was padded only where it missed), and the routed lane is
held at 62% utilization for die cost:

.. math::

   A_{core} = A \times 1.10 \times 1.075 / 0.62

The plan's 26,000 cells at about 0.125 um2 each would have given a core of 6,227 um2. The lane as built
synthesizes to 4,566 um2 (30,267 cells at seven taps, with the power groups of release 1.1), which the rule
rounds to a core of 80.14 x 108.54 um, 8,698 um2 (1,484 sites of 0.054 um by 402 rows of 0.27 um), the outline
of release 1.0. The routed lane measured 62.0% (run lane-release-4).

Fixed outline. From the 4.8 GS/s grade on, the outline no longer follows the netlist. The grade must be a
drop-in for the chip, so both levels keep release 1.2's die, rows and signal pins, each pin fixed with its layer
and shape, and the lane keeps 1,484 sites by 402 rows. The grade's lane synthesizes to 4,696 um2 (31,485 cells),
for which the rule above would give a core of 8,956 um2. In the fixed core of 8,698 um2 the routed lane sits
at 63.7% (run abstract-1), and the floorplan check still projects the placed cells against 62% within 4
points. The top's outline is derived below from the lane and the channels, and it must come out equal to
release 1.2's.

Row. Four lanes and five channels of at most 10 um give a width of about 4 x 81 + 28 = 352 um with
the channels that the top's floorplan uses (the widest measured 6.2 um).

Band. The history SRAMs are 42 um tall. With rows above and below them for taps and logic, the band
is about 50 um, and channels separate it from the lanes and the lanes from the north edge. The die is
352.0 x 170.9 um, a ratio of 2.06. This is the outline that 62% lane utilization and the channel
limit yield from the routed lane, and the figure the outline is held to from here on.

SRAMs. Each lane's two history buffers stand in the band below it, the error buffer mirrored so
that the two pin edges (M4, on the macro's left edge) face each other across a logic column that
holds that lane's capture registers. Two 16.72 um macros leave a column of about 36 um under each
lane. The log SRAM stands near the centre beside the sequencer and the divider.

Top logic. The input staging and the trim output registers sit along the south edge under their
lanes, the clock root, the gates, the sequencer and the divider at the centre, and the ring node at
the west end. Each lane stage (``u_stageN``) sits at the top of the band, right under the south-edge
pins of its own lane. Sample inputs cross the band on M5 to M7, over the SRAMs.

Channels. Every cell of the top stands in the band or in the channel between band and lanes, except
the port buffers of the north pins. The channels at the north edge, at the west and east ends of the
row of lanes and between the lanes are placement fences. The side and between-lane fences hold only
taps, and the north fence holds the 196 port buffers of the corrected outputs besides. A lane's
corrected output passes the lane's own output buffer, about 7 um of wire and the top's port buffer,
and each ring hop across a 6 um channel is one wire between two lanes. Repair leaves these buffers and
nets as they are, so it never looks for room in a channel. The scan nets of the lanes' side pins and
lane 3's ring output are ordinary nets, whose repair buffers stand in the band, so they run along a
channel for up to 114 um with no cell there.

Pins. Sample inputs and trim outputs are on the south edge, each group under its own lane, with
``clk_smp``, ``rst_smp_n`` and ``clk_trim_out`` at the centre. Corrected outputs are on the north
edge above their lanes. The ring pins are on the west edge and the scan ports on the east edge, both
beside the band and the channel under the lanes (the lowest 54 um of each side), so that their port
buffers stand in the band.

Clock plan
----------

Budgets are taken from the block down. Insertion must stay at or below 595 ps with the 5% late
derate, so the latest sink may arrive at about 565 ps at SS. We give the top's trunk 240 ps from the
pin to a lane clock pin and the lane 325 ps from its pin to its latest flop. The lane's own skew
target is 45 ps, under its limit of 80 ps, so that with 10 ps of spread between the trunk arrivals
the block stays inside 100 ps. The top's flops and the SRAM clock pins sit near the root, so they
get delay in their own tree to land inside the lane flops' window, and the port registers stay near
the mean arrival.

Top sinks. The window is measured from the latest lane flop of the four lanes, which is the latest
lane pin's arrival plus the lane's insertion from its timing view (``max_clock_tree_path`` of
``clk_smp`` at SS, with the 5% late derate). A clk_smp register of the top that arrives more than
85 ps before it gets a delay buffer before its leaf. The registers that launch into the history
SRAMs and into the trim registers are held to 15 ps before it instead, and each SRAM clock pin has
a buffer of its own fed from the net above the nearest leaf buffer of the capture tree. The SRAMs
want 50 ps of hold at every pin, and the trim registers stand behind six delay buffers on their own
branch, so these launches come from the clock and not from delay cells on every bit. The port
registers keep the common floor. The floors only raise early sinks, and the trim registers, on
clk_trim, are not raised at all. The block-wide skew is taken over the clk_smp sinks (registers
and SRAM clock pins), and the trunk plan reports it with the insertion of every region, clk_trim's
against its 420 ps.

Trunk. ``clk_smp`` enters at the south centre and passes the root buffer. The four lane gates stand
symmetrically about it, and each gated branch is built by script as the same structure (the same
buffers, layer, rule and wire length, the inner two lanes routed along the H path to match the
outer two) to the lane clock pins, which are at the same point of each lane's south edge. The
branches are kept out of rebuffering. The target is 10 ps between the four pin arrivals at SS and
at FF, against the limit of 25 ps.

Regional gates. The gates stand near the root, so their clock arrives about 70 ps after the pin
while the enable flops see the late leaf clock, which leaves an enable about half a period. Each
enable therefore comes straight from a flop placed beside its gate, with no logic after the flop.
The slack of every gate enable is reported in both modes at every corner.

A lane's clock runs while any of these hold: its ``in_valid`` (taken from the port straight into the
enable flop, so that the wake costs one staging register), its pipeline is still draining after
``in_valid`` fell, its ``ring_busy`` (synchronised), rst_smp, a capture of that lane, or the divider
has not yet taken the four figures of that lane's last epoch. So ``out_valid`` is low and the
pipeline empty when the clock stops, a paused lane still takes its reset and its ring writes, the
first sample of a burst is kept, and the divider never reads a stopped lane. The capture gate runs
for a capture, a readback, a queued log word and rst_smp.

The lane stages run on the root clock behind synthesized gates. Their enable is a flop beside the
stage that takes the lane gate's enable flop one clock late, so a stage loads on the clock after every
lane edge, follows the lane through rst_smp and holds while the lane is stopped.

clk_trim has at most 420 ps of insertion. clk_ring has an ordinary tree, balanced between the lanes
for the ring hops.

Power grid
----------

The top was planned at about 60 to 80 mW on about 0.047 mm2, of which the SRAMs are 18 mW (2 mW
each for the drop analysis). The static drop limit of 2% is shared out between the levels, since their drops
add: 0.5% in each lane and 1.5% at the top.

At the workload's activity the block takes 100.3 mW in release 1.1: the four lanes 18.9 mW each, the nine
SRAMs 20.2 mW (their Liberty power and the 2 mW each), and the top's own logic 4.4 mW. In a lane the
sequential cells take 8.9 mW, the combinational 7.0 and the clock network 3.0, and 8.3 mW of it is on the
4,000 flops of the ungated clk_smp, which load on every lane clock. The groups by level and unit are in the
release record (run release-1.1) and come from ``make power-report``.

- Lanes: M1 and M2 rails and M5 straps, which are the lane's supply pins.
- Top: M5 straps over the band and an M4 to M6 grid over each SRAM to reach its M4 supply pins. M6
  pairs every 5.4 um cross the die, with one more pair on the lanes' mid-height. M7 pairs every
  10.8 um stand outside the lanes, and a narrow M7 pair (0.288 um) over each pair of lane pins. A
  mesh on M8 and M9 (signals stop at M7) lies under the package's bumps. M8 and M9 get a layer RC,
  and the via arrays between M6 and M7 and between M8 and M9 use the kit's cut pitches.

The static drop is judged at sign-off's workload power, 104 mW for the top with 19.8 mW in each lane
(28.3 mA at 0.7 V) when the grid was planned, and 100.3 mW with 18.9 mW in each lane in release 1.1.
The analysis loads a lane at the centres of its M5 pins, 15 per rail and about 1.9 mA each, and all
of them lie on the lanes' mid-height (y = 109.914 um). The package's bumps are
16 um squares on a 48 um pitch per rail. The VDD bumps lie on rows at y = 13 + 48i, so one row runs
along the lanes' mid-height, while the VSS rows (y = 37 + 48i) lie 24 um above and below it. The
limit at the top is 10.5 mV.

Sizes. Resistances per square are the kit's (M5 0.463, M6 0.380, M7 to M9 0.401 ohm), and a cut of V5
is 11.8 ohm, of V6 8.2 ohm, where a bar cut counts as the square cuts of its cut class. The deck allows
M8 and M9 to be 2 um wide at most (rules M8.W.5 and M9.W.5).

- M8: pairs of 2 um straps every 6 um, with a VSS strap on the lanes' mid-height, so 1.2 ohm a square
  per rail in place of 4.0 ohm for 1.6 um straps every 16 um.
- M9: 2 um fingers at a 3.35 um pitch, three of VDD and four of VSS in every 24 um, so that the bump
  columns (x = 7.68 + 48j for VDD, 21.08 + 48j for VSS) each fall on a finger. That is 1.6 ohm a
  square for VDD and 1.2 ohm for VSS.
- The mid-height M6 pair puts a via 0.19 um from each pin centre, in place of 2.7 um of 0.12 um M5
  (10.3 ohm) up to the next 5.4 um pair. The M7 pair over the pins then takes the current up within
  0.11 um.

Expected drop, per pin at 1.9 mA and per rail:

==============================================  ==========  ==========
segment                                         ohm         mV
==============================================  ==========  ==========
M5, pin centre to the mid-height via (0.19 um)  0.74        1.4
V5, two bars of 8 cuts                          0.74        1.4
V6, four bars of 8 cuts                         0.26        0.5
M7 to the next M8 strap: VSS 0.2 um, VDD 3 um   0.3 / 2.1   0.5 / 4.0
==============================================  ==========  ==========

In the mesh, the VSS current leaves the mid-height line at 0.35 mA/um, half of it to each bump row
24 um away, which gives 1.2 ohm x 0.175 mA/um x 24 um = 5.0 mV if M9 carried it alone, so we expect
about 8.8 mV (1.3%) on VSS. On VDD the stack and the 3 um of M7 come to 7.3 mV, and the mesh only has
to carry the current along the bump row on the mid-height to the columns, so we expect about the
same. Sign-off's ir check measured 6.02 mV (0.86%) on VDD and 6.07 mV (0.87%) on VSS (run
signoff-h3-2), and 5.74 mV (0.82%) and 5.80 mV (0.83%) at the lower power of release 1.1
(top-release-4). The figures are below the estimate because M7 over the lanes and the other M8 pairs
also carry current towards the bumps, and the current spreads in both directions of the mesh.

Wider M7 pairs (0.544 um) over the pins left the global route 11,900 tracks short after repair,
because the capture and figure buses cross the lanes on M7.

The first grid measured 22.3 mV on VDD and 26.6 mV on VSS (3.19% and 3.80%, run signoff-h3-1). Its
M6 and M7 straps did cross the lanes, with 20 vias on every pin, but the nearest pair lay 2.7 um from
the pin centres and the mesh was thin. ``scripts/ir_breakdown.py`` rebuilds the drop along the worst
path from a run's current files (21.5 and 25.7 mV, within 5% of the run). V7 and V8 stay below
0.1 mV each:

=====  ==========  ==========
layer  VDD (mV)    VSS (mV)
=====  ==========  ==========
M5     9.9         10.7
V5     0.5         0.5
M6     2.3         2.0
V6     0.4         0.4
M7     5.6         10.5
M8     0.6         1.6
M9     2.0         0.0
=====  ==========  ==========

Scan and test
-------------

Full scan. Flops are swapped for scan flops after the floorplan and stitched by location after global
placement, in chains of one clock each. Every chain holds at most 500 flops, and a chain of the top is counted
from its scan input pin to its scan output pin, through the lane chain that it passes. The lane has 16 chain
ports, and the top 72, of which 64 pass through the lanes. A chain that passes from a late to an early clock
branch gets a lockup latch, no chain ends on a synchroniser's first stage, and ``scan_en`` gets a buffer tree.
At both levels each chain is stitched again once the clock tree is built. It keeps its flops, ports and
latches, so the latches still stand where the chain passes from one regional gate to another, and within each
run between latches it follows the tree depth first, latest branch first, so that neighbouring flops mostly
share a leaf and their hold needs few buffers. At the top the flop at each scan port keeps its place. The tree
stage holds port registers to the common floor, and a history or trim register, held later, would stand too far
from the mean clock arrival at a port. Synthesis infers clock gates for every enabled register group, besides the
six gates named above.

Chain lengths. The lane stages bring the top's own clk_smp flops to 3,529, more than its six clk_smp chains
(64 to 69) hold at 500. The lanes' clk_smp chains (16c to 16c+13) therefore continue at the top after each
lane's scan output and take the rest:

- The 62 clk_smp chains of the top hold 3,529 top flops and 56 lane chains of 448 or 449 flops, 28,645 flops
  in all, or 462.0 a chain. We fill each lane chain up to 462 with 13 or 14 top flops (756 in all), and the six
  own chains share the other 2,773 (462 or 463 each).
- A lane takes the top flops that lengthen the wire from its scan outputs (east edge, 17 to 27 um above its
  bottom) to the scan output pins least, nearest the lane first. The lanes choose east to west, because lane 3
  has no top flop on its way to the pins. Lane 3 takes its own stage registers and part of the input stage,
  lane 2 the rest of lane 2's stage and the divider's sample registers, lane 1 lane 2's stage and the log
  queue's words, and lane 0 lane 1's stage. This lengthens the scan output wires of lanes 2 and 3 by about
  120 um a chain and those of lanes 0 and 1 by 20 to 40 um.
- The registers that launch into the history SRAMs and the trim registers are held to a later clock floor by the
  tree stage, but a port register is not. None of them goes after a lane, and no chain of the top starts or ends
  on one, so that the SRAMs keep their hold margin.
- The top flops go after the lane and not ahead of it, so that the lanes' scan inputs stay on the scan input
  pins, as in the RTL. Sign-off's equivalence checks compare every input of a hardened block in functional
  mode, and they leave out only the block's own scan outputs.
- The first top flop after a lane takes the lane's scan output without a lockup latch, because the launching
  flop's clock is inside the lane and a latch on the lane's clock branch at the top would load the trunk. That
  path is timed through the lane's view and repaired for hold in shift like any other.
- The 774 clk_ring flops stay on chains 70 and 71 (387 each), so the lanes' clk_ring chains take none.

The longest chain falls from 589 to 463 flops, so a scan load at 100 MHz takes 4.63 us in place of 5.89 us.

Timing and size plan
--------------------

- Vt. LVT for flops and clock buffers, RVT and LVT for logic, SLVT only where a path needs it, at
  most 32% of cells.
- Constraints. One SDC per level and mode, by clock and interface, with uncertainty of 28 ps for
  setup and 8 ps for hold, and 5% OCV. Port budgets count from the mean clock arrival at the port
  registers.
- Lane first. The lane is placed alone with scan, clock gates, OCV and uncertainty in, until its
  slow-corner placed timing is within about 5% of the period (WNS no worse than -47 ps at 941.18 ps and -42 ps
  at 833.33 ps, where the grade's lane placed at -12.9 ps).
- Flat timing of the top with the four routed lanes is the project's own check.

Verification
------------

The reference model (``model/``) is bit-exact and cycle-accurate at the lane's ports, and generates
the test vectors in ``tests/cases/``. The self-checking top-level testbench is written from this
specification and checks the RTL, the synthesized netlist and the routed netlist. Its runs are
listed in *Verification plan* below, and each finding of the design review names the run that covers
it in *Design review*.

Timing exceptions
-----------------

Every exception has its reason beside it in the constraints. Two kinds exist:

- Crossings between clk_smp and clk_ring, and the two reset pins, are bounded with a maximum delay of one
  receiving period without clock latency, and their hold checks are dropped, because a synchroniser or a
  held handshake decides when the value is taken. Sign-off's crossing check holds each of them to its
  listed scheme.
- At the top in ``func``, paths from ``scan_in`` and to ``scan_out`` get ten clk_smp cycles, because the
  lanes' timing views keep their scan arcs for ``shift``. These are multicycle paths inside one clock, and
  the proof that they carry no function is the equivalence check of each level with ``scan_en`` held at 0
  (sign-off's ``equiv`` and ``rtl`` checks, and the CI equivalence proof of the lane): no register's next
  state depends on ``scan_in`` in that mode.

RTL freeze
----------

The RTL is frozen at commit 6d41928, after the first whole sign-off runs of both levels. From there on a
change to the RTL needs a reason from a report, a review or a failing test, and the outline above is the
figure the layout is held to.

Changes after the freeze:

- Lane stages. In run top-eco-1 the top's worst setup path ran from ``u_lane1/est_skew[58]`` through
  sixteen repeaters and about 300 um of wire to ``u_cap.queue_word[186]`` in the log queue. The ECO
  closed it, but the path would come back with any layout change, so every bus from a lane to the log
  queue and the divider (``est_skew``, ``fig_epoch``, ``fig_err_pow`` and ``fig_slope_pow``) now passes
  a register of the top beside its own lane (``u_stage0`` to ``u_stage3``, ``rtl/top/lane_stage.sv``).
  The long wire then starts from a flop of the top and not from the end of the lane's output budget. The
  epoch-count register at the centre (commit 6d41928) now takes the staged counts, and the divider
  compares that register as the log queue does, so the lane gate enables also start at the centre. The
  log is written one clock later than before (edge n+6 in place of n+5). The divider takes a lane's
  first figure three clocks later (n+7 in place of n+4) and waits at least four clocks in place of three
  between its figures, because the figure powers pass one more flop. ``cap_err`` and ``cap_slope`` are
  unchanged, since they already enter registers under their own lane (``u_cap.hist_data_err`` and
  ``u_cap.hist_data_slope``), next to that lane's SRAMs.
- Divider compare. With the stages in, the divider's 48-bit saturation compare (E >= S, which means
  that the quotient needs more than 16 bits) became the top's slowest path after placement
  (-109.5 ps). It is now taken on loading as three flags on 24-bit halves (upper half above, upper
  half equal, lower half not below) and joined when the figure is written: the figure saturates
  exactly when the upper half is above, or equal with the lower half not below. The figure's formula
  is unchanged. The divider bench (``tests/top/jitter_divider_tb.sv``, ``make unit-tests``) checks
  equal halves, an upper half above with the lower half below (once by little and once by far) and an
  upper half equal with the lower half one below; it fails on a split that ANDs two comparisons.
- One ``csd_digit``. A review of the landed RTL found the function written twice, in ``lane_diff`` and
  ``lane_jitter``. It now stands once in the package ``lane_pkg`` (``rtl/lane/lane_pkg.sv``), which both
  import. The lane netlist is unchanged. The equivalence check proves the new RTL equal to the stitched
  netlist of the last lane build, and synthesis of the new RTL writes the same netlist as before.
- Lane power groups. The power report of release 1.0.2 (run release-1.0.2, ``make power-report``) showed 4,524
  of the lane's 6,776 flops on the ungated clk_smp, at 9.1 of its 19.8 mW, and among them groups whose value
  changes on only a small share of the workload's clocks: the four error power accumulators (192 bits, 0.044
  output toggles a clock, each adds only on its own sub-ADC's words), the upper halves of the eight epoch sums
  (192 bits, 0.0016 and 0.13), the total of the square sums (48 bits, 0.0008) and the two figure registers (96
  bits, 0.004). Each now loads only when its value can change: an accumulator on its own words, an upper half
  when its step (the term's upper byte and the carry) is not zero, the total in reset and on the clock after
  an epoch end, and a figure register on the clock after a new select, an epoch end or a reset
  (``rtl/lane/lane_epoch.sv``, ``rtl/lane/lane_sum.sv``). Synthesis puts them behind 37 more gates (179 gates
  on 2,722 bits). Every output of the lane is the same at every clock: a k-induction proof of the old against
  the new ``lane_epoch`` passed, and so did a bounded proof of 45 clocks and 1.2 million clocks of random
  simulation of both (run lane-power-1). The loop stays at 19 clocks. The upper bytes of the sum terms (32
  bits, no toggles in the workload) stay as they are, since they take a new term on every counted clock.
- Bypass (release 1.2). Bring-up and production test must read each converter's raw samples at the
  corrected outputs while the calibration goes on learning. CONFIG bit 1 of each lane node is now the bypass
  field (*Ports and registers*, section Bypass). It enters the pipeline at the lane's output register alone: the
  register takes the sample of the same word in place of ``y``, and the sample passes one more register beside
  stage 2 (``sample_late`` in ``lane_correct``) so that its latency equals that of ``y``. The loop error and
  every later stage still take ``y``, so estimates, figures, captures and the log are the same with either
  setting. The field is a clk_smp register beside the freeze bit, written by the same CONFIG handshake and
  reset by rst_smp, with its ring copy beside the copy of freeze. The change is made as an ECO of release 1.1
  (below).

ECO of release 1.2
------------------

Release 1.2 is commit a1d9c23, and this section describes the ECO as that commit holds it. Main no longer holds
the ECO's patches, round or configurations: the bypass is now part of the RTL, and the grade below is laid out
again from it. In release 1.2, release 1.1 stays as it was built: its RTL, bench and flow scripts are unchanged,
and make still builds its databases, whose DEF and GDS checksums are committed (``eco/release-1.1.sha256``,
``make release-1.1-check``).
The bypass is a patch of the RTL, and its tests a patch of the bench and model, both in ``eco/``, which make
applies to a copy of the sources under ``build/eco/src``. The lane is not laid out again. A scripted round on
release 1.1's routed lane makes the change, and the top's layout is release 1.1's.

The round (``make eco``, ``eco.mk``) runs these steps:

1. The patched lane is synthesized again with release 1.1's script. That netlist is only the reference that
   equivalence reads and that the edits are taken from. It is linked flat, so that its registers carry the
   routed lane's names.
2. Registers pair by name (``scripts/eco_patch.py``). The 52 registers that only the reference has
   (``sample_late`` of the four sub-ADCs, ``cfg_bypass``, ``copy_bypass``, and bit 1 of the node's
   ``request_data`` and ``exec_data``) are added as scan flops. Each stands beside an anchor, the routed
   register of the same clock or clock gate with the most similar name, takes the anchor's clock net and scan
   enable, and joins the anchor's chain just ahead of it. The registers whose data cone in the reference now
   reaches an added register (``out_data`` and bit 1 of ``ring_out_data``) take a copy of that cone, and each
   added register takes its own data cone in the same way. Each gate of a copied cone is first looked up among
   the routed gates with the same function and inputs, and reused where one exists. Gates left without a load
   are removed. No SLVT cell is added.
3. Fillers are taken out. An added register is placed on its anchor's place and a new gate at the mean place
   of the cells that it connects, and both are legalized with every other cell locked, so no routed cell
   moves. A cell that repair sizes later may move to free sites too, and only it.
4. Only touched nets are routed: those whose pins changed and those whose wires on M1 or M2 lie over a new
   cell, where they would shut its pins in. The router's session holds every other net as a special net, whose
   wires it never changes, and its wiring of the touched nets is spliced back (``flow/eco_route.tcl``,
   ``scripts/eco_splice.py``).
5. Timing is judged on the extracted result. Repair buffers any net for slew, load and fanout, sizes cells
   on paths under 12 ps of setup slack, with no Vt swap and no change to the clock tree, and pads hold only
   where an end misses 5 ps (4 ps in shift). What it changes is routed again as in step 4. The clock tree's
   cells stay, but the leaf nets that take new clock pins are routed again, so arrivals and slews at their
   sinks move a little. Sign-off's timing, clock and slew checks of the ECO lane judge them.
6. The routed lane's fillers go back under their own names wherever no cell stands now, new fillers close
   the gaps, and supplies are joined. The lane's GDS, abstract and timing views are written from the ECO
   database as for release 1.1, and the top's GDS is merged again with the new lane. The abstract blocks
   every occupied layer over the whole lane, so it equals release 1.1's byte for byte while the pins stay.

Each level has a sign-off configuration of its own for release 1.2 (``signoff/cal_lane_eco.toml``,
``signoff/cal_top_eco.toml``). Both include the level's locked limits, read the patched sources, and add a
[frozen] table against release 1.1's database with the ECO's targets as goals:

==========  ================================================================================================
level       held against release 1.1
==========  ================================================================================================
lane        ports, pin shapes, pin order and outline; placement (no start cell moved, none removed but the
            gates and fillers that the change replaces, each listed with its reason); the clock tree, but for
            the new registers' clock pins; at most 300 cells added and 100 moved
top         ports, netlist, placement, clock tree, base layers, every metal and via layer, pin shapes, pin
            order and outline; the lane's abstract equal to release 1.1's
==========  ================================================================================================

Equivalence compares the ECO netlist with the patched RTL synthesized again, and the rtl check compares it
with the patched RTL.

The 4.8 GS/s grade
------------------

The grade serves converters at 4.8 GS/s: ``clk_smp`` at 1.2 GHz (833.33 ps), ``clk_trim`` at ``clk_smp``/8
(150 MHz), ``clk_ring`` and scan shift at 100 MHz, and 16 samples a clock (19.2 GS/s). It carries release 1.2's
function, the bypass field included, and is a drop-in for the chip: both levels keep release 1.2's outlines, pins,
pin order and bump map (section Floorplan, Fixed outline). Main builds only this grade. Release 1.2 is rebuilt
from its own commit.

===========================================  ==========================  ==========================
item                                         release 1.2 (4.25 GS/s)     grade (4.8 GS/s)
===========================================  ==========================  ==========================
``clk_smp`` / ``clk_trim``                   941.18 / 7,529.4 ps         833.33 / 6,666.7 ps
sample inputs / corrected outputs            330 / 490 ps                292 / 434 ps
trim outputs on ``clk_trim``, ring           3.8 / 4.5 ns                3.8 / 4.5 ns
lane ports on ``clk_smp``                    565 ps (60%)                500 ps (60%)
uncertainty, insertion, skew limits          unchanged                   unchanged
loop, error to own corrected output          20 clocks                   20 clocks of the faster clock
===========================================  ==========================  ==========================

The sample and output budgets keep their share of the period (35.1% and 52.1%), because the converters'
back-end and the downconverter run on the same clock. The trim budget is set by the delay lines' latches and
stays absolute, as do the uncertainty, insertion and skew limits. Each level's constraints take the period and
the budgets from one file of grade numbers (``constraints/cal_lane_grade.sdc``, ``constraints/cal_top_grade.sdc``),
which every mode and the hand-off model read, so that another grade changes only those numbers.

Lane port budgets. Every lane input goes straight into a flop and every output leaves straight from one, so the
lane needs a port buffer and a setup or a clock-to-Q, about 150 ps at SS with derates, and we keep 40% of the
period for that. The top's side is 60%, 500 ps. Its longest route into a lane, ``fig_sel`` from the divider at
the die centre to lane 0, is about 150 um with two repeaters and a clock-to-Q, about 300 ps. A corrected output
needs the top's output budget of 434 ps and about 40 ps for the 5 um channel and the top's port buffer, 474 ps,
also inside 500. Scan ports at the top take the same 500 ps on ``clk_smp`` and 4 ns on ``clk_ring``.

Insertion and gate enables. The trunk and the lane trees are built as for release 1.2, so insertion (latest
``clk_smp`` sink 339.6 ps in release 1.2, against 595) and skew do not depend on the period. A regional gate
enable comes from a flop beside its gate whose clock is the late leaf clock, so the enable has about half a
period less the leaf-to-gate arrival difference. The enable flops stay on the early root clock and take no delay
from the floor that raises the other top sinks, so an enable loses slack one for one with the period and with the
spread between its own leaf and the gate, not with the lanes' insertion. Had the enable flops been raised to that
floor (the latest lane flop less 85 ps), the enables would close at 833.33 ps only while the latest clk_smp sink
stayed under about 440 ps with the late derate. The trunk plan measures every region's enable slack and the latest
sink at SS and FF in both modes (*Clock trunk plan*).

The loop. The loop from a sub-ADC's error to its own corrected output takes 19 clocks at the top's pins in
release 1.2 (one less at the lane's), and it keeps 19 in the grade, with the 20th clock of the limit still in
reserve, because no stage was added to it. The bench measures it at the top's pins (``bench_loop_clocks``) for
a running lane and for a woken one.

Stages outside the loop. Only feed-forward stages may be added, such as the multipliers ahead of the
accumulators, the jitter interpolator and squarer, or a datapath of the top. A single-cycle feedback path takes
no stage: an accumulate add, the divider's restoring step, the skew update, a counter or a state machine. The
divider takes 16 steps a figure and one clock to load the next during the last step, so sixteen figures take
256 clocks, exactly the shortest epoch (256 clocks), so the divider has no clock to spare: with all four lanes
ending an epoch on one edge, the sixteenth figure is written on the clock on which the next epoch's first is
taken. No clock may be added to a figure, and a stage inside the step would double the count. The schedule is
in clocks, so it is the same at both grades.

Closing the lane. At 941.18 ps the lane closed with +17.4 ps and 7.4% SLVT, so about 90 ps had to come out of
its longest stages to reach zero slack at 833.33 ps (108 ps to keep release 1.2's margin). The means were ordered
by the area they cost, because the outline is fixed:

1. SLVT on the cells of the critical paths, which repair chooses by slack, within the 32% cap.
2. SLVT launch and capture flops on the critical stages. Flops are synthesized and swapped for scan flops in
   LVT, and repair may move one to SLVT as it does a gate.
3. Restructured arithmetic inside the existing stages (carry-save forms, Booth, split adder trees).
4. At most one added stage on the loop, which would use the reserve clock.
5. Upsizing, last.

The trial placements at 833.33 ps (run grade-trial-1) showed what each step gives. Synthesized at 833.33 ps, the lane took 4,695.6
um2 (31,485 cells, 2.1% above release 1.2's 4,599.2 um2), and with LVT flops it placed at -72.4 ps, the worst
stages ending in the jitter squarer (``u_jitter_square.product_high``, from ``u_jitter.error``), the
differentiator's partial sums (``u_diff.partial``) and the jitter interpolator's partial products. With flops of
all three flavours open to repair, the same netlist placed at -12.9 ps, and after the tree and repair the routed
lane met timing in the flow (+9.5 / +6.3 ps on the router's extraction). No stage was added and no arithmetic
had to change for timing. The stage-by-stage table from 941.18 to 833.33 ps is in the release record.

Utilization. The requirement of 62% holds for the grade. Release 1.2's lane stood at 62.4% (5,384 um2 of cells).
At 833.33 ps the same RTL routed to about 5,490 um2 of cells (63.6% with the taps): synthesis spends 2% more,
and repair keeps it. Synthesis at 941.18 ps with layout at 833.33 ps, synthesis for area, and a recovery of area
on paths with slack after routing each left it within 0.5% of that, because repair then takes back what synthesis
left (run grade-trial-1). Two changes of the arithmetic then took the area out, with every register and its
value unchanged (the equivalence checker proved the new RTL equal to the previous lane's netlist):

- LMS normalization. The shift of each gradient by -12 to +19 places into 20 bits with saturation was a
  52-bit shifter in both directions and two 52-bit compares. It is now one right shift, by ``31 - shift``, of
  the gradient set between zeros and copies of its sign, of the 20 kept bits only, and the result saturates
  when the gradient changes sign anywhere in the band of bits that the shift would move above bit 19, toward
  the sign that the band's top bit gives.
- Epoch power sums. Only the rotated sub-ADC's error power and slope power accumulators add on a clock, so one
  48-bit adder of each kind serves the four, behind a select by the rotation, in place of four of each.

The routed lane then took 5,321 um2 of cells, 61.6% with the taps, at +3.5 ps on the router's extraction. The
layout check now fails a lane whose utilization does not round to 62% or less.

The new normalization drew one mutant in the top's release run that none of the locked testbench's cases reached
(bit 20 of one sub-ADC's sign-change band cut), which took the top's mutant figure at the release bars to 83.3%,
under 85% (release-2.0). A unit bench of the normalization against the 52-bit form (``tests/lane/lms_norm_tb.sv``)
refuses the same cut in another sub-ADC, but a release counts the main bench alone. Release 2.0.1 adds a case for the locked testbench, the band
case, which sweeps every bit of the band that a product can reach, bits 1 to 28, in every sub-ADC and for both
signs. It kills that mutant and takes the figure to 86.7% (release-2.0.1).

SLVT. Repair spends SLVT where a path needs it, on gates and on flops of the critical stages, within the 32% cap:
the grade's lane has 11.9% SLVT cells (7.4% in release 1.2) and the top 5.3% (3.1%), by ``make check-layout``.

The top. At 941.18 ps the top's worst stage was the divider's restoring step (``u_div.remainder``, +67.6 ps), so
the review of the targets expected about -40 ps at 833.33 ps. With flops of every flavour open to repair, the
first layout of the grade met timing at sign-off with +40.6 ps on that step and +9.9 ps of hold at FF
(grade-signoff-1), and no RTL change was needed at the top. The top's remaining work was the port register window
of 41.7 ps: the trim registers' launches now stand 25 ps before the latest lane flop (section Clock plan, and
*Clock trunk plan*), and the re-stitch of the scan chains keeps the flops at the scan ports in place.

