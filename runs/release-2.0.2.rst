release-2.0.2
=============

Release 2.0.2 is the 4.8 GS/s grade with two RTL mends (a8a3b3a): the estimate log's epoch-end watch on the
ungated clock, so that ends one clk_smp cycle apart keep their order when the capture region's clock was stopped,
and the ring copy sources held while a node's acknowledge is high, rst_smp included. Flat timing also fails on a
lane's clk_smp skew over 80 ps (76c9c8b), and the hand-off mode check compares a table that the two modes sample at
other points where both hold it (3ffd3d4). It is commit b1632c1, which the clean clone of this run built and
signed off. The flow, its settings and the constraints are release 2.0.1's, and both levels were laid out anew by
that flow; no ECO was made on a routed database, and the flow's scripted ECO round on the top moved no cell.

Run
---

One ``make signoff`` from a clean clone of b1632c1 beside the workspace, so that the lock is in place, with an empty
HOME. It built both levels from synthesis to GDS, with the lane's views and the top's ECO round, ran sign-off of
both levels with the release bars, and ran ``make checks``: exit 0 in 4,943 s.

- cal_lane_4g8: SIGNOFF PASS with --release, 28 passed, record included.
- cal_top_4g8: SIGNOFF PASS with --release, 30 passed, record and levels included.
- Own checks: passed: the layout figures (lane utilization 61.9%, top 75.2% of the core, SLVT 11.0% and 5.1%,
  channels 6.19 um), the floorplan check of the top, the scan shift through all 16 chains of the lane (513 cycles)
  and all 72 of the top (527 cycles), the four-state reset check (1,600 samples), the regional clock monitor on
  every run of the bench on both netlists, flat timing with the new lane skew limit (its tables agree with the
  *Clock trunk plan*), and the three abstracts against release 1.2's.
- Both levels' DEF and GDS, the top's ECO database, the lane's LEF and SS view and both synthesized netlists equal
  those of the workspace build (mend-signoff-1) byte for byte, and every sign-off figure of both levels equals that
  run's but the simulation times.

Then, in the same clone: ``make handoff`` (267 s), ``make handoff-negative`` (77 s, the lane skew negative
included), ``make power-report`` and ``make power-report-negative``, ``make checks-negative`` (32 s) and ``make
pictures`` (9 s) each exited 0. Of the hand-off's 25 views, 23 equal the workspace build (handoff-7) byte for byte,
and the two SPEF files differ only in their ``*DATE`` line. The pictures have the same pixels as the committed ones
and differ only in their time stamps.

Excerpts::

    SIGNOFF PASS cal_lane_4g8: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cal_top_4g8: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    cal_lane_4g8 all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    cal_lane_4g8 control  85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
    cal_top_4g8  all      86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
    cal_top_4g8  control  95 % (at least 70), 19 of 20 caught (4 others proved equivalent)
    flat timing passed (func SS): setup 14.8 ps, hold 26.5 ps, block skew 95.5 ps, lane skew 27.8 ps, trunk spread 5.1 ps
    SCAN SHIFT PASS: cal_top, 72 chains, 527 cycles
    RESET KNOWN PASS: 1600 samples of out_valid, ring_out_valid, clk_trim_out and trim_data

The survivors by the testbench alone are release 2.0.1's: lane 9 (the settle delay) and control 97, 104 and 106;
top 0, 8 (the settle delay), 9 and 19 and control 109. The settle mutants now differ at NODE_STATUS during rst_smp,
within the Resets section, and the copy hold bench of ``make unit-tests`` kills them; the other survivors are
decided by CI's proofs or killed by the extra benches as before.

Against release 2.0.1
---------------------

==============================================  ========================  ========================
figure                                          release 2.0.1             release 2.0.2
==============================================  ========================  ========================
make signoff                                    exit 0 in 5,473 s         exit 0 in 4,943 s
lane / top verdict with the release bars        PASS 28 / PASS 30         PASS 28 / PASS 30
lane setup / hold                               +9.3 / +9.1 ps            +11.4 / +8.9 ps
top setup / hold                                +52.5 / +10.8 ps          +57.1 / +8.4 ps
top port register skew, func SS                 22.0 ps                   22.2 ps
lane utilization                                61.6%                     61.9%
skew block-wide / within a lane, SS             84.2 / 13.1 ps            95.5 / 27.8 ps
flat timing setup / hold                        +9.0 / +9.1 ps            +14.8 / +8.4 ps
static drop, lane / top                         0.25% / 0.93%             0.26% / 0.94%
power at the workload, lane / block             21.20 / 110.34 mW         21.46 / 111.51 mW
lane / top mutants, bench alone                 96.7% / 85%, 86.7% / 95%  the same
==============================================  ========================  ========================

Not run here: CI, which ran on the final head afterwards (see the runs table).
