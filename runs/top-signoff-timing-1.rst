top-signoff-timing-1
====================

Sign-off of top-route-2 with ``--only slack,electrical,clocks``, with the lanes timed by their Liberty views.
Slack and electrical passed. The clock check failed on the slew of ten register clock pins at TT::

    PASS  slack        36 of 36 items passed, 239 s
    FAIL  clocks       20 of 22 items passed, 483 s
        fail slew/func/TT: 68.658 ps (at most 60), u_div.jit_epoch[38]$_SDFFE_PP0P_/CLK; 10 of 3595 pins over
    figures: period_ns=0.94118 setup_slack_ns=0.024866 hold_slack_ns=0.003483

The pins sit behind synthesized clock gates whose flops lie far apart, which the tree builder neither copied
nor buffered, and the clock net repair after the tree had used its own length limit. Fix: clock nets longer
than 40 um get buffers.

Unchecked: every other group.
