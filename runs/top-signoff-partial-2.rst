top-signoff-partial-2
=====================

The first whole top run (top-signoff-full-1) missed setup by 87.4 ps at SS on a path from lane 3's
``fig_epoch`` pins through the capture region's epoch-end comparison to the capture gate's enable flop at
the centre of the die, about 20 cells of logic after a 300 um wire. The comparison needs no answer in the
same cycle, because ``est_skew`` holds for a whole epoch, so commit 6d41928 registers the four epoch counts
on the root clock before the comparison. The top was then rebuilt from synthesis to GDS (``make top-gds``,
6 minutes, layout top-route-5) and timed by sign-off with
``--only slack,clocks,electrical,ir,structure,crossings,levels``::

    PASS  structure    7 of 7 items passed, 54 s
    PASS  crossings    6 of 6 items passed, 175 s
    PASS  electrical   13 of 13 items passed, 282 s
    FAIL  slack        33 of 36 items passed, 283 s
        fail setup/func/SS: -0.002481 ns, u_lane1/est_skew[58] to u_cap.queue_word[186]$_DFFE_PP_/D; 1 of 8590 endpoints
        fail hold/func/FF: -0.0006 ns, u_in_stage.stage_data[10]$_DFF_P_/QN to u_lane0/in_data[10]; 1 of 7925 endpoints
    FAIL  clocks       20 of 23 items passed, 544 s
        fail slew/func/TT: 120.88 ps (at most 60), u_cap.hist_data_err[91]$_DFFE_PP_/CLK; 11 of 3627 pins over
        fail drop/VDD: 3.1899 % (at most 1.5), 22.3 mV at u_lane1 (132.336, 109.914)
        fail drop/VSS: 3.8001 % (at most 1.5), 26.6 mV at u_lane3 (304.608, 109.914)

The structure and crossings failures of the first run are gone: the lockup latches and the top's crossings
are now listed in the configuration. ``levels`` found the earlier lane run, which was made before the
top's RTL change; the lane's passing run lane-signoff-record-1 ended after this run.

======================  ===================  =====================
figure                  top-signoff-full-1   top-signoff-partial-2
======================  ===================  =====================
setup WNS, SS (ps)      -87.4 (68 endpoints)  -2.5 (1 endpoint)
hold WNS, FF (ps)       +8.2                 -0.6 (1 endpoint)
clock-pin slew, TT      69.3 ps, 16 pins     120.9 ps, 11 pins
static drop VDD / VSS   3.19% / 3.80%        3.19% / 3.80%
structure, crossings    fail, fail           pass, pass
======================  ===================  =====================

Unchecked in this run: the function group, the decks, power and the rest, which top-signoff-full-1 ran on the
previous layout. The remaining setup and hold misses are for an ECO stage on the routed database; the clock-pin
slew and the drop are open.
