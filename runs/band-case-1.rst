band-case-1
===========

The band case of ``tests/cases`` (``tests/cases/gen_band.py``, section The band case of the cases' README) in the
main bench of both grade designs, as ``+test=jitter +case=band``, in the place of the ring run at 9.9 ns with
spread, which moved to the extra benches. Sign-off allows twelve runs in a bench, and the bench had twelve. The
workspace runs below read the RTL and the bench only, and none was recorded. Nothing of the RTL, the constraints,
the flow or the layouts changed.

First case (5e06099)
--------------------

Sweeps bits 1 to 27 of the band in every sub-ADC, both signs; 11,305 clocks.

- The locked bench, as sign-off built it for the grade's top (``build/signoff/cal_top_4g8/bench``), passed
  ``+test=jitter +case=band`` on the RTL in 0.72 s.
- The same bench built with top mutant 10 of the grade's draw (``u_lane2.u_lms.change[116]`` stuck at 0: bit 20
  of sub-ADC 0's sign changes cut from lane 2's band check) failed it, 1,055 errors, the first::

      ERROR at 6426.595 ns: lane 2 output 5907: got ffb 000 000 000, expected ffc 000 000 000

- ``signoff run signoff/cal_top_4g8.toml --only mutants --release`` is refused by sign-off (``SIGNOFF ERROR: a
  release runs every check: drop --only``), so the mutant runs went without ``--release``; sign-off's note gives
  the figure by the design's own bench alone, which is what binds at a release.
- Top (``--only mutants -j 6``, 629 s): all 93.3% (28 of 30), 86.7% by the bench alone (26 of 30), against 85%;
  control 95% / 95%. Mutant 10 is caught by the band run::

      10,all,caught,"test=jitter,case=band","rtl/lane/lane_lms.sv:62: u_lane2.u_lms.change[116] stuck at 0 in 'change[k] & band', ..."
      note all: 86.7% by the design's own bench alone, which is what binds at a release

  No other survivor of the draw was caught: 0 and 19 fall to the regional clock monitor alone, 8 and 9 to CI's
  proofs, as in release 2.0.
- Lane (``--only mutants -j 6``, 300 s): all 96.7%, control 90% (85% by the bench alone), the same survivors as
  release 2.0 (10, 97 and 104, and 106 killed only by the figure monitor). The band case kills none of them.

Second case (de233b5)
---------------------

Adds bit 28 (large estimates driven by single full-scale samples, then a product of each sign on each sub-ADC at
shift -8); 13,609 clocks, 52 epochs. The generator's sweep finds, in every sub-ADC and for both signs, a permitted
product whose only sign change in the band lies at each of bits 1 to 28. The eight bit-28 products are
-168,375,900 to -142,126,600 and +141,957,200 to +175,590,800.

- The RTL bench passed the case in 0.82 s.
- A copy of the RTL with bit 28 cut from every sub-ADC's band check (``change[k][28] = 1'b0`` after the change
  vector, in ``lane_lms``), run with the simulator and the regional clock monitor, failed it, 1,460 errors, the
  first::

      ERROR at 11337.130 ns: lane 0 output 11805: got 7ff 471 349 bc9, expected 7ff 48c 371 b78

  The unchanged RTL in the same run passed.
- The bench built with top mutant 10 failed it, 1,781 errors, the first at lane 2 output 5,907 as above.
- Lane (``--only mutants -j 4``, 399 s): all 96.7% (29 of 30), 96.7% by the bench alone; control 90%, 85% by
  the bench alone; survivors 10, 97 and 104, and 106 caught by the figure monitor alone (``cal_top_figures_tb``).
  Mutant 23 (the slope accumulator's reset) is again replaced as equivalent.
- Top (``--only mutants -j 4``, 880 s, beside two other runs): all 93.3% (28 of 30), 86.7% by the bench alone
  (26 of 30); control 95% / 95%. Mutant 10 is again caught by ``test=jitter,case=band``; survivors 8 and 9 (CI's
  proofs), 0 and 19 caught by the regional clock monitor alone, control survivor 109, as with the first case.

Both cases were rebuilt from the generator a second time into another folder and came out byte for byte the same.

The sub-ADC of mutant 10
------------------------

Release 2.0's records read ``change[116]`` as bit 20 of sub-ADC 3. The change vector is an unpacked array of four
32-bit words, which the mutant tool flattens with element 0 in the top word, so bit 116 is bit 20 of sub-ADC 0. The
lane model agrees: on the band case, cutting bit 20 of sub-ADC 0 alone gives the bench's first error exactly
(output 5,907 of lane 2 reads ``ffb 000 000 000`` for ``ffc 000 000 000``), and the same cut in sub-ADC 1, 2 or 3
first differs at output 6,181, 5,907 (``ffd``) or 5,651. The records of this release name sub-ADC 0.

The steering products read the estimates before the updates of the two products ahead of them have landed, so a
run of them overshoots. The epoch of steering before the bit-28 epochs took the largest estimate from 2,533 to
5,169 (through 9,940), not near zero. The largest estimate anywhere in the case is 30,361, in epoch 52, and the
model refused no update.
