Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and who worked
concrete cases through it. A second set of cases came from a later reading of the plan, and the
changes that the implementation made to the plan were reviewed again in the same way. Each row
gives the failing case, its severity, what was done and the test or run that covers it. Bench runs
are named by their plusargs (``test=NAME``) in the top-level testbench.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A ring write to a lane whose clock gate has closed waits for a clk_smp edge that never
       comes, so the node stays busy and the write lands inside the next burst.
     - high
     - Each lane drives ``ring_busy`` while its handshake is open, the top synchronises it and keeps
       that lane's clock running; rst_smp opens every gate; a write is taken only with request and
       synchronised acknowledge both low.
     - ``test=ring`` (writes to every lane register while the lanes are paused, before the first
       burst; rst_ring_n alone at each clk_ring cycle of a handshake to a paused lane)
   * - R2
     - The capture region missed its reset behind a closed gate, log words outside a capture got no
       clock, and four lanes ending together offered four words to a one-port SRAM.
     - high
     - The capture gate runs for capture, readback, a queued log word and rst_smp; a four-entry queue
       feeds the log; a log readback waits for the queue to drain.
     - ``test=capture`` (capture and readback straight after reset, a log of more than 32 epochs
       with equal epoch lengths compared with the model); sign-off gatesim from random and all-ones
       starts
   * - R3
     - A reset of one domain alone left ring copies and clk_smp registers apart, and a write could
       execute twice or not at all.
     - high
     - rst_smp is synchronised into clk_ring; the ring answers BUSY while it is active and while the
       copies are reloaded after a reset of either domain; commands execute exactly once; minimum
       reset lengths derived in *Ports and registers*, section Resets.
     - ``test=resets`` and ``test=resets +op=snapshot`` (each reset alone and both together at the
       minimum length, at each clk_ring cycle of a write and of a snapshot handshake, then a read and
       a write in the first ring pass)
   * - R4
     - clk_trim reached no port and its phase after reset was random.
     - high
     - ``clk_trim_out`` is forwarded beside ``trim_data``; the trim counter is cleared by rst_smp and
       the first edge after reset falls on a stated cycle.
     - ``test=trim``; sign-off timing of ``trim_data``; the four-state run after reset
   * - R5
     - The LMS gradient was shifted to zero, and the first epoch after reset had no normalization.
     - high
     - Signed shift by 15 + log2 L - n, log2 L stored with n, g saturated at a stated width, updates
       held until the first epoch with slope power.
     - model studies in *Lane datapath* (convergence, first epoch, longest epoch); ``test=converge``
   * - R6
     - Removing the mean by shifts loses up to two units a clock, so the sum of the estimates drifts
       to full scale.
     - high
     - Exact zero-sum update with enough fraction bits for every mu; an update that would saturate
       any estimate is dropped for all four.
     - RTL assertion in the LMS stage; ``test=converge`` (sum of the estimates read over the ring);
       model run of 10^6 clocks
   * - R7
     - The three-point error carries the chirp's curvature, and the rotated squarer counted a
       quarter of the samples that the slope power counted.
     - high
     - A leave-one-out interpolator outside the loop for the jitter error; slope power summed on the
       same rotated clocks; the scale and the quantization floor are stated.
     - model study of jitter figures; ``test=jitter``
   * - R8
     - Lane skew, trunk spread and insertion added up beyond the block limits.
     - high
     - Budgets from the block down (*Skew and jitter calibration engine*, section Clock plan).
     - the project's flat insertion and skew check on the routed top (not run yet)
   * - R9
     - A grid ending at M7 and fed at points cannot meet the top's share of the drop, and the SRAM
       pins had no path to it.
     - high
     - M8 and M9 mesh fed under pads, SRAM macro grid, 0.5% lane and 1.5% top split.
     - sign-off ir check at both levels (not run yet)
   * - R10
     - The four gated trunk branches differ by 35 to 55 ps.
     - medium
     - Four identical branches built by script and kept out of rebuffering.
     - trunk report after the top's tree and after routing (not run yet)
   * - R11
     - A lane sized from synthesis alone would route at 70 to 85%.
     - medium
     - The core is sized from the netlist with scan and tree growth and redone from the first
       placement.
     - CI floorplan check; measured lane utilization in *Runs*
   * - R12
     - The loop count started at the lane input, but the bench measures at the block's pins.
     - medium
     - The wake enable comes straight from the ``in_valid`` pin, the staging register is counted,
       and the loop is 19 clocks.
     - ``test=loop`` (running lane and just-woken lane)

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With two fraction bits the skew accumulators truncate after the mu shift, so the common skew
       drifts to saturation in about 0.25 ms.
     - high
     - Each accumulator carries 2 + 15 fraction bits, so every update is exact for every legal mu
       and the four sum to exactly zero; only the 16-bit estimate is rounded.
     - RTL zero-sum assertion; model drift run of 10^6 clocks; ``test=converge``
   * - S2
     - A trim gate held open during rst_smp clocks the delay lines at 1.0625 GHz for the whole reset.
     - high
     - Edges stay at least eight clk_smp periods apart at all times; the counter is realigned only
       by lengthening a gap.
     - ``test=trim`` (edge spacing across reset, first edge after reset on its cycle)
   * - S3
     - Clocks without valid samples enter the sums and the updates, so an idle epoch has no slope
       power and a later burst saturates the gradient.
     - high
     - Valid travels with each word; only words whose whole windows are valid count, accumulate and
       update; a zero slope power keeps the previous n.
     - model gap case and ``test=pause`` (bursts with gaps, outputs compared with the model)
   * - S4
     - A new epoch length applied in mid-epoch makes the gain wrong by up to 256 times.
     - high
     - The length is taken only at an epoch end, and log2 L is stored with n.
     - *Lane datapath*, section Epoch and counting; ``test=converge``
   * - S5
     - A lane's clock can stop before the divider has read its last epoch.
     - high
     - The lane gate enable holds from an epoch end until the divider has taken the four figures;
       fig outputs follow ``fig_sel`` after one lane clock.
     - ``test=jitter`` (figures after bursts that end just after an epoch end)

Review of the implementation's changes to the plan
--------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The five-point loop error has a local gain up to about 32 mu at the top of the chirp sweep, so
       with a loop delay of nine words mu shifts below 8 are unstable (235 ps peaks at mu 2^-6).
     - medium
     - CONFIG answers ERROR for a mu shift below 8; the stable range is stated.
     - model stability sweep measured as peak error over all clocks; ``test=ring`` (illegal mu)
   * - C2
     - The trim counter could give one clk_trim edge in the first cycle of rst_smp, and trim_data
       stayed unknown until the first edge after reset.
     - low
     - The counter runs through reset, so the trim registers take the reset code within the minimum
       reset, and it is cleared once as rst_smp falls, which only lengthens a gap.
     - ``test=trim``; four-state run after reset
   * - C3
     - After rst_ring the lanes' node decrement made ``ring_out_data`` read non-zero node fields for
       four cycles while ``ring_out_valid`` was low.
     - low
     - An idle word keeps its node field.
     - ring unit test; ``test=resets``
   * - C4
     - After rst_ring alone, node 0 stays BUSY past the stated bound while a readback waits for a
       running capture.
     - low
     - The bound is stated with that exception in *Ports and registers*, section Resets.
     - ``test=resets``
   * - C5
     - The neighbour-average loop error of the plan lets the chirp's curvature bias the estimates
       (model: up to 0.67 ps off the injected skews).
     - medium
     - A five-point error with the same latency (*Lane datapath*, section Loop error).
     - model convergence study

Review of the changes after the RTL freeze
------------------------------------------

The lane stages, the split divider compare, the new top power grid, the longer top scan chains and
the corrected size table were reviewed against the requirements and the plan alone. The cases that
passed covered the stage's setup and hold across the lane boundary, its gating and reset cycle by
cycle, the epoch end to log and divider sequence with the added clock, the drop budget per level, and
area and pins against the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The split saturation compare was not in the plan, so a bench written from the plan could not
       check it, and a split that ANDs two comparisons would saturate too rarely.
     - medium
     - The plan gives the three flags and how they are joined (section RTL freeze).
     - divider bench in ``make unit-tests`` with the four edge cases; it fails on the ANDed split
   * - D2
     - Top chains of up to 600 flops make the block's shift load 5.84 us in place of 5.01 us at
       100 MHz, 17% more test time.
     - medium
     - None in release 1.2. A seventh chain would add two scan ports to the top's RTL, its abstract
       and the chip's test wiring. In the 4.8 GS/s grade, whose requirement bounds every chain to
       500 flops, the lanes' clk_smp chains continue at the top after each lane and take the top's
       surplus, so no chain holds more than 463 (*Skew and jitter calibration engine*, section Scan
       and test).
     - hand-off scan check (every chain traced through both levels, at most 500 flops), the
       floorplan check and ``make check-scan``
   * - D3
     - The units table said the stages are gated with the lane, while the clock plan has them on
       their own synthesized gates with an enable one clock late.
     - low
     - The table now says what is built.
     - ``test=capture``, ``test=jitter`` (contents unchanged with the stages)
   * - D4
     - The stages clock on every lane clock, about 0.6 mW, while ``est_skew`` and ``fig_epoch`` change
       once an epoch.
     - low
     - None. The stage follows the lane clock exactly so that it holds the lane's values through a
       pause, and a compare in its enable would sit on the path from the lane gate's enable flop.
     - power from sign-off's power check
   * - D5
     - The core estimate from the planned 26,000 cells read 6,630 um2 where the formula gives 6,227,
       and two cell counts were given for seven taps.
     - low
     - Corrected; the tap study's count and the frozen count are named apart.
     - none needed
   * - D6
     - The M7 row of the drop estimate gave 0.1 ohm for 0.2 um of a 0.288 um strap, where it is about
       0.28 ohm.
     - low
     - Corrected; the estimate rises from 8.5 to 8.8 mV on VSS, still above the measured drop.
     - sign-off's ir check

Review of the floorplan of release 1.1
--------------------------------------

Release 1.1 keeps every cell of the top but the north port buffers out of the north, side and between-lane
channels, leaves the ring hops as single wires, moves the side pins beside the band, holds the
launches into the SRAMs and the trim registers late, and stitches the chains again along the clock tree
(plan, sections Floorplan, Clock plan and Scan and test). One reviewer had only the requirements and the
plan. The figures in the last column are from the routed layouts of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Read as a register of the top on the common floor, each trim register would be raised to at least
       the latest lane flop less 85 ps, about 480 ps by the plan's budgets, over the 420 ps of clk_trim.
     - high
     - The floors apply to clk_smp registers only, and the trim registers on clk_trim are not raised;
       the plan now says so. The trim registers arrive at 317.8 to 320.3 ps at SS.
     - trunk plan (flat timing fails a clk_trim insertion over 420 ps)
   * - F2
     - The SRAM clock pins had no arrival target; fed beside the launchers' own leaf they would give the
       50 ps of hold nothing, and every macro input would take delay cells.
     - medium
     - The SRAM buffers take the net above the leaf while the launchers are held 15 ps under the
       latest lane flop. The SRAM pins arrive at 267.4 to 315.9 ps at SS (155.1 to 180.8 ps at FF), and
       351 hold buffers stand at SRAM inputs, against about 2,100 before (top-groute-3).
     - sign-off hold at FF (top-release-4), the hold buffer count (release-1.1)
   * - F3
     - The floors are lower bounds only, so a raised register could pass the latest lane flop and the
       595 ps insertion limit, and the plan mixes derated and plain figures.
     - medium
     - The floors only raise early sinks, and each is computed with the 5% late derate on both sides.
       The latest top sink arrives at 334.0 ps at SS, 0.4 ps after the latest lane flop.
     - trunk plan (flat timing fails an insertion over 595 ps in any region)
   * - F4
     - Measured from each register's own lane, the 85 ps floor plus a 25 ps trunk spread would break
       the 100 ps block-wide skew.
     - medium
     - The window is taken from the latest flop of the four lanes (the flow takes the latest lane pin).
       Block-wide skew is 66.5 ps at SS with the lane pins 5.8 ps apart.
     - trunk plan (flat timing fails a block skew over 100 ps or a pin spread over 25 ps)
   * - F5
     - The stitch along the tree could step from an early to a late branch, which shift hold at FF
       cannot take from clock-to-output alone, and the placement's latches would no longer sit at the
       crossings.
     - medium
     - The chains keep their latches at the changes of regional gate and are ordered only within each run
       between latches, latest branch first. Scan inputs under the hold margin before repair fell from 1,588
       to 421 at the top and from 694 to 48 in the lane, and repair closes the rest.
     - sign-off hold in shift (lane-release-4, top-release-4), ``make check-scan``
   * - F6
     - Delay put before each leaf lies below the last common point of two top registers, so OCV would
       take about 33 ps from every top path.
     - medium
     - None needed at these figures: the regions' delay chains are common to each region, and the
       floors added 36 delay buffers. Top setup is +18.0 ps in flat timing at SS.
     - sign-off setup (top-release-4), trunk plan
   * - F7
     - Lane 3's ring output and the lanes' scan outputs run along a channel to the band, up to 114 um
       with no top cell, on a driver sized for a 6 um hop.
     - low
     - Only the ring hops from lane to lane (6.3 um) and the north outputs (6.7 um to the top's port
       buffer) are kept as they are. The others are ordinary nets whose repair buffers stand in the band.
       The plan now says so.
     - sign-off slew and load (top-release-4)
   * - F8
     - No failure shown: the ring hops have no repair site at the top, so their hold rests on the clk_ring
       arrivals at neighbouring lanes.
     - none
     - None.
     - sign-off hold at FF in both modes (top-release-4)
   * - F9
     - No failure shown: the load on the north pins would be driven by the lanes' own output buffers.
     - none
     - Every north pin has a port buffer of the top, which sign-off requires at every port that switches.
       *Chip integration* states 4 fF at every output.
     - sign-off's electrical check, port buffers and slew at the outputs (top-release-4)
   * - F10
     - No failure shown: the ten-cycle multicycle on the scan ports needs a hold multiplier of nine.
     - none
     - The constraints give it (``constraints/cal_top_func.sdc``).
     - sign-off's exceptions check (top-release-4)


Review of the bypass and its ECO
--------------------------------

The bypass field of release 1.2 and the plan of its ECO (plan, Changes after the freeze and ECO of
release 1.2) were reviewed in the same way, by a reviewer who had only the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The pipeline table names no copy of ``y`` for the loop, so the early error sums seem to read ``y`` of
       the last word from the output register, and with bypass set the loop error, estimates, captures,
       sums and figures would change.
     - high
     - No design change: the loop reads its own copy of ``y`` at edge 8 (``corrected_delay``), and only the
       output register takes the mux. The pipeline table and the correction section now name that copy.
     - ``test=jitter +then=bypass_case`` (every status register and figure against the run without bypass),
       ``test=capture +then=bypass_traffic``
   * - B2
     - New clock pins hang on existing leaf nets, which the round routes again, so arrivals and slews at old
       sinks move, and repair may not change the tree.
     - medium
     - The plan says so. The leaf nets keep their drivers and rule; sign-off's timing, clock and slew
       checks of the ECO lane judge the moved arrivals at every corner and mode.
     - sign-off slack, clocks and electrical of the ECO lane (signoff-eco-lane-2, release-1.2)
   * - B3
     - The reset order was stated from rst_smp being asserted, but words already in the lane leave raw until
       the lane's own reset copy clears bypass.
     - medium
     - The interface now states it from the lane edge at which rst_smp takes ``out_valid`` low, on which
       bypass clears too: a word that leaves valid before it keeps its setting, and every word after the
       reset is corrected.
     - ``test=resets +op=write +then=bypass_resets``
   * - B4
     - Filler fills every free site, so new cells find no room with every other cell locked, and fill taken
       out and put in again would count as thousands of removed and added cells.
     - medium
     - The round takes the fillers out, places and legalizes the new cells, then puts back the 117,073
       fillers that no cell overlaps under their own names. Sign-off's [frozen] counts leave fill out.
       No cell is moved but those that repair sized; the table's 100 is the limit of the ECO's targets.
     - sign-off frozen of the ECO lane (signoff-eco-lane-2, release-1.2)
   * - B5
     - Sizing a cell widens it, so it moves or overlaps a neighbour, and a net rerouted round a new cell or
       given a new load has no allowed fix for slew or load.
     - medium
     - Sized cells alone may move to free sites (10 did), each listed under except. Repair buffers any
       net, not only new ones. No SLVT cell is added, and the round fails if the SLVT count grows.
     - sign-off frozen, electrical and slack of the ECO lane (signoff-eco-lane-2, release-1.2); ``reports/eco_round.rpt``
   * - B6
     - The cone rule as written copies cones only into registers that reach an added register, so the
       added registers' own data inputs would not be built.
     - low
     - The round already takes each added register's own cone; the plan now says so.
     - sign-off equiv and rtl of the ECO lane (signoff-eco-lane-2, release-1.2)
   * - B7
     - A paused lane gets its clock back through ``ring_busy`` first, so CONFIG changes later than the
       fourth or fifth clk_smp edge after the OK.
     - low
     - The interface states the edge for a running lane and the Handshake bound of 12 cycles for a paused
       one, with no valid word in the lane.
     - ``test=ring`` for the bound on paused lanes; the edge itself shows at no pin and is not checked
   * - B8
     - The latency was given as eight lane clocks, but a bench at the top's pins counts nine clk_smp
       edges from the staging register.
     - low
     - The interface gives both counts.
     - ``test=capture +then=bypass_traffic`` (the raw sample against the input nine edges earlier)
   * - B9
     - A GDS writer that stamps the time into its records would not reproduce release 1.1's checksums.
     - low
     - None needed: a rebuild of release 1.1 from a clean clone gave the same DEF and GDS checksums, which
       ``make release-1.1-check`` compares.
     - ``make release-1.1-check`` in release-1.2
   * - B10
     - The added cells might push the lane over its utilization target.
     - low
     - The lane's target is 62% within two points, which ``make check-layout`` holds it to. The ECO lane
       is at 62.4%.
     - ``make check-layout`` in release-1.2

Tests of the bypass field
-------------------------

Release 1.2 adds the bypass field of CONFIG as an ECO (*Ports and registers*, section Bypass). The testbench of release 1.1 is locked, so its tests are a patch of the testbench
(``eco/tb.patch``), applied with the RTL patch to the copy under ``build/eco/src``. Sign-off takes at most twelve
runs and the testbench already had twelve, so each new test follows a run of release 1.1 in the same simulation
and is named by ``then=NAME`` beside that run's ``test=NAME``. Every run of release 1.1 still does all that it did.
The model takes bypass as a configuration field (``eco/model.patch``), and ``python3 model/gen_cases.py --bypass``
in the patched copy writes the gaps case's outputs with bypass set. It stops if bypass changes any epoch of the
case or any output other than by passing the input.

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - rule
     - covered by
   * - CONFIG returns bit 1 as written beside every other field, its unused bits read 0, and its reset value is
       still 0x08A0.
     - ``test=ring +then=bypass_config`` in both ring runs (every combination of freeze and bypass, with the
       copy read in every cycle of the handshake); from release 2.0.1 the run at 9.9 ns with spread runs in the
       extra benches only, where sign-off counts it for coverage and mutants but not at a release
   * - A write with an illegal mu shift or epoch length is answered ERROR and leaves bypass and every other
       field as they were.
     - ``test=ring +then=bypass_config`` (read back), ``test=capture +then=bypass_traffic`` (raw words after
       the refused writes)
   * - The first word with a new setting leaves on the fifth or sixth clk_smp edge after the OK, and every
       word is wholly corrected or wholly raw.
     - ``test=capture +then=bypass_traffic`` (bypass cleared and set again twice in every lane in continuous
       traffic, on frozen lanes whose estimates the testbench knows, so that corrected and raw words differ),
       ``test=converge +then=bypass_freeze``
   * - The raw sample equals the input that the staging register took nine clk_smp edges earlier, over the full
       12-bit range.
     - ``test=capture +then=bypass_traffic`` (every value once in every lane, and both ends in every field)
   * - Estimates, epoch sums, jitter figures, the estimate log and captures are those of the same run with
       bypass clear.
     - ``test=jitter +then=bypass_case`` (the gaps case again with bypass set, its outputs from the model,
       every status register and figure compared with the run without bypass, and every log entry with the
       model), ``test=capture +then=bypass_traffic`` (one epoch fed with bypass clear and then set, and
       captures with either)
   * - Freeze and bypass written together give raw samples while the lane holds its estimates.
     - ``test=converge +then=bypass_freeze`` (written in the middle of the workload case, the estimates held
       over two epoch ends, then bypass cleared in traffic and the words corrected with the held estimates).
       The edge at which freeze takes effect shows at no pin and is not checked.
   * - rst_smp clears bypass and rst_ring keeps it.
     - ``test=resets +op=write +then=bypass_resets`` (reads and writes in the clk_ring cycles around the end of
       each reset, CONFIG of every lane after the reload, writes with bypass cut by rst_smp),
       ``test=capture +then=bypass_traffic`` (raw words after rst_ring alone)
   * - A figure output read after a reset with fig_sel unchanged and no epoch end reads 0.
     - ``test=jitter +then=bypass_case`` in the figure monitor

The top's divider reads a lane's figures only after that lane's epoch end, which reloads them, so a figure left
over from before a reset never reaches a pin of the top. Lane mutant 106 of release 1.1 drops the reset term of
that reload. With it, a side run of the top's RTL showed the lane's ``fig_err_pow`` keeping its value through
rst_smp, while every jitter figure read over the ring stayed as without it, and the testbench passes. We
therefore watch the lane pins with a monitor around the testbench (``tb/cal_top_figures_tb.sv`` in the patch),
bound into each lane, which requires both figure outputs to read 0 from a reset until the lane's next epoch end.
It runs the bypass case, which ends with such a reset, as sign-off's extra bench of the ECO lane. That counts for
coverage and mutants but not at a release. The mutant is number 107 in the ECO lane's draw.

Review of the 4.8 GS/s grade
----------------------------

The grade's targets were reviewed first (rows S1 to S3), and the plan's section on the grade (*Skew and jitter
calibration engine*, section The 4.8 GS/s grade) was then given to one reviewer with only the requirements, the
grade's table of targets and the limits, who worked concrete cases through it at 833.33 ps (rows R1 to R9).

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The lane's core is fixed at 8,698 um2 and release 1.2's cells take 5,384 um2 (62.4%). Letting utilization
       rise to 65% relaxes the 62% requirement, and one added loop stage alone is about 280 scan flops (100 um2).
     - high
     - The 62% requirement holds. The means are ordered by area: SLVT on critical cells and SLVT flops on the
       critical stages first, then restructured arithmetic, at most one loop stage, and upsizing last. SLVT
       alone closed timing (placed -72.4 to -12.9 ps) but left the lane at 63.6%, so the arithmetic changed
       for area (R1), and no stage was added.
     - the trial placements (grade-trial-1), the lane's sign-off (grade-signoff-1, release-2.0) and
       ``make check-layout``
   * - S2
     - A stage in a single-cycle feedback path breaks it: in the divider's radix-2 step it doubles 256 clocks
       for sixteen figures to 512, past the shortest epoch, and in a 48-bit accumulate it leaves two
       interleaved partial sums.
     - low
     - Only feed-forward stages may be added, and none was. The divider's clocks per figure are stated
       against the shortest epoch in the plan.
     - the locked testbench's jitter and epoch cases on the grade's RTL and on both netlists (sign-off bench
       and gatesim of both levels, release-2.0)
   * - S3
     - The window for skew at port registers narrows from 47.1 to 41.7 ps (5% of the period).
     - note
     - Measured at the top's first layouts of the grade: 42.6 ps and 45.1 ps, over the window, from the trim
       shadow registers, which the tree raised to 15 ps before the latest lane flop, and from late registers
       that the re-stitch along the tree had moved to the scan ports. The trim launches now stand 25 ps before
       it, and the flops at the scan ports keep their places (top-scan-1).
     - sign-off's port register skew at the top (grade-signoff-1, top-scan-1, release-2.0)
   * - R1
     - The routed lane held 5,490 um2 of cells (63.6%), 140 um2 over 62% with the taps, and the layout check,
       which allowed two points either way, passed it. The growth follows synthesis at 833.33 ps (+2.1%).
     - high
     - Restructured arithmetic, with the function and every register unchanged: the LMS normalization is one
       right shift of the 20 kept bits with the saturation taken from sign changes of the gradient, and one
       error power adder and one slope power adder serve the four sub-ADCs, since only the rotated sub-ADC's
       pair adds on a clock. The routed lane fell to 5,321 um2 of cells (61.6%). The layout check now fails a
       lane that does not round to 62% or less, and refuses the routed lane with 120 um2 of buffers added.
     - ``make check-layout`` and ``make checks-negative``; equivalence of the new RTL with the previous
       lane's netlist; the power groups' proof (``make prove-power-groups``); sign-off of the lane (release-2.0)
   * - R2
     - If the enable flops of the regional gates were top sinks raised to the floor below the latest lane flop,
       their slack would fall one for one with insertion: at 833.33 ps the enables would close only while the
       latest sink stayed under about 440 ps with the derate, far inside the 595 ps insertion limit.
     - medium
     - The enable flops stay on the early root clock and are not raised to that floor, so the coupling does not
       arise; the plan says so and gives the ceiling that it would set. The trunk plan reports the latest sink
       and every region's enable slack at SS and FF in both modes: the least setup is 96.1 ps (lane 3, func SS),
       against 212.2 ps at 941.18 ps.
     - flat timing and the trunk plan (*Clock trunk plan*) in ``make checks`` (release-2.0)
   * - R3
     - The divider has no clock to spare: sixteen figures of 16 clocks take 256 clocks, the shortest epoch, so
       one more clock a figure would let a lane's next epoch reload its figure register before the divider
       took it.
     - low
     - The plan states the zero margin as a rule: no clock may be added to a figure. The divider is unchanged.
     - ``test=workload`` (37 epochs of 256 clocks ending on one edge in all four lanes, the last figures and
       their epoch tags against the model) and the divider bench (``make unit-tests``); no test reads every
       intermediate figure
   * - R4
     - Power and drop are not restated for the grade. Scaled by 1.129, a lane takes about 21.3 mW and the block
       about 111 mW, and the top's drop about 0.94%.
     - low
     - Measured at the grade and given in the release record and the README.
     - sign-off's power and ir checks of both levels and ``make power-report`` (release-2.0)
   * - R5
     - No SLVT share is given for the grade.
     - note
     - Measured: the lane's share rose from 7.4% to 11.9% with the SLVT flops and cells that repair chose.
     - ``make check-layout`` (release-2.0)
   * - R6
     - The plan does not say at which pins the 19-clock loop is counted.
     - note
     - At the top's pins, for a running and a woken lane. At the lane's pins it is one clock less.
     - ``test=loop`` (``bench_loop_clocks`` in sign-off of both levels)
   * - R7
     - Reset lengths in clk_smp cycles are 11.5% shorter in time at the grade.
     - note
     - The minimum lengths are given in ns (50 and 60 ns), and *Ports and registers* now gives their clk_smp
       cycles at both periods (60 and 72 at 833.33 ps).
     - ``test=resets`` at 833.33 ps (sign-off bench of both levels)
   * - R8
     - The plan's release 1.0 core of 8,708 um2 is 8,698 um2; five channels seem to average 6.29 um against a
       widest of 6.2 um; the corrected output is given as a 5 um channel and as about 7 um of wire.
     - note
     - 8,698 um2 corrected (8,708 was the rule's figure before rounding to sites and rows). The channels are
       computed from the lane's die of 81.216 um, not its core of 80.136 um, and are 5 um; the widest gap that
       the layout check measures is to the north edge. The 7 um of wire is the route from the lane's pin to
       the port buffer across the 5 um channel. No change.
     - ``make check-layout`` (channels)
   * - R9
     - Top closure and FF hold at 833.33 ps are not worked.
     - note
     - Laid out and signed off: the top's worst stage, the divider's restoring step, went from +67.6 to
       +40.6 ps, with hold +9.9 ps at FF on the first layout of the grade.
     - sign-off of the top (grade-signoff-1, top-scan-1, release-2.0), flat timing in ``make checks``
