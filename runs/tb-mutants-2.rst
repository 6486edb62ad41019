tb-mutants-2
============

The first top run of sign-off's mutants check caught 21 of 30 mutants in its draw over all modules (bar 26),
and the lane's left survivors in the ring node, the lane registers and the LMS stage. The bench was
strengthened from the specification: the four converters now get different cases, so a swap between lanes
shows, every history-buffer address is read back after reset, and the RUN bit, the ring handshake and the
snapshot registers are checked where the specification gives their effect at the ports. No RTL changed.

===================  ==================  ============
check                before              after
===================  ==================  ============
top, all / control   70% / 95%           87% / 100%
lane, all / control  90% / 70%           93% / 80%
bench, coverage      pass, pass          pass, pass
===================  ==================  ============

The top still leaves survivors, among them capture.sv:150 (reset value of ``u_cap.hist_enable_slope``),
ring_node.sv:235 (``!settle`` stuck at 1 in the lane's acknowledge) and jitter_divider.sv:195
(``divide_index[3]`` inverted). They want better tests in the next round.
