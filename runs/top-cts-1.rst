top-cts-1
=========

First clock tree of the top with the scripted trunk: root, the six gates and their enable flops at the south
centre, three BUFx12f in each lane branch, and delay chains of 6, 7 and 7 BUFx4 in front of the top, capture
and trim trees. Every net below those roots, including each net behind a synthesized clock gate, went to the
tree builder as its own net.

The trunk itself matched: the four lane pins arrived within 1.7 ps of each other at SS (167.1 to 168.8 ps).
The regions did not. Each gated net got a tree of its own that was not balanced against its parent, and the
chains were too long, so the capture flops arrived about 150 ps after the lane flops at FF, and hold repair
padded the lane outputs into the capture registers::

    16.79 ^ u_clk.u_root.u_buf/Y      93.32 ^ u_lane1/clk_smp         (FF, launch)
    139.00 ^ delay_capture_6/Y        252.65 ^ clockgate$_150/GCLK
    329.17 ^ u_cap.hist_data_slope[125]$_DFFE_PP_/CLK                  (FF, capture)
    [INFO RSZ-0032] Inserted 4329 hold buffers.

Fix: only the region roots and clk_ring go to the tree builder, which then balances the flops behind the
synthesized gates against the rest, and the chains were cut to 3, 3 and 6 cells. The results are in top-cts-2.

Unchecked: routing and extraction (the figures rest on placement estimates and on the lane's first timing views).
