lane-eco-2
==========

The ECO round as released for 1.2 (``make eco``): the edits and their placement on the database, the router on
the touched nets in a session that holds every other net as a special net, repair on the extracted result, the
router again, and fill with the final database and views.

Held wires
----------

The router's first session stopped on three pins with no access point (``cfg_bypass`` D and SI, and A1 of one
new OAI22), because held wires of neighbours on M1 and M2 lay over them ("Fixed metal ... or neighbours shut
them in"). Nets with a wire or via on M1, V1 or M2 over a new, moved or resized cell are now routed again with
the touched nets: 190 in the first route and 23 in the second.

Repair
------

Slew and load repair ran first on placement estimates, before the first route. There it sized the port buffer
of ``scan_in[0]`` (``input1300``, HB1xp67 to BUFx2), a net that the change does not touch, and hold repair after
the route sized it back. That cell then matched its start state, so its nets were not listed for the second
route, and extraction stopped on ``scan_in[0]``, whose wire ended at the BUFx2's pin. Slew and load repair now
runs on the extracted result, and each session lists the nets of every cell that differs from the state at its
own start.

Fill
----

Sign-off's [frozen] check leaves fill out of its counts, but the round first filled the lane anew. It now puts
back the routed lane's own fillers wherever no cell stands (117,073 of 118,332) and fills only the gaps left.

Result
------

=============================================  =================  ======================================
figure                                         lane-eco-1         lane-eco-2
=============================================  =================  ======================================
cells added / removed                          183 / 15           182 / 15
cells resized / moved (sign-off's count)       2 / 0              23 / 10
existing nets rerouted, not on the lists       89                 0
setup / hold, flow's extraction                -3.0 / -0.5 ps     +10.1 / +9.1 ps
SLVT cells                                     2,432 / 2,432      2,432 / 2,432
lane abstract against release 1.1              equal              equal
=============================================  =================  ======================================

Every net whose wiring differs from release 1.1's is on one of the two routed lists (544 existing nets and the
182 new ones, from a comparison of the two DEFs). A clean clone built release 1.1 and then this round, and its
ECO DEF, GDS, abstract and views were equal byte for byte to the workspace's.
