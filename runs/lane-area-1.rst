lane-area-1
===========

The grade's lane met timing at 833.33 ps but held 5,490 um2 of cells, 63.6% of its fixed core (grade-signoff-1,
review row R1). These runs took the area out of the RTL's arithmetic. Each change kept every register, its width,
reset value and stage, and each was proved equal to the baseline's stitched netlist by the equivalence checker
(exit 0, "EQUIVALENT"). A wrong copy, with the LMS constant 31 changed to 30, was refused ("NOT-EQUIVALENT").
Each build was the lane flow alone at four threads, in a scratch checkout whose floorplan still sized the core
from the synthesized area, so only the cell areas compare.

=======================================================  ==============  ===============  ================
change                                                   synthesized     routed cells     final setup /
                                                         um2             um2              hold ps (flow)
=======================================================  ==============  ===============  ================
baseline (a0d30b2)                                       4,695.6         5,504.4          +6.0 / +9.4
LMS normalization as one right shift of 20 bits          4,634.4         5,417.6          +2.1 / +7.0
one error power and one slope power adder for four       4,526.8         5,334.5          +11.4 / +9.5
differentiator terms without sign extension (not taken)  4,515.6         5,309.9          +12.8 / +5.2
=======================================================  ==============  ===============  ================

By unit, ``u_lms`` fell from 500.2 to 427.9 um2 routed and ``u_epoch`` from 1,377.0 to 1,269.0 um2.

LMS normalization. The gradient was shifted left or right by ``shift`` into a 52-bit word and compared twice
with the 20-bit range. It is now one right shift, by ``31 - shift``, of the gradient set between 31 zeros and
copies of its sign, of the 20 kept bits only. It saturates when the gradient changes sign within the band of
bits that would land from bit 19 to bit 51, toward the sign of the bit that lands at 51. This is the old
52-bit result for every ``shift`` from -32 to 31, beyond the -12 to +19 that the design reaches.

Epoch power sums. Only the rotated sub-ADC's pair of accumulators adds on a clock, so one 48-bit adder of each
kind now takes the accumulator that the rotation selects. The power groups' proof, which compares
``lane_epoch`` with the release before the groups, passed on the new module (``make prove-power-groups``,
PROOF PASS in 1 min 54 s).

The differentiator change gained 11.2 um2 in synthesis and 24.6 um2 routed, half of which looked like the
run-to-run spread of repair, and it was not taken, since the first two had already brought the lane under 62%.

Tried and dropped, in synthesis only: the epoch sums' upper halves with the zero step found without an adder
(-1 um2), the jitter filter's terms in a sign-extension form (+30 um2) and with shared pre-adders of 3x, 5x and 9x
(+20 um2), each rounding of the correction as a tree of its own and one tree per LMS difference (the same
netlist), and a shared cross product in the jitter squarer (no net gain).

On main the two changes were checked again: the new RTL against main's previous lane netlist (EQUIVALENT, 20 s),
and the lane built in release 1.2's outline at 61.6% (5,321 um2 of cells, grade-signoff-2).
