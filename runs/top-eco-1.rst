top-eco-1
=========

The routed top of top-route-5, taken through one scripted ECO round (``make top-eco``, stage
``flow/eco.tcl``) and timed with the sign-off parasitics of the partial sign-off run that came before it. The
round writes ``build/cal_top/eco.odb``, ``eco.def``, ``eco.v`` and ``eco.gds``, and the top's sign-off settings
now read ``eco.def`` and ``eco.gds`` in place of the final ones. The lanes and the clock trunk are not edited.

Cause
-----

Sign-off of top-route-5 failed on three small items:

- setup at func SS, -2.5 ps, from ``u_lane1/est_skew[58]`` to ``u_cap.queue_word[186]``, a path of sixteen
  repeaters across the band followed by ``_16708_`` (AO332x1, LVT) and ``_16709_`` (AO221x1, RVT)
- hold at FF in both modes, -0.6 ps, from ``u_in_stage.stage_data[10]`` through one inverter to
  ``u_lane0/in_data[10]``, where the lane's view asks for 72 ps of hold
- clock pin slew at TT, 120.9 ps against 60 ps, on the net ``gated_buffer_4_out``

The slow clock net is driven by a BUFx12f at the north edge (166, 168) and reaches six of its seventeen loads
at the bottom of the band (y of 50 to 52 um), across the lanes. The driver was already the largest buffer, so
the slew comes from the wire and not from drive strength.

Fix
---

- The last three cells on the setup path (``load_slew12257``, ``_16708_``, ``_16709_``) were swapped to SLVT.
  A Vt swap keeps the footprint and the pins, so these cells kept their wires.
- A BUFx2 (RVT) was inserted before ``u_lane0/in_data[10]`` as ``eco_hold_in_data10``. The tool adds a
  counter to the names it is given (``eco_hold_in_data1022905``, net ``eco_hold_in_data1022750``).
- A BUFx12f (``eco_clock_far22906``) now drives the six far flops, so that the long wire from
  ``gated_buffer_4`` carries one pin. The legaliser had no free site at their centre and moved it 24.6 um, to
  (144.7, 46.2).

Every other placed cell was locked during legalisation. The wires of the four nets on the new cells were
removed and rebuilt by the router, which ended with no violation::

    [WARNING DPL-9537] On the routed layout 1 cell(s) moved over 12 rows, eco_clock_far22906 by 24.6 um, ...
    ECO reroute _06021_
    ECO reroute eco_hold_in_data1022750
    ECO reroute gated_buffer_4_out
    ECO reroute eco_clock_far22751
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Results
-------

The ECO figures come from ``build/cal_top/reports/eco_timing.rpt``. Before the edits they use the sign-off
SPEF, and after them the flow's own extraction, which gives a few picoseconds more margin than sign-off.

==============================  ==============  ==============
figure                          before          after ECO
==============================  ==============  ==============
worst setup, ECO session (ps)   -3.1            +16.7
worst hold, ECO session (ps)    -0.6            +6.6
setup to queue_word[186] (ps)   -3.1            +40.4
hold at u_lane0/in_data[10]     -0.6            +13.5
hold at queue_word[186] (ps)    +48.6           +43.7
==============================  ==============  ==============

Sign-off of the ECO layout (``signoff run signoff/cal_top.toml --only slack,clocks,electrical,routing,drc -j 4
--out build/eco/signoff``) gave::

    PASS  electrical   13 of 13 items passed, 341 s
    FAIL  slack        36 of 39 items passed, 342 s
            fail pending/setup/func/SS: nothing fails under the pending row cal_top:slack:setup/func/SS: remove the row
    PASS  routing      5 of 5 items passed, 365 s
    OPEN  clocks       20 of 22 items passed, 561 s
            fail slew/func/TT: 61.646 ps (at most 60), u_div.jit_epoch[29]$_SDFFE_PP0P_/CLK; 5 of 3627 pins over

The slack check fails only on its three pending rows (setup func SS, hold func FF and shift FF), which no
longer match a miss and must be removed from ``signoff/pending``.

==============================  ====================  ====================
sign-off figure                 top-signoff-partial2  top-eco-1
==============================  ====================  ====================
setup, func SS (ps)             -2.5                  +14.5
setup, shift SS (ps)            +213.5                +213.5
hold, func and shift FF (ps)    -0.6                  +0.08
hold, func and shift TT (ps)    +13.5                 +13.8
clock pin slew, TT (ps)         120.9 (11 pins)       61.6 (5 pins)
far capture flops, TT (ps)      250.3                 268.6
electrical                      pass                  pass
routing                         not run               pass
==============================  ====================  ====================

The worst hold is now the lane 3 scan inputs (``scan_in[50]`` to ``u_lane3/scan_in[2]``, +0.08 ps). They
read +0.06 ps before the ECO and were not touched. The six far flops now see their clock 18 ps later at TT,
which sign-off timed without a miss.

Not checked
-----------

- The five pins over the slew limit are on net ``_05682_``, from ``clockgate$_27`` to
  ``u_div.jit_epoch[24]`` and its neighbours, at 61.6 ps against 60. They were most likely among the eleven
  pins before, hidden behind the capture net. Upsizing that gate is the next round.
- The drc check had not finished when this record was written.
- The project's own checks (``make checks``) still read ``final.def`` and ``final.v`` and were not run on
  the ECO layout, nor were equivalence and the full sign-off.
