release-1.0.2
=============

Release 1.0.2 keeps the RTL and the layouts of release 1.0. It adds the gate timing of Pause and wake
(*Ports and registers*), the regional clock monitor with its runs on the RTL and both netlists, the pause run's
shared sweeps with RUN clear and set, a capture of paused lanes, and the steps case at both bounds of every skew
accumulator (tb-mutants-4). Its flow, RTL and bench are those of commit 51648f5. The flow's inputs (``flow/``,
``constraints/``, ``rtl/``, ``tools/tools.mk``, ``tools/synth.tcl`` and the hooks) equal those of 84c4ec3, the
commit of release 1.0.1, and the bench run macro was moved into ``tools/simulate.mk`` so that the layout stages'
inputs stay as they were.

Layouts
-------

The release runs read the build of release 1.0.1's clean clone (84c4ec3, which rebuilt the layouts of release
1.0 byte for byte), copied under a fresh clone of 51648f5 in the project's workspace. Every stage's stamp, a
hash of its inputs' content, matched, and ``make lane-gds top-gds top-eco`` found nothing to do. The tracked
files' dates were set back before that step, because the ECO and GDS rules also compare dates.

Release bars
------------

``signoff run signoff/NAME.toml --release`` in that clone, with the lock compared against the workspace's:

- cal_lane: SIGNOFF PASS, 28 passed, record included, 2,181 s at -j 4 (lane-release-3)
- cal_top: SIGNOFF PASS, 30 passed, levels and record included, 1,709 s at -j 8 (top-release-3)

A first run of the top (top-release-3a), started beside the lane's, failed two checks, because the lane's own report was not yet
in ``build/signoff/cal_lane`` when it began. Without it the lanes' power was left out of the top's::

    FAIL  levels       0 of 1 items passed, 0 s
            fail cal_lane: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       17 of 18 items passed, 0 s
            fail power_mw: 26.504, recorded as 105.71 (within 2.11)

The top was run again once the lane's run had passed, as in release 1.0.1, and its power check then counted
each lane with the 19.8 mW of its own run. The excerpt is from that run:

::

    PASS  power        4 of 4 items passed, 760 s
            note: each cal_lane counts with the 19.8 mW of its own run
    PASS  drc          3 of 3 items passed, 1665 s
    PASS  mutants      2 of 2 items passed, 1702 s
            note: survivor 0 (all): rtl/top/capture.sv:150: bit 0 of a constant inverted in 'if (rst) begin' ...
            note: survivor 19 (all): rtl/top/sequencer.sv:96: u_ring.u_regs.force_run[0] inverted ...
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cal_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=====================  ==============  ==============  ==============  ==============
figure                 lane, 1.0.1     lane, 1.0.2     top, 1.0.1      top, 1.0.2
=====================  ==============  ==============  ==============  ==============
setup WNS (ps)         +19.6           +19.6           +10.4           +10.4
hold WNS (ps)          +8.6            +8.6            +4.1            +4.1
static drop            0.28%           0.28%           1.03%           1.03%
clock pin slew (ps)    30.4            30.4            48.3            48.3
power (mW)             19.8            19.8            105.7           105.7
mutants, all/control   96.7% / 90%     96.7% / 90%     86.7% / 100%    86.7% / 100%
coverage, lines/br.    98.0% / 96.6%   98.0% / 96.6%   98.2% / 97.6%   98.2% / 97.6%
=====================  ==============  ==============  ==============  ==============

At a release sign-off counts the testbench alone, so the top's mutant figure is that of release 1.0.1, with top
0 and top 19 among its survivors. With the regional clock monitor as extra bench they are caught, and the top
reaches 93.3% / 100% (signoff-fn-top-4, and CI below).

Record
------

The release runs compared their figures with the record of release 1.0.1 and passed. The figures that had
moved were then written by the sign-off command's ``--record``: the lane's placement, routing, power, slack and
constrained checks (``cell_area_um2`` 5,383.48 to 5,394.88, ``setup_slack_ns`` 0.021582 to 0.019604 and five
smaller moves, run signoff-lane-record-2), and the top's slack (``setup_slack_ns`` 0.006234 to 0.010391, run
signoff-top-record-2), each with ``--only`` and an output folder of its own on the same layouts.

Own checks
----------

``make checks`` in the same clone passed in 491 s, beside the release runs::

    layout checks passed: cal_lane
    layout checks passed: cal_top
    SCAN SHIFT PASS: cal_lane, 16 chains, 509 cycles
    SCAN SHIFT PASS: cal_top, 72 chains, 653 cycles
    RESET KNOWN PASS: 1600 samples of out_valid, ring_out_valid, clk_trim_out and trim_data
    flat timing passed (func SS): setup 10.8 ps, hold 24.1 ps, block skew 94.6 ps, trunk spread 6.3 ps
    flat timing passed (func FF): setup 264.4 ps, hold 4.2 ps, block skew 71.3 ps, trunk spread 5.1 ps
    trunk plan: the tables of doc/trunk_plan.rst agree with these sessions
    clock rule, lane 0: 3197 edges required, 1320 edges barred, 308 not judged
    clock rule, capture region: 140 edges required, 4581 edges barred, 104 not judged

The last two lines are the pause run on the layouts' netlists. All 26 runs of the regional clock monitor passed:
the twelve bench runs on the synthesized netlists and on the layouts' netlists, four-state from X, and the pause
run on the layouts' netlists from a random two-state start and from all ones.

CI
--

A clean clone of commit 6d5f9f1 (the bench and flow of 51648f5) with an empty HOME passed ``.ci/run`` in 806 s,
12 passed and 0 failed, beside both release runs. The three groups of steps now run side by side, and the top's
function check, the longest step, took 575 s of mutants. Its mutant check counts the monitor as an extra bench:
top 0 and top 19 are caught, and its survivors are top 8 and top 9, which the ring node and divider proofs
decide in the same CI run. The lane's survivors are lane 10, 98 and 105, decided by the ring node and valid
reset proofs.

At the commit that names the release in the README (25160ee, documents only after 8f3b32d), a clean clone with
an empty HOME passed ``.ci/run`` again in 695 s, 12 passed and 0 failed, with nothing else running.
After one rule template replaced the two in ``clocks.mk`` (c65c233, the same simulator commands), a clean clone
of c554a0b with an empty HOME passed ``.ci/run`` in 677 s, 12 passed and 0 failed.

Not run
-------

- No clean clone rebuilt the layouts for this release. The stamps show that every stage's inputs are those of
  84c4ec3, whose clean clone rebuilt them byte for byte (release-1.0.1).
- Sign-off's gate-level runs do not include the regional clock monitor, which sign-off counts only for coverage
  and mutants. The project's own netlist runs stand in for it, as above.
