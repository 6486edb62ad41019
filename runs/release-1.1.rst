release-1.1
===========

Release 1.1 recovers the top's area and measures and reduces the block's power, on the bench that release 1.0.2
locked. The lane's RTL changed for power (plan, Changes after the freeze), and the flow changed for area (top-
groute-3, top-groute-4, lane-route-3). The bench, ``tests/cases/`` and the bench runs are those of release
1.0.2, and ``signoff lock`` passes. Release 1.1 is commit be71054, which the clean clone of release-1.1 built
and signed off; the commits after it change no input of the layouts, and add records, documents, a pending row
and a helper that the CI proofs share.

Runs
----

- lane-release-4 and top-release-4: ``signoff run signoff/NAME.toml --release`` in the workspace, on the lane of
  commit 1655bb8 and the top of commit da209d7, after the record runs signoff-lane-record-3 and
  signoff-top-record-4 (a release run compares its figures with the record and may not write it). A first
  release run of the top (top-release-4a) failed one check and is described below.
- release-1.1: one ``make signoff`` from a clean clone of be71054 beside the workspace, so that the lock is in
  place, with an empty HOME. It built both levels from synthesis, ran sign-off of the lane and the top and
  ``make checks``, and ended with exit 0 in 4,645 s: cal_lane SIGNOFF PASS, 28 passed; cal_top SIGNOFF PASS, 30
  passed; every own check passed, with all 26 monitor runs on the netlists and the trunk plan's tables agreeing
  with its flat timing. Its layouts equal those of the release runs byte for byte (the lane's DEF and GDS and
  the top's ECO DEF and GDS have the same checksums), and so do its sign-off figures. Without the release bars
  the top's mutant check also counts the monitor's extra bench, 93.3% / 100%.
- trunk-plan-3: flat timing of the top with its four routed lanes (``make trunk-plan``).
- CI: a clean clone of 705e59e with an empty HOME passed ``.ci/run`` (14 passed, 0 failed, in 544 s beside the
  clean clone's sign-off of the top), and so did one of ce57800, with the proofs' shared synthesis helper and
  the pending row (14 passed, 0 failed, in 527 s).

Release bars
------------

- cal_lane: SIGNOFF PASS, 28 passed, record included, 1,423 s at -j 8 (lane-release-4).
- cal_top: SIGNOFF PASS, 30 passed, levels and record included, 1,557 s at -j 8 (top-release-4).

The first release run of the top read a layout in which the lanes' corrected outputs reached the north pins with
no buffer of the top. Sign-off wants a buffer or pad at every port that switches::

    FAIL  electrical   12 of 13 items passed, 127 s
            fail port_buffers: 196 ports meet logic with no buffer or pad between: out_data[0], out_data[100], ...

The north pins now keep a port buffer of the top in the north channel's fence, and the top's hold margin went
to 15 ps (top-groute-4). Excerpts of the runs that passed::

    PASS  power        4 of 4 items passed, 556 s
            note: each cal_lane counts with the 18.91 mW of its own run
    PASS  drc          3 of 3 items passed, 1481 s
    PASS  mutants      2 of 2 items passed, 1548 s
            note: survivor 0 (all): rtl/top/capture.sv:150: bit 0 of a constant inverted in 'if (rst) begin' ...
            note: survivor 19 (all): rtl/top/sequencer.sv:96: u_ring.u_regs.force_run[0] inverted ...
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cal_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    PASS  mutants      2 of 2 items passed, 1320 s
            note: survivor 3 (all): rtl/lane/lane_epoch.sv:142: u_epoch.slope_sum[45] stuck at 0 ...
            note: survivor 106 (control): rtl/lane/lane_epoch.sv:231: ... stuck at 0 in 'rst || epoch_end' ...
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cal_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The lane's survivors 10, 98 and 105 and the top's 8 and 9 are those of release 1.0.2 and are decided by the proofs
in CI, and so is lane 3 (``tests/lane/prove_slope_bound.py``). Lane 106 and top 0 and 19 are listed in the
README's Open items.

Figures
-------

==========================================  ===================  ========================  ====================
figure                                      release 1.0.2        release 1.1               run (1.1)
==========================================  ===================  ========================  ====================
top placed cells (own)                      28,715               14,784                    top-release-4
top hold buffers                            5,415                1,250                     top-groute-4
top repair buffers (slew, load, timing)     11,490               1,896                     top-groute-4
top cells in the channels                   2,600 (2,278 not     196 (north port buffers)  make checks
                                            on a pin net)
top cell area (um2)                         3,962                2,586                     top-release-4
top wire length (um)                        494,712              325,695                   top-release-4
cells moved to SLVT by the ECO round        183                  0                         top-groute-4
worst setup, global route / extracted (ps)  -4.3 / +6.2          +49.2 / +58.4             top-groute-4
lane views of the top's layout stages       router's extraction  sign-off's extraction     lane-route-3
lane insertion in the top's tree stage      215 ps, typed        158.6 ps, from the view   top-groute-4
top outline (um)                            352.0 x 170.9        352.0 x 170.9             make checks
lane setup / hold (ps)                      +19.6 / +8.6         +18.1 / +9.4              lane-release-4
top setup / hold (ps)                       +10.4 / +4.1         +67.6 / +8.3              top-release-4
block-wide skew, SS / FF (ps)               94.6 / 71.3          66.5 / 54.2               trunk-plan-3
skew within a lane, SS (ps)                 28.4                 11.7                      trunk-plan-3
trunk arrivals at the lane pins, SS (ps)    6.3                  5.8                       trunk-plan-3
clk_smp insertion, latest sink, SS (ps)     382.2                334.0                     trunk-plan-3
clk_trim insertion, SS (ps)                 326.9                320.3                     trunk-plan-3
regional gate enables, setup / hold (ps)    39.5 / 279.1         212.2 / 164.9             trunk-plan-3
lanes' power-group gate enables (ps)        none                 236.0 / 72.0              trunk-plan-3
clock pin slew at TT, lane / top (ps)       30.4 / 48.3          28.1 / 41.5               both release runs
SLVT share, lane / top                      7.3% / 7.7%          7.4% / 3.1%               make checks
lane utilization                            62.5%                62.0%                     lane-release-4
static drop, lane / top                     0.28% / 1.03%        0.21% / 0.83%             both release runs
loop, samples per clock                     19 clocks, 16        19 clocks, 16             both release runs
power, lane / block (mW)                    19.8 / 105.7         18.9 / 100.3              both release runs
top's own logic (mW)                        6.3                  4.4                       top-release-4
lane mutants, all / control                 96.7% / 90%          93.3% / 85%               lane-release-4
top mutants, bench alone                    86.7% / 100%         86.7% / 100%              top-release-4
lane coverage, lines / branches             98.0% / 96.6%        98.0% / 96.7%             lane-release-4
top coverage, lines / branches              98.2% / 97.6%        98.2% / 97.7%             top-release-4
==========================================  ===================  ========================  ====================

Power
-----

Power at the workload's activity (test=workload, mode func, TT), as sign-off's power check gives it. At the top
each lane counts with the power of its own run and each SRAM with its Liberty power plus 2 mW.

==============================  ==============  ==============  ==============  ==============
group (mW)                      lane, 1.0.2     lane, 1.1       top, 1.0.2      top, 1.1
==============================  ==============  ==============  ==============  ==============
total                           19.798          18.908          105.697         100.262
clock network                   3.024           2.971           2.168           2.044
sequential                      9.526           8.916           1.786           1.807
combinational                   7.249           7.021           2.351           0.578
macros (lanes and SRAMs)        0               0               99.392          95.833
leakage                         0.046           0.046           1.223           1.182
own logic (clock, seq., comb.)  19.798          18.908          6.305           4.429
==============================  ==============  ==============  ==============  ==============

The lane by unit, and the top's cells that the flow adds (``make power-report``):

==================================  ==============  ==============
unit (mW)                           release 1.0.2   release 1.1
==================================  ==============  ==============
lane ``u_epoch``                    2.291           1.816
lane ``u_diff``                     2.361           2.343
lane ``u_lms``                      1.955           1.922
lane ``g_gradient[k]``, four        1.525           1.499
lane ``g_correct[k]``, four         1.502           1.531
lane ``u_jitter``                   1.346           1.295
lane ``g_square[k]``, four          0.790           0.782
lane ``u_jitter_square``            0.328           0.331
lane ``u_ring``                     0.049           0.050
lane clock tree                     2.902           2.800
lane registers outside units        3.057           2.975
top repair buffers                  1.874           0.074
top clock tree                      2.141           2.017
top port buffers                    0.300           0.284
==================================  ==============  ==============

The lane's flops on the ungated clk_smp went from 4,524 (9.10 mW) to 3,999 (8.35 mW), and those behind a gate
from 2,194 (0.42 mW) to 2,722 (0.56 mW). ``u_epoch``, which holds all four power groups, fell by 0.48 mW, and
the lane by 0.89 mW. At the top the repair buffers that the new flow no longer adds took 1.8 mW, and the
block's power fell by 5.4 mW. The lowest
toggle rates left among the lane's ungated groups belong to single control bits and the eight-bit valid pipe
(1 to 8 bits each, 0.001 to 0.009 mW, where a gate and its enable would cost about what they save), and to
data pipes whose values are small in the workload: the upper bytes of the sum terms (32 bits, 0.038 mW, no
toggles) and the upper row group of the slope squares (112 bits, 0.147 mW, 0.059 toggles a clock). These
take a new value on every counted clock, so no enable exists for them.

``make checks-negative``, ``make power-report-negative`` and ``make handoff-negative`` ran in the workspace on the
release layouts, and each check failed its bad input as it must.

The lane's mutant figures are below those of release 1.0.2, which this release was to keep. ``signoff/pending``
holds that miss as a row of the project's own (``release:cal_lane:mutants``), added after the release runs; it
names no sign-off check, and ``signoff lock`` passes with it.

What was not run
----------------

- The proofs that the power groups leave the lane's outputs unchanged ran outside the repository (lane-power-1)
  and are not part of CI.
- No gate-level run of the monitor from a random start other than the pause run; sign-off's own gate-level runs
  do not include the monitor (as in release 1.0.2).
- The port-by-port comparison of flat timing with sign-off was not repeated (*Chip integration*, section Port
  budgets, keeps the release 1.0 figures).
- The outline was not reduced (README, Open items).
