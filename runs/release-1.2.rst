release-1.2
===========

Release 1.2 adds the CONFIG bypass field to every lane (plan, Changes after the freeze) as a functional ECO of
release 1.1. Release 1.1's RTL, bench and flow scripts are unchanged. The RTL change and its tests are patches in
``eco/`` that make applies to a copy under ``build/eco/src``, the lane is changed by a scripted round on release
1.1's routed lane (``make eco``, plan, ECO of release 1.2), and the top's layout is release 1.1's, merged again
with the new lane. The locked bench, ``tests/cases/`` and their runs are unchanged, and ``signoff lock`` passes.
Release 1.2 is commit a1d9c23, which the clean clone of this run built and signed off; the commits after it add the
CI step of the ECO lane, the power groups' proof, records and documents.

Run
---

One ``make signoff`` from a clean clone of a1d9c23 beside the workspace, so that the lock is in place, with an
empty HOME. It built release 1.1's lane and top from synthesis, held their DEF and GDS to the committed checksums
(all four OK), ran the ECO round and wrote the ECO lane's views and the merged top GDS, ran sign-off of both ECO
configurations with the release bars, and ran ``make checks`` on the ECO design: exit 0 in 5,557 s, with SIGNOFF PASS at both levels and every own check passing. Its ECO lane DEF, GDS
and abstract and its merged top GDS equal the workspace's byte for byte (lane-eco-2).

- cal_lane_eco: SIGNOFF PASS, 29 passed, frozen and record included, 1,196 s to its last check at -j 8.
- cal_top_eco: SIGNOFF PASS, 32 passed, frozen, rebuilt, levels and record included, 3,211 s to its last check at -j 4.
- Own checks: passed: the layout figures of both levels (lane SLVT 7.4%, utilization 62.4%), the floorplan check of the top (only the 196 north port buffers in the channels), the scan shift through all 16 chains of the ECO lane (532 cycles) and all 72 of the top (653 cycles), the four-state reset check, the regional clock monitor on 26 runs of the patched bench on both netlists, and flat timing, whose tables agree with doc/trunk_plan.rst (trunk-plan-4).

Excerpts of the two release runs::

    PASS  frozen       7 of 7 items passed, 140 s
    PASS  mutants      2 of 2 items passed, 1126 s
            note: survivor 107 (control): build/eco/src/rtl/lane/lane_epoch.sv:231: ... 'rst || epoch_end' ...
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cal_lane_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  frozen       25 of 25 items passed, 144 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cal_top_eco: 32 passed; not applicable: antenna, faults

Before it, the record runs signoff-eco-lane-record and signoff-eco-top-record wrote the ECO configurations'
rows of ``runs/signoff.csv`` (a release run compares with the record and may not write it), and the workspace
runs signoff-eco-lane-1, signoff-eco-lane-2 and signoff-eco-top-1 found two things to mend: the lane's [frozen]
table needed the removed and moved cells under except, and sign-off refused the top's [frozen] start because it
equalled the final file byte for byte (below).

What the ECO changed
--------------------

Sign-off's [frozen] figures of the ECO lane against release 1.1's routed lane:

======================  =====  ============================================================================
figure                  value  what
======================  =====  ============================================================================
cells_added             182    52 scan flops (48 ``sample_late``, ``cfg_bypass``, ``copy_bypass``, bit 1 of
                               ``request_data`` and ``exec_data``), 128 gates of the copied cones, 2 repair
                               buffers
cells_removed           15     the node's old cone of ``ring_out_data[1]``
cells_resized           23     setup sizing on the corrected registers' paths, and hold
cells_moved             10     sized cells that moved to free sites, each listed under except
nets_rerouted           726    the nets whose pins changed, and those whose wires on M1 or M2 lay over a new
                               or sized cell
======================  =====  ============================================================================

Every other cell keeps its place, no cell joined SLVT (2,432 before and after), the clock tree's cells are
unchanged and the new registers hang on their anchors' leaf nets, and the lane's abstract equals release 1.1's.
The top's [frozen] table found 0 changes in 25 items (ports, netlist, placement, clock tree, base layers, M1 to
M9 and V1 to V8, pins, pin order and outline), and its [[rebuilt]] item holds the ECO lane's abstract to
release 1.1's.

Sign-off's [frozen] check refuses a start that is the final file itself::

    ERROR frozen       0 of 1 items passed, 15 s
            error run: frozen.start is the final layout itself

The top's layout is release 1.1's DEF byte for byte, so the ECO copies it into ``build/eco/cal_top/final.def``
with one comment line that names its source, and the check then compares the two layouts in full.

Against release 1.1
-------------------

=============================================  =====================  =====================
figure                                         release 1.1            release 1.2
=============================================  =====================  =====================
lane placed cells / cell area                  32,653 / 5,353 um2     32,820 / 5,384 um2
lane utilization                               62.0%                  62.4%
lane wire length                               152.3 mm               158.9 mm
lane setup / hold (sign-off)                   +18.1 / +9.4 ps        +17.4 / +9.0 ps
top setup / hold (sign-off)                    +67.6 / +8.3 ps        +67.6 / +8.9 ps
flat setup / hold of the top                   +18.0 / +9.1 ps        +17.1 / +9.0 ps
skew within a lane, SS / FF                    11.7 / 12.1 ps         15.0 / 13.8 ps
skew block-wide, SS / FF                       66.5 / 54.2 ps         72.1 / 57.2 ps
latest clk_smp sink, SS                        334.0 ps               339.6 ps
lanes' power-group gate enables, setup / hold  236.0 / 72.0 ps        226.1 / 71.7 ps
regional gate enables, setup / hold            212.2 / 164.9 ps       212.2 / 164.9 ps
lane clock pin slew                            28.1 ps                33.5 ps
static drop, lane / top                        0.21% / 0.83%          0.21% / 0.84%
power, lane / block at the workload            18.91 / 100.26 mW      19.20 / 101.42 mW
lane mutants by the bench, all / control       93.3% / 85%            93.3% / 85%
lane coverage, lines / branches                98.0% / 96.7%          99.6% / 99.4%
top mutants by the bench, all / control        86.7% / 100%           86.7% / 100%
top coverage, lines / branches                 98.2% / 97.7%          99.1% / 99.0%
longest lane scan chain                        445 flops              468 flops
=============================================  =====================  =====================

Release 1.1's figures are those of lane-release-4, top-release-4 and trunk-plan-3, whose layouts release-1.2
rebuilt with the same checksums. SLVT shares (lane 7.4%, top 3.1%), die areas, trunk arrivals (5.8 ps at SS),
clk_trim insertion (320.3 ps), loop (19 clocks) and samples a clock (16) are unchanged.

The ECO lane takes 0.29 mW more at the workload: the 48 ``sample_late`` registers take a new sample on every
clock, whether or not bypass is set, and their clock pins add to the correction stage's leaves. A gate on them
would need bypass one clock ahead of its use, which the field does not give. The skew within a lane and the
clock pin slew rose by the same loads, within their limits.

Power by group at the workload (``make power-report`` in the clean clone, from the two release runs):

==============================  ==============  ==============  ==============  ==============
group (mW)                      lane 1.1        lane 1.2        top 1.1         top 1.2
==============================  ==============  ==============  ==============  ==============
total                           18.908          19.198          100.262         101.422
clock network                   2.971           3.001           2.044           2.044
sequential                      8.916           9.067           1.807           1.807
combinational                   7.021           7.130           0.578           0.578
macros (lanes and SRAMs)        0               0               95.833          96.992
leakage                         0.046           0.046           1.182           1.182
==============================  ==============  ==============  ==============  ==============

By unit, the four ``g_correct`` copies, which hold the raw-sample registers, went from 1.531 to 1.678 mW. The
top's own logic is unchanged at 4.43 mW. The report lists every unit.

Function
--------

The ECO lane's mutant figures by the bench alone are those of release 1.1, 93.3% / 85% (28 of 30 and 17 of 20).
Survivors: 3 and 10 in the whole draw (bit 45 of the slope sum, the ring node's settle delay) and 98, 105 and
107 in the control draw (the node's take inverted for the address, the local reset of the valid pipe, and the
reset term of ``fig_refresh``, release 1.1's lane 106). The CI proofs decide 3, 10, 98 and 105 as before. The
figure monitor kills 107, but as an extra bench, which the release bars do not count. Lane 25 (the slope
accumulator's reset) was replaced by sign-off's proof as changing no output, as in release 1.1. The one mutant
drawn in the changed code, the CONFIG write condition, is caught. Coverage is 99.6% of lines and 99.4% of
branches, against 98.0% / 96.7%; the two uncovered lines are release 1.1's. At the top the bench alone gives
86.7% / 100%, as in release 1.1, and coverage is 99.1% / 99.0% against 98.2% / 97.7%.

Not run
-------

- The project's own netlist checks (scan shift, reset, the regional clock monitor on the netlists) run release
  1.1's bench runs and the scan and reset benches; the bypass tests ran on the netlists only in sign-off's
  gatesim (24 of 24 items passed).
- The edge-6 case of the bypass timing, a bypass write on an epoch end, and the first word after a bypass write
  to a paused lane were not tested.
