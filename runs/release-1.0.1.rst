release-1.0.1
=============

Release 1.0.1 keeps the RTL and the layouts of release 1.0. It adds the bench cases and proofs of
tb-mutants-3, has the top's sign-off read lane views written from sign-off's extraction rules (handoff-3), and
adds the hand-off model checks of handoff-2. Its flow, RTL and bench are those of commit 84c4ec3; the commits
after it change only documents and records.

Clean clone
-----------

A fresh clone of 84c4ec3 with an empty HOME ran ``make signoff`` once, as a new user would, from 18:18 to
19:46 UTC, beside the release runs below. It built the lane and the top from their sources to GDS, ran the ECO
round, signed off the lane and then the top, and ran the own checks. It exited 0 after 5,249 s, with at most
6.3 GB in make's own processes::

    SIGNOFF PASS cal_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cal_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    layout checks passed: cal_lane
    layout checks passed: cal_top
    SCAN SHIFT PASS: cal_lane, 16 chains, 509 cycles
    SCAN SHIFT PASS: cal_top, 72 chains, 653 cycles
    RESET KNOWN PASS: 1600 samples of out_valid, ring_out_valid, clk_trim_out and trim_data
    flat timing passed (func SS): setup 10.8 ps, hold 24.1 ps, block skew 94.6 ps, trunk spread 6.3 ps
    flat timing passed (func FF): setup 264.4 ps, hold 4.2 ps, block skew 71.3 ps, trunk spread 5.1 ps
    trunk plan: the tables of doc/trunk_plan.rst agree with these sessions

The clone's checkout was unchanged afterwards (``git status`` empty), since the trunk plan's tables are now
written under ``build/`` and compared. Its ``eco.def``, ``eco.gds``, lane DEF and GDS and both sets of lane
views are byte-identical to those of the main checkout, whose layouts are those of release 1.0.
``lock`` is not applicable in a clone outside the project's workspace.

Release bars
------------

``signoff run signoff/NAME.toml --release`` in the main checkout on the same layouts, the lane first (output
in ``build/signoff/cal_lane``, which the top's ``levels`` check reads), then the top:

- cal_lane: SIGNOFF PASS, 28 passed, record included (lane-release-2)
- cal_top: SIGNOFF PASS, 30 passed, levels and record included (top-release-2)

::

    PASS  mutants      2 of 2 items passed, 2629 s
            note: survivor 19 (all): rtl/top/sequencer.sv:96: u_ring.u_regs.force_run[0] inverted ...
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cal_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=====================  ==============  ==============  ==============  ==============
figure                 lane, 1.0       lane, 1.0.1     top, 1.0        top, 1.0.1
=====================  ==============  ==============  ==============  ==============
setup WNS (ps)         +19.6           +19.6           +6.2            +10.4
hold WNS (ps)          +8.6            +8.6            +4.1            +4.1
static drop            0.28%           0.28%           1.03%           1.03%
clock pin slew (ps)    30.4            30.4            48.3            48.3
power (mW)             19.8            19.8            105.7           105.7
mutants, all/control   93.3% / 85%     96.7% / 90%     86.7% / 95%     86.7% / 100%
coverage, lines/br.    97.6% / 95.2%   98.0% / 96.6%   98.0% / 97.0%   98.2% / 97.6%
=====================  ==============  ==============  ==============  ==============

The top's setup rose by 4.2 ps because the lane views that its sign-off reads now carry sign-off's
capacitance. Every other layout figure is unchanged.

CI
--

A clean clone of commit b4f2b19 (the bench, proofs and flow of 84c4ec3) with an empty HOME passed ``.ci/run`` in
1,358 s, 11 passed and 0 failed, with the three new proofs among them.

At the commit that names the release in the README (5878fea, documents only after 62d4fd6), a clean clone with
an empty HOME passed ``.ci/run`` again in 1,197 s, 11 passed and 0 failed.
After the four proofs were given one shared ABC step (05ac993, no change to what they prove or refuse), a clean
clone with an empty HOME passed ``.ci/run`` in 1,321 s, 11 passed and 0 failed.
