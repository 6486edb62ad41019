top-route-4
===========

The top with the length-based clock repair replaced by one buffer for each synthesized gate whose flops
spread over more than 60 um (ten gates at the top, none in the lane), on the lane and top RTL of the time
(``DIFF_TAPS`` 7). The router closed with no violation. All own checks passed except one flat timing run::

    wide gated nets buffered: 10
    [INFO DRT-0199]   Number of violations = 0.
    flat timing passed (func FF): setup 241.5 ps, hold 8.4 ps, block skew 67.4 ps, trunk spread 5.3 ps
    flat timing passed (shift SS): setup 437.5 ps, hold 22.2 ps, block skew 83.6 ps, trunk spread 7.5 ps
    FLAT CHECK FAILED (func SS): flat timing: setup -98.3 ps, hold 22.2 ps
    SCAN SHIFT PASS: cal_top, 72 chains, 534 cycles
    RESET KNOWN PASS: 1600 samples of out_valid, ring_out_valid, clk_trim_out and trim_data

The setup miss is new logic in the top RTL: the worst path runs from ``u_lane1/fig_epoch[7]`` (the lane's
output 396 ps after its clock pin) through about twenty cells of the sequencer to the D pin of
``u_clk.capture_enable``. The clock tree costs it nothing, since the enable flop's clock arrives 157 ps after
the lane's pin. It is left to the RTL, where the compare can take a register.

=========================  ============  ============
figure                     top-route-3   top-route-4
=========================  ============  ============
rest of the top, SS (ps)   350 to 543    308 to 378
capture, SS (ps)           322 to 632    301 to 385
block-wide skew, SS (ps)   310.2         83.6
lane pin spread, SS (ps)   not kept      7.5
flat setup, func SS (ps)   -12.9         -98.3
flat hold, FF (ps)         not kept      +8.4
router violations          0             0
=========================  ============  ============

Unchecked here: TT in flat timing (sign-off times TT with the lanes' views), and sign-off of this layout (see
the sign-off records that follow).
