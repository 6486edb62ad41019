lane-signoff-timing-1
=====================

Sign-off of the first routed lane (lane-route-1) with ``--only slack,electrical,clocks``, from the routed DEF,
at SS and FF in both modes with its own extraction. All three groups passed, and its slack agreed with the
flow's own extraction within 5 ps (setup +29.3 against +24.1 ps, hold +7.7 against +8.1 ps)::

    PASS  electrical   13 of 13 items passed, 226 s
    PASS  slack        30 of 30 items passed, 226 s
    PASS  clocks       16 of 16 items passed, 460 s
    figures: period_ns=0.94118 setup_slack_ns=0.029336 hold_slack_ns=0.007747

No fix followed. The run showed that the flow's 10 ps hold margin at FF leaves about 8 ps at sign-off, so the
margin stays.

Unchecked: every other group (the whole run is lane-signoff-full-1), and the layouts after the lane RTL grew.
