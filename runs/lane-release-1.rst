lane-release-1 and lane-signoff-3
=================================

Two whole runs of the lane on the same layout as lane-signoff-2 (RTL of commit 4e56b44, flow of 9bcd225).

lane-release-1 is ``signoff run signoff/cal_lane.toml --release`` (output in ``build/signoff-lane-release``).
The release bars passed::

    PASS  gatesim      24 of 24 items passed, 1485 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cal_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

A first try with ``--release --record`` stopped at once, since sign-off records only in a run of its own::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

lane-signoff-3 is the plain whole run after the GDS merge stopped writing dates (commit d640f91). The lane's
layout did not change, but its GDS bytes did, and the top's ``levels`` check asks for a passing run on the
same GDS. It passed with the same figures as lane-signoff-2 (setup +19.6 ps, hold +8.6 ps, skew 26.3 ps,
insertion 181.1 ps, clock pin slew 30.4 ps, 62.5%, 0.28% drop, 19.8 mW). A rebuild of the lane GDS from the
same DEF now gives the same bytes.
