tb-mutants-4
============

Release 1.0.1 left one of sign-off's mutants with neither a killing test nor a proof: ``force_run[0]`` inverted
in lane 0's gate enable (top draw 19). It changes only when lane 0's clock runs, and the testbench checked none
of the regional clocks. We stated the gate timing in Pause and wake (*Ports and registers*), added a monitor that
holds the five regional clocks to it, and extended the steps case to both bounds of every skew accumulator. No
RTL changed. Figures come from commit 51648f5 (runs signoff-fn-top-4 and signoff-fn-lane-4, the function checks
only, at -j 7 and -j 4).

The regional clock rule
-----------------------

Each gate has an enable flop on the ungated clk_smp, so a condition that holds at edge n gives the region edge
n+1, and with none at edge n, edge n+1 is stopped. Pause and wake now gives, for each condition, the edges at
which it holds: ``in_valid`` at one of edges n-24 to n, the lane's ``ring_busy`` at n-2, ``rst_smp_n`` low at
n-28 to n-3 for a lane and at n-4 or n-3 for the capture region, RUN from its write's execution (one of clk_smp
edges 1 to 12 after A), a capture for 258 edges at its lanes and 259 at the capture region, a divider read by 240
edges and a log word by 8 edges after an epoch end. The numbers were read off the RTL, and a probe of the
enables and conditions in all twelve runs agreed with them on every edge before the monitor was written.

Sign-off bars a testbench from reaching inside the design. A reference to ``dut.u_lane0.clk_smp`` in
``tb/cal_top_tb.sv`` failed its design check (``bench/inside: 1 places where the bench reaches inside the
design``), although the issue allowed one at a point that the specification names. Sign-off takes an extra
bench of the top, which may, and counts it for coverage and mutants but not at a release. Its mutant check
simulates a flattened model that holds no lane instance, so a first monitor that read the lanes' pins did not
build there (``Can't find definition of 'u_lane3'``). The monitor, ``tb/cal_top_clocks_tb.sv``, is therefore
bound into the clock gate cell and the log memory, which every model has under the same instance names, and
reads the ports. It takes RUN, captures, readbacks and lane handshakes from the ring's answers, and epoch ends
from the log writes. For every clk_smp edge it requires the region's edge, bars it, or leaves it unjudged where
a condition's bound has a spread, and it judges each edge 16 clk_ring edges late, once every answer that can
act on it has left the ring.

The pause run now sweeps its bursts twice through one shared task, the second time with RUN set for lanes 0 and
2, whose clocks must then run through every gap. The capture run ends with a capture of two paused lanes, whose
clocks only the capture keeps running.

Gate-enable faults
------------------

Twelve faults of the enable logic were put into a scratch copy of ``rtl/top/sequencer.sv`` by hand and run
through the twelve runs with and without the monitor (simulator, four-state, RTL, at commit 51648f5). None was
committed.

=========================================  ===================  ===================
fault                                      runs that fail,      runs that fail,
                                           monitor              testbench alone
=========================================  ===================  ===================
RUN bit 0 inverted (top 19)                12 of 12             0 of 12
RUN ignored                                4 of 12              0 of 12
drain of 23 clocks                         8 of 12              0 of 12
drain of 25 clocks                         1 of 12              0 of 12
ring_busy through 3 stages                 1 of 12              0 of 12
ring_busy ignored                          12 of 12             12 of 12
rst_smp dropped from the lane enable       5 of 12              0 of 12
capture dropped from the lane enable       1 of 12              0 of 12
divider read dropped                       5 of 12              5 of 12
rst dropped from the capture enable        12 of 12             0 of 12
start request dropped from the capture     1 of 12              1 of 12
capture work dropped from the capture      7 of 12              4 of 12
=========================================  ===================  ===================

The monitor also refuses RUN bit 0 inverted in ``make clock-rule-negative``, which CI runs (``clock rule: lane
0 clock passes clk_smp edge 351 with every wake condition false``).

Bounds of the skew accumulators
-------------------------------

The steps case now takes every skew accumulator of every lane exactly onto its lower bound, -2^32, and onto its
upper one, 2^32-128, the highest value that updates in steps of 128 reach. At each bound the next update, one
quantum beyond, must be refused for all four accumulators. The case grew from 944 to 4,355 clocks and from 3 to
16 epochs a lane, and the bench reads the estimates of all 64 epoch ends from the estimate log. In lane c the
landings come in epochs 3 to 5 (accumulator c), 6 to 8 (c+2), 11 to 13 (c+1) and 14 to 16 (c+3).

Sixteen faults of a scratch copy of ``rtl/lane/lane_lms.sv`` were run: each bound one quantum either way, each
compare inverted or widened to include the bound, and each bound dropped for one accumulator at a time. Fifteen
failed the run, on the bench's checks or first on the RTL's own zero-sum assertion. With the assertions taken
out, the three wrapping faults that had stopped there failed on the bench's checks. One fault passes: ``>=`` in
place of ``>`` on the upper compare, which no input can show, because an accumulator is always a multiple of 128
and never equals 2^32-1.

Scores
------

=============================  ================================  ================================
check                          before (lane-release-2,           after (signoff-fn-lane-4,
                               top-release-2)                    signoff-fn-top-4)
=============================  ================================  ================================
top mutants, all / control     86.7% / 100%                      93.3% / 100% with the monitor;
                                                                 86.7% / 100% by the testbench
                                                                 alone, which binds at a release
top survivors                  0, 8, 9, 19                       8, 9 (both proved in CI)
lane mutants, all / control    96.7% / 90%                       96.7% / 90%
lane survivors                 10, 98, 105 (all proved)          10, 98, 105 (all proved in CI)
top coverage, lines/branches   98.2% / 97.6%                     98.2% / 97.6%
lane coverage, lines/branches  98.0% / 96.6%                     98.0% / 96.6%
=============================  ================================  ================================

Top 19 and top 0 are caught by the monitor in the loop run. Top 0, the slope buffer's enable reset to 1, had been
proved to change no output, and it does give the capture region one clock edge after a reset that the rule bars.
Sign-off's RTL simulation of the twelve runs took 11.8 s at the top and 10.3 s at the lane (against 10.8 and
10.1 s in release 1.0.1), within the 40 s limit.

On the netlists, ``make check-clocks`` passed all 26 runs (the twelve runs on each netlist, and the pause run on
the layouts' netlists from a random start and from all ones) inside ``make checks`` at 51648f5, on the layouts of
release 1.0 (release-1.0.2).

Not covered
-----------

- At a release sign-off counts the testbench alone, so the release's mutant figures still list top 0 and top 19
  as survivors. Their kill rests on the extra bench, in CI and in this run.
- Sign-off's gate-level runs do not include the monitor. Its netlist runs are the project's own, four-state from
  X, and only the pause run starts from a random state and from all ones, because a two-state start runs at the
  simulator's plain pace (2 min 20 s for that run against 17 s).
- The monitor reads the gate outputs, not the lanes' clock pins. In the RTL they are one net, and in the netlists
  the clock tree between them has no delay in these runs.
- Lane handshakes, resets' reloads and epoch ends are taken from the ring's answers and the log writes within
  their stated bounds, so the edges inside each spread are not judged: in the pause run 308 of 4,825 edges of
  lane 0, and in the capture run 12,258 of 146,398 edges of the capture region. Four faults fail only one run: the
  drain of 25 clocks, a synchroniser of 3 stages, the dropped start request and the capture dropped from the
  lane enable, which only the capture of paused lanes shows.
- The divider and log bounds (240 and 8 edges) come from the design's structure and the probe, and are checked
  only as far as the runs reach. They assume epochs of at least 256 clocks, the shortest legal length.
- In the steps case, lane 1's accumulator 0 also touches its lower bound once in epoch 11 without a refused
  update, and the messages count outputs from the start of the blips case.
