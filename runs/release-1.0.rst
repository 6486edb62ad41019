release-1.0
===========

Release 1.0 is commit 8bbd2a0. Its flow and RTL are those of commit b064888; the commits after it change only
documents, records and the hand-off scan check's chain limit.

Clean clone
-----------

A fresh clone of 8bbd2a0 with an empty HOME ran ``make signoff`` once, as a new user would, from 11:02 to
12:53 UTC. It built the lane and the top from their sources to GDS, ran
the ECO round, signed off the lane and then the top, and ran the own checks. It exited 0 after 6,647 s, with
at most 6.4 GB in make's own processes::

    SIGNOFF PASS cal_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cal_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    layout checks passed: cal_lane
    layout checks passed: cal_top
    SCAN SHIFT PASS: cal_lane, 16 chains, 509 cycles
    SCAN SHIFT PASS: cal_top, 72 chains, 653 cycles
    RESET KNOWN PASS: 1600 samples of out_valid, ring_out_valid, clk_trim_out and trim_data

Flat timing (the trunk plan's run inside ``make checks``) passed with the same figures as trunk-plan-1
(block-wide skew 94.6 ps, lane pins within 6.3 ps at SS). ``lock`` is not applicable in a clone outside the
project's workspace, since the locked files are compared only where they can be found. The clone's
``eco.def`` and lane GDS are byte-identical to those of the main checkout, and its record check passed.

=====================  ===========  ===========
figure                 cal_lane     cal_top
=====================  ===========  ===========
setup WNS (ps)         +19.6        +6.2
hold WNS (ps)          +8.6         +4.1
static drop            0.28%        1.03%
power (mW)             19.8         105.7
mutants, all/control   93.3% / 85%  86.7% / 95%
placed cells           33,508       28,715
=====================  ===========  ===========

Release bars
------------

``signoff run signoff/NAME.toml --release`` at each level, in the main checkout on the same layouts:

- cal_lane: SIGNOFF PASS (lane-release-1)
- cal_top: SIGNOFF PASS (top-release-1)

CI
--

A clean clone of commit f208220 with an empty HOME passed ``.ci/run`` in 1,489 s (8 passed, 0 failed).

After the last flow tidy (commit 0b79ee4, whose rebuild gave byte-identical layouts), a clean clone with an empty
HOME passed ``.ci/run`` again in 1,112 s (8 passed, 0 failed).
