abstract-1
==========

The grade's first layout in release 1.2's outlines and pins. Until now the floorplan sized the lane's core from the
synthesized area and let the pin placer choose every position, so each new netlist gave another outline and other
pins. The grade's lane synthesizes to 4,695.6 um2 (31,485 cells), and the old rule would have given it a core of
8,956 um2 in place of release 1.2's 8,698 um2. With the drop-in requirement that is no longer allowed.

The floorplan now reads each level's pin table (``flow/pins``, from release 1.2's routed DEFs by
``scripts/pin_table.py``), takes its die, core and rows and places every signal pin fixed with its layer and shape.
The top's outline is still derived from the lane and the channels, and the stage stops unless that equals the table.

Runs
----

We built the lane with ``make lane-gds`` (3 min 53 s at four threads) and the top with ``make top-gds top-eco``
(3 min 36 s at eight), then ran ``make check-abstract``, ``make check-abstract-negative``, ``make ci-floorplan``,
``make ci-top-floorplan`` and ``make check-layout``. All of them passed. The abstract check's summary::

    abstract build/cal_lane/cal_lane.lef: equal to tests/abstract/cal_lane_flow.txt in every item (1111 lines)
    abstract build/handoff/cal_lane.lef: equal to tests/abstract/cal_lane_handoff.txt in every item (1111 lines)
    abstract build/handoff/cal_top.lef: size 352.026 x 170.91 um, 802 pins (800 signal, 2 supply), OBS on 15 layers (LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP)
    abstract build/handoff/cal_top.lef: equal to tests/abstract/cal_top_handoff.txt in every item (1722 lines)

The three LEFs are also equal byte for byte to release 1.2's. Its negative run moved ``in_data[0]`` by 1 um::

    ABSTRACT CHECK FAILED pin moved: pin in_data[0] differs: has cal_lane pin in_data[0] port 0 M5 rect 55384 0 55408 84, the reference cal_lane pin in_data[0] port 0 M5 rect 54384 0 54408 84

The pin table written again from the lane's ``final.def`` and from the top's ``floorplan.def``, ``detail_place.def``,
``final.def`` and ``eco.def`` equals the committed one in die, core, rows and every signal pin, and every pin has
release 1.2's direction. The four lanes and nine SRAMs stand where release 1.2 had them. The floorplan's own
checks were each run once on a bad input in a scratch copy of the flow, and each stopped the stage: a table
without ``in_data[0]``, a pin 1 nm wider than placed, a table of 1,483 sites, and the top with 5.5 um channels.

Lane layout checks::

    slvt: 2848 of 33769 cells, 8.4% (limit 32%)
    utilization: 63.7% of 8698.0 um2
    pin edges: 496 pins checked
    layout checks passed: cal_lane

Result
------

=======================================  ========================  ========================
figure                                   release 1.2               abstract-1
=======================================  ========================  ========================
lane die / rows                          81.216 x 109.62 um,       equal
                                         1,484 sites x 402 rows
top die / rows                           352.026 x 170.91 um,      equal
                                         6,479 sites x 625 rows
signal pins, lane / top                  532 / 800                 equal in layer and shape
lane abstract, flow and hand-off         (reference)               equal
top hand-off abstract                    (reference)               equal
lane cell area / utilization             5,384 um2 / 62.4%         5,537 um2 / 63.7%
lane projected at the floorplan check    not recorded              65.0% (62% within 4 points)
lane setup / hold, flow's extraction     +10.1 / +9.1 ps at        +5.8 / +9.4 ps at
                                         941.18 ps (lane-eco-2)    833.33 ps
top setup / hold, flow's extraction      not recorded              +44.0 / +10.4 ps
=======================================  ========================  ========================

Not checked here: sign-off of either level, the hand-off's timing models, SPEF and their checks, flat timing and
the scan and reset checks. Every pin is now placed fixed, where the pin placer had left all but ``clk_smp`` as
placed, so the DEFs differ from release 1.2's in that word alone. The top's global route ended with 129 tracks
over the adjusted capacity on M2, M4 and M6, and the router then finished with no violations. We did not look
into it.
