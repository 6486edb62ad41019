top-record-1
============

Sign-off of the rebuilt top (flow and RTL of commit b064888) with ``--record``, on every check that gives a
recorded figure: bench, size, placement, routing, power, slack, clocks, electrical, ir and the constraint
checks (output in ``build/signoff-top-record``). Every check passed. Its record check failed against the
row of top-signoff-full-1, from before the epoch-count register, the lane stages and the ECO, and the run
replaced that row in ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 300 s
    PASS  power        4 of 4 items passed, 711 s
    PASS  clocks       22 of 22 items passed, 786 s
    PASS  ir           2 of 2 items passed, 1012 s
    FAIL  record       0 of 1 items passed, 0 s

Two partial runs came before it on the layouts between (signoff-top-check1 after the density cap at the
root, signoff-top-check2 with a fourth delay cell in the capture tree). Both passed slack, clocks,
electrical, ir and routing; only the flat skew check of the trunk plan failed on them (trunk-plan-1).

=========================  ===================  ===================  ===================  ============
figure                     top-eco-1            signoff-top-check1   signoff-top-check2   top-record-1
=========================  ===================  ===================  ===================  ============
setup WNS (ps)             +14.5                +17.5                +21.1                +6.2
hold WNS (ps)              +0.08                +8.0                 +8.5                 +4.1
clock pin slew, TT (ps)    61.6 (5 pins over)   pass                 pass                 48.3
static drop                3.19% / 3.80%        pass                 pass                 1.03%
placed cells               about 26,000         not read             not read             28,715
power (mW)                 104                  not run              not run              105.7
=========================  ===================  ===================  ===================  ============

The clock slew closed in the clock tree stage: the buffers behind a synthesized gate stand by their sink
groups, and the ECO's clock buffer is gone. The drop closed with the new grid (the plan's section Power
grid). The hold at ``u_lane0/in_data[10]`` and at the scan inputs into the lanes is now closed by the
flow's own repair, once its estimates follow the extraction rules. The ECO round moved 183 cells to SLVT,
from -42.0 ps after routing to +2.0 ps on the flow's extraction.

Not run here: drc, lvs, gatesim, coverage, mutants, equiv, rtl, structure, crossings and levels, which the
release run (top-release-1) covers.
