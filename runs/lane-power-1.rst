lane-power-1
============

The lane's power groups (plan, Changes after the freeze) were checked on the RTL of commit 9cf60e9 against the
released RTL of ba7e8e8, before any layout.

Bench. ``signoff run --only design,bench`` passed at both levels (lane bench 16 of 16 items, top 16 of 16), with
16 samples a clock and a loop of 19 clocks. ``make clock-rule`` passed all twelve runs on the RTL, and the
monitor's edge counts of the pause run equal those of release 1.0.2 (lane 0: 3,197 edges required, 1,320
barred, 308 not judged).

Old against new. A miter of the released ``lane_epoch`` (with its ``lane_sum``) against the new one, on the same
free inputs, with every register of both copies free at the start, a reset of at least four clocks and then a
free reset input, asserts all nine outputs of ``lane_epoch`` equal from the fourth clock on. The rest of the lane
is unchanged.

- Bounded, 45 clocks (41 compared): ``DONE (PASS, rc=0)`` in 7 min 5 s.
- k-induction, depth 6: ``successful proof by k-induction``, ``DONE (PASS, rc=0)`` in 62 s. The induction
  carries invariants that tie the two copies together (equal shared registers, equal rotation tags and slope
  squares where a word counts, equal totals whenever ``pending_shift`` is set, and the figure registers equal
  to the hold registers at the last select while ``fig_refresh`` is low), each asserted and proved, not assumed.
- The same miter with ``fig_refresh`` stuck at 0 failed the bounded proof at step 4 on ``fig_err_pow`` and
  ``fig_slope_pow``, and failed the induction.
- No bounded run of 45 clocks reaches an epoch end (the shortest epoch is 256 counted words), so the epoch-end
  paths rest on the induction. A copy with only the epoch-end refresh missing left the induction undecided
  (``DONE (UNKNOWN, rc=4)``), with no trace. A simulation of both copies side by side in Verilator, 3 seeds of
  400,000 clocks with 494 epoch ends and 284 resets of 1 to 6 clocks from random starts, found no clock where
  they differed.

The miter, its proof files and the side simulation were run outside the repository and are not part of CI.

In the repository. We rebuilt the proof as ``make prove-power-groups`` (``tests/lane/prove_power_groups.py`` and
the miter ``tests/lane/power_groups_miter.sv``), a step of CI's proof group. It reads ``lane_epoch.sv`` and
``lane_sum.sv`` of ba7e8e8 with git, renames their modules and proves all nine outputs equal from the fourth clock
on, with the same start and resets as above. It is a k-induction of depth 6 on z3, with the invariants above
asserted and one more: the induction may start on the last clock of the first reset with the figure registers
anywhere, so ``fig_refresh`` is also asserted set through that reset. The control is the new module with the
reset term of ``fig_refresh`` removed (lane mutant 106), and the target passes only if it ends in a
counterexample that shows ``fig_err_pow`` and ``fig_slope_pow`` differing. A shallow clone has no ba7e8e8 and
fails the target.

=====================================  ============================================================  =====
copy of ``lane_epoch``                 verdict                                                       time
=====================================  ============================================================  =====
current                                ``successful proof by k-induction``, ``DONE (PASS, rc=0)``    91 s
``fig_refresh`` without ``rst``        ``DONE (FAIL, rc=2)``, ``fig_err_pow`` and ``fig_slope_pow``  3 s
                                       differ at step 4
``fig_refresh`` without ``epoch_end``  run by hand: ``DONE (UNKNOWN, rc=4)``, the induction fails    381 s
                                       on ``fig_slope_held`` with no trace from the start
=====================================  ============================================================  =====

The whole target took 96 s on this machine (109 s in an earlier run). ``make ci`` of e8bfcbe in the workspace
passed (15 passed, 0 failed, in 559 s), with 105 s for this step. The proof group now ends last, 13 s after the
top's function group. Not run or changed:

- The bounded run of 45 clocks is not part of the target. On the miter before the reset invariant was added, z3
  reached clock 21 in 25 min and ABC's ``bmc3`` clock 22 in 15 min. Where the induction passes it adds nothing,
  because the induction holds at every depth.
- With z3's default state encoding the induction was still undecided after 15 min, so the proof uses the
  bit-vector encoding (``--stbv``).
- The epoch-end refresh is still shown by the induction alone, as above.

Equivalence. ``make ci-equivalence`` on the stitched netlist of the new RTL: ``No difference was found``,
``EQUIVALENT (exit 0)``, 395 compare points, with registers free and ``scan_en`` held at 0.

Coverage and mutants (``signoff run --only coverage,mutants -j 4``):

=================================  =====================  ===================================
figure                             release 1.0.2          this RTL
=================================  =====================  ===================================
lane mutants, all / control        96.7% / 90%            93.3% / 85% (28 of 30, 17 of 20)
lane coverage, lines / branches    98.0% / 96.6%          98.0% / 96.7%
top mutants with the extra bench   93.3% / 100%           93.3% / 100%
top coverage, lines / branches     98.2% / 97.6%          98.2% / 97.7%
=================================  =====================  ===================================

The draw follows each expression's text, so the new code drew new mutants. Two of them survive:

- Lane 3, ``lane_epoch.sv`` line 142, bit 45 of ``slope_sum`` stuck at 0. A slope square is below 2^28 and an
  accumulator adds at most 2^14 of them in an epoch, so the bit is never set. ``tests/lane/prove_slope_bound.py``
  proves that in CI.
- Lane 106, ``lane_epoch.sv`` line 231, ``rst`` stuck at 0 in ``fig_refresh <= rst || epoch_end``. The figure
  registers then keep their power-up or last value through a reset until the select changes or an epoch ends.
  That is a difference at the lane's pins. The top's divider reads a figure only after an epoch end, so no run
  of the top's bench shows it, and the bench is locked. The case that would catch it, a figure read after a
  reset with no epoch end and the select unchanged, is listed and not written.

Lane 25 (``lane_epoch.sv`` line 152, the slope accumulator's reset stuck at 0) was replaced by sign-off as
proved to change no output. It does change the outputs when a reset comes in the middle of an epoch, which the
side simulation showed from zero starts. Sign-off's proof starts from zeros and apparently never applies a later
reset. This is listed as a weakness of that proof.

The top mutant 110 (``fig_sel != fig_sel_last`` stuck at 1) was proved to change no output, as expected: it loads
the figure registers on every clock, as the released RTL did.
