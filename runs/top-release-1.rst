top-release-1
=============

``signoff run signoff/cal_top.toml --release`` on the top built from commit b064888, with the ECO round, in
the main checkout (output in ``build/signoff-top-release``). The lane's passing run that the ``levels`` check
reads is lane-signoff-3, on the same lane GDS. Every check passed under the release bars::

    PASS  lvs          7 of 7 items passed, 647 s
    PASS  coverage     3 of 3 items passed, 2079 s
    PASS  gatesim      24 of 24 items passed, 2494 s
    PASS  drc          3 of 3 items passed, 4204 s
    PASS  mutants      2 of 2 items passed, 4320 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cal_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

======================  ====================  =============
figure                  top-signoff-full-1    top-release-1
======================  ====================  =============
setup WNS (ps)          -87.4                 +6.2
hold WNS (ps)           +8.2                  +4.1
clock pin slew, TT      over 60 ps            48.3 ps
static drop             3.19% / 3.80%         0.86% / 1.03%
DRC markers             0                     0
mutants, all/control    70% / 95%             86.7% / 95%
lines / branches        pass                  98.0% / 97.0%
power (mW)              104.4                 105.7
all levels cells        130,052               130,878
======================  ====================  =============

The mutant draw left five survivors: the reset value of ``u_cap.hist_enable_slope``, ``!settle`` in lane 0's
acknowledge, ``u_div.divide_index[3]`` (proved to change no figure by ``tests/top/prove_divider_index.py``),
``force_run[0]`` in the lane enable, and the load enable of the divider's ``upper_above`` flag, new with the
split compare. The last wants a bench case where a saturated and an unsaturated figure follow each other
while the divider is busy. The run took 72 minutes at 4 cores, beside the clean-clone runs.
