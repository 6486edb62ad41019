release-2.0.1
=============

Release 2.0.1 is release 2.0, the 4.8 GS/s grade, with the band case in the main bench of both levels (band-case-1).
It is commit de233b5, which the clean clone of this run built and signed off. The RTL, the constraints, the flow
and the scripts that build the layouts are release 2.0's, and the layouts came out byte for byte the same. The
commits after de233b5 add records and documents and change no input of the layouts or of sign-off: f816ab3 drops a
loop of the band case's generator that never ran and corrects the cases' README, and the generator rebuilds the
13 vector files byte for byte the same. One later commit did change inputs of sign-off: a5c0ad1 (see After the
release, below), undone in 2debce4.

Run
---

One ``make signoff`` from a clean clone of de233b5 beside the workspace, so that the lock is in place, with an empty
HOME. It built both levels from synthesis to GDS at the make file's default thread counts, with the lane's views
and the top's ECO round, ran sign-off of both levels with the release bars, and ran ``make checks``: exit 0 in
5,473 s. For part of the time a first attempt on fa06134 (the first band case, without bit 28) and CI ran beside
it; the first attempt's lane gave SIGNOFF PASS with the release bars (28 passed), and it was stopped during the
top's sign-off, every check of the top that had finished having passed, when the second case superseded it.

- cal_lane_4g8: SIGNOFF PASS with --release, 28 passed, record included, 1,304 s to its mutant check at -j 8.
- cal_top_4g8: SIGNOFF PASS with --release, 30 passed, record and levels included, 3,218 s to its mutant check at
  -j 4.
- Own checks: passed: the layout figures (lane utilization 61.6%, top 75.2% of the core), the floorplan check of the
  top, the scan shift through all 16 chains of the lane (513 cycles) and all 72 of the top (527 cycles), the
  four-state reset check (1,600 samples), the regional clock monitor on every run of the bench on both netlists
  (the band case among them), flat timing, whose tables agree with the *Clock trunk plan*, and the three abstracts
  against release 1.2's.
- The lane's and the top's DEF and GDS, the lane's LEF and SS view and both synthesized netlists equal those of the
  workspace build of release 2.0 byte for byte.

Then, in the same clone: ``make handoff`` (291 s), ``make handoff-negative`` (64 s), ``make power-report`` and
``make power-report-negative``, ``make checks-negative`` (31 s) and ``make pictures`` (12 s) each exited 0. Of the
hand-off's 25 views (GDS, LEFs, netlists, SPEF, Liberty and SDC files), 23 equal the workspace build of release
2.0 byte for byte, and the two SPEF files differ only in their ``*DATE`` line. The pictures have the same pixels as
the committed ``doc/layout_lane.png`` and ``doc/layout_top.png`` and differ only in their time stamps, so they were
not committed again.

Excerpts::

    PASS  bench        16 of 16 items passed, 870 s
    PASS  gatesim      24 of 24 items passed, 1204 s
    PASS  mutants      2 of 2 items passed, 1304 s
            note: survivor 10 (all): rtl/ring/ring_node.sv:216: u_ring.u_node.settle stuck at 0
            note: survivor 97 (control): rtl/ring/ring_node.sv:207: u_ring.u_node.take inverted as the condition of 'if (take) begin', in the logic of u_ring.u_node.exec_address
            note: survivor 104 (control): rtl/lane/cal_lane.sv:108: rst_smp_local stuck at 0 in 'valid[i] <= valid[i - 1]', in the logic of valid
            note: survivor 106 (control): rtl/lane/lane_epoch.sv:233: u_epoch.g_sum[0].u_gradient.rst stuck at 0 in 'rst || epoch_end', in the logic of u_epoch.fig_refresh
    SIGNOFF PASS cal_lane_4g8: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    PASS  bench        16 of 16 items passed, 1533 s
    PASS  gatesim      24 of 24 items passed, 1897 s
    PASS  mutants      2 of 2 items passed, 3218 s
            note: survivor 0 (all): rtl/top/capture.sv:150: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_cap.hist_enable_slope
            note: survivor 8 (all): rtl/ring/ring_node.sv:235: '!settle' stuck at 1 in 'active && !exec && !settle', in the logic of u_lane0.u_ring.u_node.ack
            note: survivor 9 (all): rtl/top/jitter_divider.sv:209: u_div.divide_index[3] inverted (Yosys's $dff, pin Q, bit 3 of 4)
            note: survivor 19 (all): rtl/top/sequencer.sv:96: u_ring.u_regs.force_run[0] inverted in 'assign lane_enable_next[lane] = in_valid[lane]', in the logic of u_clk.lane_enable_next
            note: survivor 109 (control): rtl/ring/lane_regs.sv:99: u_lane1.u_ring.u_regs.snapshot_take stuck at 1 as the condition of 'end else if (snapshot_take) begin', in the logic of u_lane1.u_ring.u_regs.snapshot_gradient
    SIGNOFF PASS cal_top_4g8: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The mutant items of the two release runs (``report.json``)::

    cal_lane_4g8 all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    cal_lane_4g8 control  85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
    cal_top_4g8  all      86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
    cal_top_4g8  control  95 % (at least 70), 19 of 20 caught (4 others proved equivalent)

A release counts the main bench alone, so the survivors above include those that only the extra benches kill
(lane 106 by the figure monitor, top 0 and 19 by the regional clock monitor). Top mutant 10, release 2.0's one new
survivor, is caught by ``test=jitter,case=band``. The band run passed on the RTL (``run/test=jitter,case=band BENCH
PASS``) and on the synthesized and final netlists from three random starts and from all ones
(``synth/test=jitter,case=band`` and ``final/test=jitter,case=band passes from seed1, seed2, seed3, ones``) at both
levels. The bench's twelve runs took 19.1 s on the RTL at the lane and 16.9 s at the top (``rtl_simulation_s``),
within the 40 s that sign-off allows for all of them.

Against release 2.0
-------------------

Every figure of the layouts is release 2.0's, since the layouts are the same: lane setup / hold +9.3 / +9.1 ps, top
+52.5 / +10.8 ps, top port register skew 22.0 ps, clock pin slew 30.2 / 47.2 ps, static drop 0.25% / 0.93%, power
21.20 / 110.34 mW, utilization 61.6%, 29,939 / 32,381 lane cells and 10,395 / 14,160 at the top, DRC 0 and LVS
passing at both levels. What changed:

==============================================  ========================  ========================
figure                                          release 2.0               release 2.0.1
==============================================  ========================  ========================
make signoff                                    exit 2 in 6,989 s         exit 0 in 5,473 s
lane verdict with the release bars              SIGNOFF PASS, 28 passed   SIGNOFF PASS, 28 passed
top verdict with the release bars               SIGNOFF FAIL (mutants)    SIGNOFF PASS, 30 passed
lane mutants, all / control, bench alone        96.7% / 85%               96.7% / 85%
top mutants, all / control, bench alone         83.3% / 95%               86.7% / 95%
lane / top coverage, bench alone                100% / 100%, 99.1% / 99%  the same
==============================================  ========================  ========================

After the release
-----------------

a5c0ad1 gave the case generators one shared writer of a lane's output, epoch and sums files, and in doing so changed
two locked files, the blips and steps generators. The project's CI on that commit failed (ci-band-4, exit 2 after
725 s, 12 passed and 3 failed): the lock item of the lane's early run and of both levels' function runs gave
``fail files: 2 of 67 locked files are missing or changed: tests/cases/gen_blips.py, tests/cases/gen_steps.py``.
2debce4 restores both files to their locked text; the workload, gaps and band generators keep the shared writer,
and the blips and steps vectors rebuild byte for byte the same. The release, de233b5, is not touched by this:
its release runs compared the lock and passed it (0 of 67 locked files missing or changed).

The clean clones of ci-band-1 to ci-band-3 were made by the same script, in the same place, as that of ci-band-5
(2debce4, 15 passed, 0 failed, 738 s), where sign-off finds no lock: ci-band-5's lock items read ``N/A lock there
is no ... lock, so nothing was compared``, and a lock item that is not compared cannot catch a change such as
a5c0ad1's (which was not put through that CI before it was submitted). CI runs from ci-band-6 on were made from a clone where the lock is in
place, so that the lock item is compared as the project's CI compares it. ci-band-6, a clean clone of 2debce4 with
an empty HOME and the lock in place: 15 passed, 0 failed, in 760 s, and the lock items of the early runs and of both
levels' function runs gave ``PASS lock 3 of 3 items passed``.

ci-band-5 also tried the tool: row again: sign-off 1.6d's mutant proof still gives lane mutant 23 of the grade's
draw ``equivalent`` (``23,all,equivalent,,"rtl/lane/lane_epoch.sv:154: u_epoch.g_sum[0].u_gradient.rst stuck at 0
as the condition of 'if (rst) begin', in the logic of u_epoch.slope_acc"``).
