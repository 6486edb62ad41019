handoff-4
=========

Release 1.1 rebuilt both levels, so the hand-off views were written again. ``make handoff`` ran on the layouts
of release 1.1, the lane of lane-release-4 and the top of top-release-4, which the clean clone of be71054 rebuilt
byte for byte. No flow, script or constraint has changed since be71054. The SPEF comparison read the parasitics
of those two release runs (``build/signoff/cal_top`` and ``build/signoff/cal_lane``, the defaults of
``handoff.mk``). The make wrote the GDS, both abstracts, the twelve models with the six chip-level SDC files and
all 30 compare sessions again. The netlists and SPEF files were up to date from an earlier make on the same
layouts, whose hashes had not changed, so they were not written again.

Every check passed. The GDS compare printed nothing, and no session log holds an STA warning for an object not
found, so the chip-level constraints read clean. Each of the twelve models printed ``LIBERTY PINS PASSED``
against its abstract (800 pins at the top, 532 at the lane). The other verdict lines of the make output::

    lef: build/handoff/cal_top.lef against build/handoff/cal_top.gds: outline 352.026 x 170.91 um, 800 signal
        and 2 supply pins, 802 labels
    LEF CHECK PASSED
    lef: build/handoff/cal_lane.lef against build/cal_lane/final.gds: outline 81.216 x 109.62 um, 532 signal
        and 2 supply pins, 534 labels
    LEF CHECK PASSED
    scan: lane 6779 flops on 16 chains, top 4303 own flops on chains 64 to 71, 72 top chains traced, lengths
        275 to 589
    SCAN CHECK PASSED
    spef: 17334 nets in common, total capacitance +0.00%, total resistance +0.00%, median net capacitance
        0.00%, largest capacitance difference +0.000 fF on _00001_
    SPEF CHECK PASSED
    spef: 36293 nets in common, total capacitance +0.00%, total resistance +0.00%, median net capacitance
        0.00%, largest capacitance difference +0.000 fF on _0001_
    SPEF CHECK PASSED
    LIBERTY CHECK PASSED func_SS
    LIBERTY CHECK PASSED func_TT
    LIBERTY CHECK PASSED func_FF
    LIBERTY CHECK PASSED shift_SS
    LIBERTY CHECK PASSED shift_TT
    LIBERTY CHECK PASSED shift_FF
    LIBERTY CHECK PASSED cal_lane func_SS
    LIBERTY CHECK PASSED cal_lane func_TT
    LIBERTY CHECK PASSED cal_lane func_FF
    LIBERTY CHECK PASSED cal_lane shift_SS
    LIBERTY CHECK PASSED cal_lane shift_TT
    LIBERTY CHECK PASSED cal_lane shift_FF
    MODE CHECK PASSED cal_top SS
    MODE CHECK PASSED cal_top TT
    MODE CHECK PASSED cal_top FF
    MODE CHECK PASSED cal_lane SS
    MODE CHECK PASSED cal_lane TT
    MODE CHECK PASSED cal_lane FF
    LIBERTY CHECK PASSED cal_lane views func_SS
    LIBERTY CHECK PASSED cal_lane views func_TT
    LIBERTY CHECK PASSED cal_lane views func_FF
    LIBERTY CHECK PASSED cal_lane views shift_SS
    LIBERTY CHECK PASSED cal_lane views shift_TT
    LIBERTY CHECK PASSED cal_lane views shift_FF

The figures are the same in func and shift. The lane's views are now the only set, read by the top's layout
stages as well as its sign-off, and they give the same figures as the lane's hand-off models.

================================================  ==================  ==================
figure                                            release 1.0         handoff-4
================================================  ==================  ==================
top models, all but trim_data and resets, SS      -1.6 to 0.0 ps      -1.2 to 0.0 ps
top models at trim_data, SS / FF                  -41.3 / -22.9 ps    -40.0 / -21.6 ps
lane models and lane views, SS                    -1.5 to +0.7 ps     -1.7 to +0.9 ps
lane models and lane views, FF                    -1.0 to +0.7 ps     -1.1 to +0.8 ps
func against shift, top / lane, SS                0.44 / 0.21 ps      0.49 / 0.19 ps
clk_smp register latency, SS, early / late        258.3 / 306.8 ps    235.5 / 280.3 ps
clk_ring register latency, SS, early / late       223.4 / 265.7 ps    243.9 / 289.2 ps
scan chain lengths                                275 to 589          275 to 589
================================================  ==================  ==================

The release 1.0 column holds the figures of handoff-2, with the lane views of handoff-3. The largest model
difference is still at trim_data, 40.0 ps more pessimistic than flat timing at SS (``trim_data[132]``, setup,
falling edge), inside the 45 ps allowed. The lane's largest is -1.7 ps at ``ring_out_data[28]`` (setup, rising
edge, SS). The largest func-against-shift difference, 0.49 ps, is the late clock tree path of clk_smp in the top's
SS models. At SS the mean latency of the top's clk_smp registers fell by 22.8 ps early and 26.5 ps late, and
that of its clk_ring registers rose by 20.5 and 23.5 ps, so the chip-level constraints moved with them.

``make handoff-pin-map`` then rewrote the pin map of ``doc/integration.rst``. The ring pins on the west edge and
the scan pins on the east edge all lie below y = 55.1 um. The supply pins are 45 VDD and 56 VSS fingers, 2 um
wide, where the old map listed 22 shapes of 1.6 um for each rail.

Not run: ``make handoff-negative``, so the checks were not shown refusing bad inputs on these views.
``make trunk-plan`` was not run again, since trunk-plan-3 read the same netlists and SPEF files. The port-by-port
comparison of flat timing with sign-off's port slacks (trunk-plan-2 against top-slack-1) was not repeated, and
sign-off was not run. The README's hand-off paragraph was not updated and still gives the figures of handoff-3.
