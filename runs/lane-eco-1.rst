lane-eco-1
==========

The first ECO round on release 1.1's routed lane (commit 2a0027a): the edits from the patched RTL's synthesis,
then repair, legalization and the router, all in one session on the database, followed by sizing and hold
repair on the extracted result and a second route of what repair touched.

Edits
-----

``scripts/eco_patch.py`` paired 6,779 registers by name and found 52 that only the reference has: the 48
``sample_late`` registers, ``cfg_bypass``, ``copy_bypass`` and bit 1 of ``request_data`` and ``exec_data``
(release 1.1's synthesis had removed both as unread). The data cones of 48 ``out_data`` registers and of bit 1
of ``ring_out_data`` reach an added register and were copied. Of the copied gates 128 had no routed twin and
were added. The fifteen gates of the node's old cone of ``ring_out_data[1]`` (``u_ring/u_node/_0537_`` to
``_0551_``) lost every load and were removed. A first version of the sweep also removed the port buffer
``input1261`` of ``ring_in_data[1]``, because it did not count the loads that the new cells put on routed nets.
The sweep now counts them, and the buffer stays.

Router
------

The router rerouted 399 existing nets, of which 89 had no pin changed and were not on the list of touched nets,
among them the clock leaves ``clknet_leaf_127_clk_smp`` to ``clknet_leaf_132_clk_smp`` and
``clknet_leaf_11_clk_ring``. The router rips up neighbours of the nets that it routes, so routing in the
database cannot keep the rest of the lane's wiring.

Timing on the flow's extraction after the first route:

==========================================  =============================================================
path                                        slack
==========================================  =============================================================
``g_correct[2].u_correct/corrected[2]`` to  -3.0 ps setup at SS. The inverter after the corrected register
``error_early[2][14]``                      (``_5776_``, INVx1) now also drives the copied output mux, and
                                            its slew rose to 166 ps.
``scan_in[0]`` to the SI of                 -0.5 ps hold at FF, a port path on a leaf that took new sinks
``u_epoch/slope_acc[0][40]``
==========================================  =============================================================

Fix
---

The round was split into sessions (``eco.mk``, lane-eco-2). The router now runs in a session of its own that
holds every other net as a special net, and setup repair sizes cells on paths under 12 ps of slack.
