top-groute-3
============

The released top (release 1.0.2) places 28,715 cells for 10,592 synthesized. We took its database after scan
stitching and ran the detailed placement, clock tree and global route stages again with one change: the
router's repair no longer cures nets that switching neighbours might disturb (the make include's repair setting,
*Tools*, section Notes). Everything else, lanes and views included, was as released.

In the released global route stage, design repair found 3,196 nets that met their limits too narrowly for what
routing might add, 1,361 long wires and 4,555 nets into or over blocks that it wanted with sharper edges, and
inserted 9,188 buffers in 8,017 nets. The router's own lines are quoted in *Tools*, section Notes.

No limit of the design asks for these cures: sign-off checks slew, load and fanout against the kit's limits and
times the layout without coupling. Traced back to the driver of each chain of repair buffers in the released
layout, 2,750 of the top's 11,490 repair buffers started at lane outputs (cap_err 692, ring_out_data 608,
scan_out 524, cap_slope 398, the figure powers 490), 1,119 at SRAM outputs, 2,852 at the lane stages and 1,420
in the capture unit.

With the cures left out, the same stage inserted 11 buffers in 8 nets and setup at global route read +45.4 ps
after repair (hold +10.0 ps).

==================================  =============  ==============
figure at global route              released       cures left out
==================================  =============  ==============
buffers from design repair          9,188          11
placed cells                        28,715         19,840
hold buffers                        5,415          5,065
setup / hold after repair (ps)      -4.3 / +9.8    +45.4 / +10.0
==================================  =============  ==============

In the released layout 2,600 cells of the top stood in the channels (945 in the north channel, 1,142 between the
lanes and 513 at the ends), 2,278 of them on no net with a pin there. With the cures left out the hold buffers
stayed, and 734 cells of the top still stood in the channels at global route, 438 of them between the lanes. Their
causes and fixes are in top-groute-4. This run did not go past global route.