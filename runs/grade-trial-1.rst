grade-trial-1
=============

Trial placements of the lane at 833.33 ps before the grade's RTL and flow were settled. Each run took release
1.2's RTL (the bypass field in the RTL) with the grade's constraints through the lane flow of the time, in a scratch
checkout. The first runs sized the core from the synthesized area; from run 3 on the core was fixed at release 1.2's
1,484 sites by 402 rows. Figures are the flow's own, on its estimate and extraction, not sign-off's.

==========================================================  ============  ==============  ========  ============
run                                                         synth um2     placed WNS ps   final     cells um2
==========================================================  ============  ==============  ========  ============
1. synthesis and layout at 833.33 ps, LVT flops             4,695.6       -72.4           +11.1     5,490
3. synthesis at 941.18 ps, layout at 833.33 ps              4,593.2       -76.6           +12.5     5,508
4. as 3, area recovery after global routing                 4,593.2       -76.6           +4.9      5,497
7. synthesis for area at 833.33 ps                          4,699.7       n/r             +4.0      5,498
8. as 1, flops of all three Vt open to repair               4,695.6       -12.9           +5.5      5,489
9. as 3, flops of all three Vt open to repair               4,593.2       -76.5           +9.0      5,484
==========================================================  ============  ==============  ========  ============

Run 1 missed by 72.4 ps at detailed placement (TNS -710.9 ps). The worst paths ran from ``u_jitter/error`` into
the jitter squarer (``u_jitter_square/product_high``, three of the ten worst), from the differentiator's partial
sums (``u_diff/partial[0][1][8]``) and from the other jitter errors::

    u_jitter/error[12]$_DFF_P_  ->  u_jitter_square/product_high[22]$_DFF_P_   slack -72.4
    u_diff/partial[0][1][8]$_DFF_P_                                           slack -46.3

The tree stage's setup repair then closed the lane from -139.4 ps with +0.6% of area, mostly by 15,318 Vt
swaps. Release 1.1's flow at 941.18 ps had placed at -7.4 ps.

Run 4 added ``repair_timing -recover_power 100`` after repair on global routes: 0.2% of area for 8 ps of slack,
and no change to the final area that counts. Run 7 synthesized with the area goal and came out 4.1 um2 larger.

Run 8 read the SLVT and RVT sequential libraries as well as LVT in every layout stage, so that repair may move a
flop of a critical stage to SLVT. The placed worst slack went from -72.4 to -12.9 ps (TNS -57.0 ps) at the same
area. That landed on main; synthesis still maps flops to LVT.

Whatever the synthesis clock, the routed lane at 833.33 ps took 5,484 to 5,508 um2 of cells, 100 to 125 um2 above
release 1.2's 5,384 um2: a netlist synthesized for 941.18 ps was sized up in placement and repair by as much as
synthesis at 833.33 ps had spent. The utilization gap is therefore one of the RTL's arithmetic, not of the flow's
settings.

Not run here: sign-off, equivalence and the bench; the placed figures of run 7 were not read (n/r).
