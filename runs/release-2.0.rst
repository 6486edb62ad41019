release-2.0
===========

Release 2.0 is the 4.8 GS/s grade: ``clk_smp`` at 833.33 ps with release 1.2's function, laid out again from the
RTL in release 1.2's outlines and pins (plan, section The 4.8 GS/s grade). Release 2.0 is commit 5b9fb6b, which
the clean clone of this run built and signed off. The commits after it add records and documents and change no
input of the layouts or of sign-off but ``signoff/pending``, whose row only restates the lane's mutant figures.

Run
---

One ``make signoff`` from a clean clone of 5b9fb6b beside the workspace, so that the lock is in place, with an
empty HOME. It built both levels from synthesis to GDS at the make file's default thread counts, with the lane's
views and the top's ECO round, ran sign-off of both levels with the release bars, and ran ``make checks``:
exit 2 in 6,989 s, because the top's release run failed one check (below); the lane's release run and every own check passed. Its lane and top DEFs, GDS files, the lane's abstract and its SS view equal the workspace's byte for byte,
so the workspace runs grade-signoff-2 and handoff-6 read the same layouts.

- cal_lane_4g8: SIGNOFF PASS with --release, 28 passed, record included, 1,450 s to its last check at -j 8.
- cal_top_4g8: SIGNOFF FAIL with --release, 29 passed and mutants failed (83.3% of all mutants by the bench alone, against 85%), record, levels and every other check passing, 3,226 s to its last check at -j 4.
- Own checks: passed: the layout figures of both levels (lane SLVT 11.9%, utilization 61.6%; top SLVT 5.3%, channels 6.19 um), the floorplan check of the top (only the 196 north port buffers in the channels), the scan shift through all 16 chains of the lane (513 cycles) and all 72 of the top (527 cycles), the four-state reset check, the regional clock monitor on 26 runs of the bench on both netlists, flat timing, whose tables agree with the *Clock trunk plan* (trunk-plan-5), and the three abstracts against release 1.2's.

Then, in the same clone: ``make handoff`` (403 s), ``make handoff-negative`` (86 s), ``make power-report`` and
``make power-report-negative``, ``make checks-negative`` (94 s) and ``make pictures`` each exited 0. Every hand-off
check passed and refused its bad input, as on the workspace build (handoff-6), and every own check refused its
bad input, the routed lane with 120 um2 of buffers added among them (63.0%).

Excerpts::

    PASS  coverage     4 of 4 items passed, 1175 s
            note: 2 of 289 points left out, in lane_epoch: cfg_epoch_log2 is 8 from reset and CONFIG writes outside 8 to 16 are refused (lane_regs write_legal), so the clamp above 16 is unreachable
    PASS  mutants      2 of 2 items passed, 1450 s
            note: survivor 10 (all): rtl/ring/ring_node.sv:216: u_ring.u_node.settle stuck at 0
            note: survivor 97 (control): rtl/ring/ring_node.sv:207: u_ring.u_node.take inverted as the condition of 'if (take) begin', in the logic of u_ring.u_node.exec_address
            note: survivor 104 (control): rtl/lane/cal_lane.sv:108: rst_smp_local stuck at 0 in 'valid[i] <= valid[i - 1]', in the logic of valid
            note: survivor 106 (control): rtl/lane/lane_epoch.sv:233: u_epoch.g_sum[0].u_gradient.rst stuck at 0 in 'rst || epoch_end', in the logic of u_epoch.fig_refresh
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cal_lane_4g8: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    FAIL  mutants      1 of 2 items passed, 3226 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); see build/signoff/cal_top_4g8/mutants/mutants.csv
            note: survivor 0 (all): rtl/top/capture.sv:150: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_cap.hist_enable_slope
            note: survivor 8 (all): rtl/ring/ring_node.sv:235: '!settle' stuck at 1 in 'active && !exec && !settle', in the logic of u_lane0.u_ring.u_node.ack
            note: survivor 9 (all): rtl/top/jitter_divider.sv:209: u_div.divide_index[3] inverted (Yosys's $dff, pin Q, bit 3 of 4)
            note: survivor 10 (all): rtl/lane/lane_lms.sv:62: u_lane2.u_lms.change[116] stuck at 0 in 'change[k] & band', in the logic of u_lane2.u_lms.fits (Yosys's $and, pin A, bit 20 of 32)
            note: survivor 19 (all): rtl/top/sequencer.sv:96: u_ring.u_regs.force_run[0] inverted in 'assign lane_enable_next[lane] = in_valid[lane]', in the logic of u_clk.lane_enable_next
            note: survivor 109 (control): rtl/ring/lane_regs.sv:99: u_lane1.u_ring.u_regs.snapshot_take stuck at 1 as the condition of 'end else if (snapshot_take) begin', in the logic of u_lane1.u_ring.u_regs.snapshot_gradient
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL cal_top_4g8 (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

The top's survivors 0, 8, 9 and 19 are release 1.2's: the slope buffer's enable in reset, the ring node's settle
term and the divider's index bit, which CI's proofs decide, and the sequencer's forced run, which the regional
clock monitor kills as the top's extra bench. Survivor 10 is new. It cuts bit 20 of sub-ADC 0's sign-change band (this record first said sub-ADC 3; the
flattened vector holds sub-ADC 0 in its top word, band-case-1)
in lane 2's LMS normalization, the code that the grade rewrote for area (lane-area-1): with it the normalization
misses a saturation when the gradient's only sign change in the band lies between bits 19 and 20. The locked
testbench drives no such gradient. The LMS normalization bench that followed this run (``tests/lane/lms_norm_tb.sv``,
``make unit-tests``) compares the normalization with the 52-bit form it replaced over every shift, single sign
changes at every bit, the saturation bounds and random words, and it refuses a copy with bit 20 of sub-ADC 3 cut (8 of
32,256 checks fail). A release counts the main bench alone, and the bench is locked, so the item stays open in
``signoff/pending``. Control survivor 109 (a lane's snapshot enable held high in the gradient copy) is release
1.2's too. In the workspace run of the same layouts without the release bars (grade-signoff-2) the monitor's kills
count and the figure was 90% / 95%.

The lane's survivors 10 and 97 are the ring node's settle delay and address load and 104 a lane's valid bit in a
reset's first clock, which CI's proofs decide (``tests/ring/prove_ring_node.py``, ``tests/lane/prove_valid_reset.py``).
Survivor 106 is the reset term of ``fig_refresh``, which the figure monitor kills as the lane's extra bench
(90% of the control mutants with it, grade-signoff-2) and which ``signoff/pending`` lists.

Against release 1.2
-------------------

==============================================  ========================  ========================
figure                                          release 1.2 (941.18 ps)   release 2.0 (833.33 ps)
==============================================  ========================  ========================
lane synthesized / placed cells                 30,503 / 32,820           29,939 / 32,381
lane cell area / utilization                    5,384 um2 / 62.4%         5,321 um2 / 61.6%
lane setup / hold                               +17.4 / +9.0 ps           +9.3 / +9.1 ps
top setup / hold                                +67.6 / +8.9 ps           +52.5 / +10.8 ps
top port register skew, func SS                 not recorded              22.0 ps (window 41.7 ps)
latest clk_smp sink, SS                         339.6 ps                  340.6 ps
skew block-wide SS / FF, within a lane SS       72.1 / 57.2, 15.0 ps      84.2 / 55.6, 13.1 ps
trunk arrivals at the lane pins, SS / FF        5.8 / 4.3 ps              3.8 / 2.7 ps
clk_trim insertion                              320.3 ps                  320.6 ps
least gate enable setup / hold                  212.2 / 164.9 ps          96.1 / 171.1 ps
power-group gates, setup / hold                 226.1 / 71.7 ps           145.5 / 70.8 ps
SLVT, lane / top                                7.4% / 3.1%               11.9% / 5.3%
clock pin slew at TT, lane / top                33.5 / 41.5 ps            30.2 / 47.2 ps
static drop, lane / top                         0.21% / 0.84%             0.25% / 0.93%
power at the workload, lane / block             19.20 / 101.42 mW         21.20 / 110.34 mW
DRC, LVS                                        clean                     clean (0 DRC markers, LVS passes)
longest scan chain                              589 flops (top)           463 flops
lane mutants, release bars                      93.3% / 85%               96.7% / 85%
lane coverage                                   99.6% / 99.4%             100% / 100% (one branch excluded)
top mutants, release bars                       86.7% / 100%              83.3% / 95% (under the bar of 85%)
top coverage                                    99.1% / 99.0%             99.1% / 99.0%
flat timing setup / hold                        +17.1 / +9.0 ps           +9.0 / +9.1 ps
==============================================  ========================  ========================

Power by group at the workload, func TT (``make power-report``; the workspace runs of grade-signoff-2, on the same
layouts, gave these figures, and the clean clone's report repeats them, figure for figure):

==============================  ==============  ==============  ==============  ==============
group (mW)                      lane 1.2        lane 2.0        top 1.2         top 2.0
==============================  ==============  ==============  ==============  ==============
total                           19.198          21.201          101.422         110.337
clock network                   3.001           3.460           2.044           2.513
sequential                      9.067           9.809           1.807           2.002
combinational                   7.130           7.931           0.578           0.643
macros (lanes and SRAMs)        0               0               96.992          105.179
leakage                         0.046           0.061           1.182           1.199
==============================  ==============  ==============  ==============  ==============

Power rose with the clock, as expected: the lane by 10.4% for 12.9% more clock, since the two area changes took
out an adder of each power kind and a shifter.

The lane's worst stages
-----------------------

Sign-off's worst setup slack at func SS by group of endpoint registers (``scripts/stage_slack.py``, release 1.2's
lane run against the grade's):

=============================================  ================  ================
stage (endpoint registers)                     at 941.18 ps      at 833.33 ps
=============================================  ================  ================
``u_lms/update``                               +17.4 ps          +9.3 ps
``error_early``                                +20.2 ps          +10.9 ps
``g_gradient[*].u_product/product_low``        +23.4 ps          +11.8 ps
``g_gradient[*].u_product/product_high``       +21.8 ps          +11.9 ps
``u_jitter/partial``                           +23.5 ps          +12.6 ps
``g_correct[*].u_correct/product_low``         +25.5 ps          +14.1 ps
``g_gradient[*].u_product/product``            +23.1 ps          +14.5 ps
``u_jitter_square/product_high``               +26.6 ps          +15.5 ps
``g_square[*].u_square/group``                 +24.5 ps          +15.6 ps
``u_jitter_square/product``                    +26.5 ps          +16.0 ps
=============================================  ================  ================

Cells by unit
-------------

Routed cells and their area, for release 1.2's lane, the grade's first layout (grade-trial-1, run 1: release 1.2's
RTL at 833.33 ps with LVT flops) and release 2.0's lane. Synthesized cells were 30,503, 31,485 and 29,939.

================================  ====================  ====================  ====================
unit                              release 1.2           first layout          release 2.0
================================  ====================  ====================  ====================
``u_epoch``                       7,842 / 1,364.1       7,925 / 1,369.3       7,020 / 1,270.4
``u_diff``                        3,036 / 521.0         3,303 / 544.5         3,341 / 547.4
``u_ring``                        2,540 / 531.5         2,558 / 532.9         2,628 / 536.9
``g_correct[*]``                  3,358 / 498.2         3,504 / 516.0         3,530 / 515.3
``u_lms``                         3,344 / 487.6         3,477 / 503.3         2,803 / 432.6
``g_gradient[*]``                 2,584 / 405.5         2,746 / 420.9         2,730 / 419.1
``u_jitter``                      2,058 / 313.8         2,181 / 322.5         2,172 / 320.3
``g_square[*]``                   1,696 / 277.4         1,745 / 282.9         1,710 / 279.7
``u_jitter_square``               580 / 89.7            607 / 93.0            603 / 91.9
lane registers outside units      1,423 / 519.6         1,423 / 520.6         1,423 / 519.1
tree, ports, repair and glue      4,359 / 375.1         4,404 / 384.4         4,421 / 388.6
total                             32,820 / 5,383.6      33,873 / 5,490.3      32,381 / 5,321.2
================================  ====================  ====================  ====================

What was not run or is open
---------------------------

- The top's mutant figure at the release bars (83.3% against 85%), above. Release 2.0 is therefore signed off at
  the lane and not at the top.
- The lane's control mutant figure at the release bars is 85% against release 1.0.2's 90%, for lane 106, which
  only the figure monitor kills (``signoff/pending``).
- The lane's coverage excludes one branch, the clamp of the epoch length request above 16, with its reason in the
  configuration; the unreachability was not proved.
- No test reads every intermediate figure of four lanes that end 256-clock epochs together, where the divider has
  no clock to spare (review row R3).
- The first top flop after each lane's chain takes the lane's scan output with no lockup latch (top-scan-1).
- Crosstalk is not analysed, as before.
- Not run: a timing check of the chip-level constraints against a chip, and any silicon figure. The hand-off's
  SPEF check compares with sign-off's extraction of the same layouts, not with another extractor.
