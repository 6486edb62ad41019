top-groute-4
============

After top-groute-3 the top still took about 5,000 hold buffers and left 734 cells in its channels. These runs
found the causes one group at a time, each judged at global route and the last ones routed. All ran on the
lane of lane-route-3 (the power-gated RTL), except the first two, which read the released lane.

Hold buffers by the pin they end on, at the global route of top-groute-3::

    glue:A 1556      u_in_stage:D 626   u_ring:SI 486   u_div:SI 471   u_trim:D 373
    u_cap:SI 244     u_ring:D 202       SRAM wd_in about 620 more through the 1,556 above

Causes and fixes
----------------

- Scan inputs (about 1,500). The chains were stitched by location before the clock tree, so neighbours in a chain
  hung on different leaves, gated branches and delay buffers, whose arrivals differ by up to 60 ps. Each chain is
  now stitched again once the tree is built, along the tree, latest branch first (``flow/scan_order.tcl``). At
  the top's global route the buffers on scan inputs fell from 1,815 to 155, and in a lane from 1,084 hold buffers
  to 203.
- History SRAM data pins (about 1,100). Each SRAM clock pin was fed from a leaf net of the capture tree, one
  buffer after the capture flops, and the SRAMs want 50 ps of hold. The pins are now fed from the net above the
  leaf, and the registers that launch into the SRAMs and into the trim registers are held to a floor 15 ps under
  the latest lane flop (``flow/cts.tcl``, EARLY AND LATE SINKS). The trim registers' data pins fell from 366 to
  31 hold buffers with the floor alone.
- Padding beyond the margin (about 1,400). The router's hold repair also pads ends that meet the flow's 10 ps
  margin, for coupling and variation, and more so under deliberate skew (*Tools*, section Notes). At one global
  route it found 19 ends that missed and inserted 755 buffers. Hold repair now pads only the ends
  that miss the margin (the make include's hold option). On the same database the hold buffers fell from 1,236
  to 382 and the hold slack stayed +10.1 ps.
- Delay cells. The kit's HB delay cells give about three BUFx2 of delay in one cell. Freed for every step, they
  also took the place of port buffers and slew repeaters, and a path from ``in_data[48]`` through two of them
  read +3.0 ps at global route and +59.4 ps extracted. As input port buffers (HB4) on purpose they drove 30 to
  40 fF at 555 ps and left the routed top at -200.4 ps. They are now free for hold repair alone.
- Channels. The placer filled the channels with repair buffers and ring registers. The channels are now fences
  that hold only taps (``flow/place.tcl``). With the port buffers of the north, west and east edges inside the
  fences, the router put repair buffers behind them into the fences too, found no room, and took back a whole
  repair (*Tools*, section Notes). That left the scan enable tree at 1.75 ns of slew. The west and east pins now stand beside the band, so
  their port buffers stand there too. The north pins' port buffers join the north fence, and repair leaves
  them, their nets and the ring hops from lane to lane as they are, so it never looks for room in a channel.
  A first layout left the north outputs with no port buffer of the top, which sign-off's electrical check
  refused in the first release run of the top (top-release-4a)::

      fail port_buffers: 196 ports meet logic with no buffer or pad between: out_data[0], out_data[100], ...

- Hold margin. With hold repaired only where it misses the 10 ps margin, the scan inputs into lane 3 met hold
  by 10.1 ps on global routes and by 1.4 ps extracted (``u_lane3/scan_in[3]``, FF). The top's margin is now
  15 ps, which took the hold buffers from 794 to 1,250 and left 8.0 ps extracted.

Runs
----

Cells, hold buffers and slack of the top at global route (setup / hold after repair), and after routing where
the run went that far. Block skew is the clock tree stage's estimate at SS.

========================================  ========  ========  =============  =============  ==========
run                                       cells     hold      global route   routed         block skew
========================================  ========  ========  =============  =============  ==========
fences with port buffers, views, HB free  16,525    3,163     +25.3 / +10.0  not routed     not shown
late floor 15 ps under the lanes          16,535    2,981     +11.4 / +10.0  not routed     not shown
late floor 45 ps, HB4 input buffers       16,138    2,645     +42.4 / +10.0  -200.4 / +8.5  not shown
HB cells in every repair                  not read  not read  +8.8 / +10.0   +52.9 / +9.2   not shown
chains along the tree, new lane           16,251    2,188     -21.7 / +10.1  +22.8 / +10.1  not shown
hold repair of misses only (scratch)      15,153    382       -72.5 / +10.1  -55.4 / +7.9   95.1 ps
fences of taps only, north outputs bare   13,735    365       +69.1 / +10.1  not routed     66.0 ps
the same, routed (lane 0.45% larger)      13,931    679       +27.6 / +10.0  +30.6 / +6.2   72.5 ps
lane outline as released                  14,103    794       +73.3 / +10.0  +74.0 / +7.8   78.0 ps
north port buffers in their fence         not read  not read  +49.6 / +10.1  +58.5 / +1.4   not shown
hold margin 15 ps (release 1.1)           14,784    1,250     +49.2 / +15.0  +58.4 / +8.0   70.0 ps
========================================  ========  ========  =============  =============  ==========

The scratch run with the hold option also had the top's region delays two buffers shorter, which moved the port
registers 40 ps earlier and left the north outputs 55 ps short, so those delays stay as they were.

The routed top with fences of taps only came out on a die of 352.67 x 171.45 um (60,465 um2), because the lane,
sized from its synthesized area, had grown by 0.45% with the power gates. The lane's growth from synthesis to
routing is now 18.3% (lane-route-3), so its tree and repair share is 7.5% in place of 8%, which gives the
released lane outline and the released die of 352.03 x 170.91 um.

In the run with the released lane outline the global route and extraction agreed on the worst setup slack within
0.7 ps, and in the last run within 9.2 ps. On the 102 endpoints that both list among their worst 30 groups in the
run with chains along the tree, most agreed within 5 ps. The long nets from the lane stages to the log queue and
the divider read up to 62 ps worse on global routes, with 20 to 35% more wire capacitance than extracted
(``rebuffer10381``: 34.8 fF estimated, 28.6 fF extracted). That keeps them apart.

Not checked here: sign-off. The routed figures are the flow's own extraction.
