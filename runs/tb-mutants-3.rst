tb-mutants-3
============

Release 1.0 left ten of sign-off's mutants alive: five in the top's draw (0, 8, 9, 19 and 102) and five in the
lane's (9, 10, 98, 102 and 105). Each was first read for what it changes that the ports or the ring registers
can show. Where the specification was silent, the outcome went into *Ports and registers* and a bench case
checks it. Where nothing observable can differ under the clocks and reset lengths that the specification
states, a proof on the original and the mutated module now runs in CI, and each proof must also find a wrong
control mutation. No RTL changed, and the draws are sign-off's default ones, the same at a release.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - draw
     - mutant
     - what it changes
     - answer
   * - top 0
     - capture.sv:150, reset value of ``hist_enable_slope`` inverted
     - an extra read of lane 3's slope buffer in reset, which no output uses
     - proved: ``tests/top/prove_capture_reset.py`` (ABC ``dprove``, "Networks are equivalent"), with the
       buffers cut out and one set of read words shared by both copies
   * - top 8, lane 10
     - ring_node.sv:235 and :216, ``settle`` dropped from the acknowledge
     - the acknowledge rises one clk_smp cycle early, which the ring side sees on the same clk_ring edge
     - proved: ``tests/ring/prove_ring_node.py`` (ABC ``pdr``, "Property proved"), with at least 10 clk_smp
       edges in a clk_ring period, the wake rule of Pause and wake and rst_smp over 4 clk_ring edges; with 9
       edges a period the control differs
   * - lane 98
     - ring_node.sv:207, ``take`` inverted for ``exec_address``
     - the address is loaded in every cycle but the take, so it differs only if the held address changed in
       the cycle before
     - proved by the same script
   * - lane 102
     - ring_node.sv:170, ``request`` stuck at 1 in ``copy_load``
     - the copies load in every cycle that the acknowledge is seen, so a handshake cut by rst_smp can show the
       written value and then the reset value through OK reads
     - killed: the new rule under Resets, rst_smp_n alone, and the case ``smp_reset_across_write`` in both resets
       runs (``CONFIG copy went from 00000cf1 to 000008a0 before rst_smp was seen``)
   * - lane 105
     - cal_lane.sv:106, ``valid`` not cleared by rst_smp
     - ``valid[3]`` keeps ``valid[2]`` for the first clock of a reset
     - proved: ``tests/lane/prove_valid_reset.py`` (ABC ``pdr``), with resets of at least 16 lane clocks
   * - top 9
     - jitter_divider.sv:209, ``divide_index[3]`` inverted
     - none at the registers
     - proved, as in release 1.0 (``tests/top/prove_divider_index.py``)
   * - lane 9
     - lane_lms.sv:97, lower accumulator bound 128 too high
     - an update that lands on -2^32 is dropped
     - killed: the new ``steps`` case in ``+test=jitter +case=blips`` (``lane 0 epoch 3 SKEW0 reads ffff87ff,
       model 8000``)
   * - top 102
     - jitter_divider.sv:210, load enable of ``upper_above`` inverted
     - a figure takes the saturation flag of the next one
     - killed: the first epoch of ``steps``, with saturated and unsaturated figures in turn (``JITTER2 epoch 1
       reads ffff, model 0e90``)
   * - top 19
     - sequencer.sv:96, ``force_run[0]`` inverted in lane 0's gate enable
     - lane 0's clock runs while RUN is clear and pauses while it is set
     - open: no test kills it and no proof decides it (below)

The RUN bit changes only whether lane 0's clock runs while it has no work. A stopped lane holds no work, so the
extra or missing clocks change no register, and a write to a paused lane is acknowledged within 9 clk_smp
cycles of its request against 6 for a running one. The ring side sees both on the same clk_ring edge at any
clk_ring period above about 8.5 ns, which the requirements' 100 MHz and the bench's 9.8 to 10.1 ns meet. Pause
and wake now says that RUN changes neither outputs nor latency, and the pause run sweeps again with RUN set for
lanes 0 and 2 (``pause_sweep_run``). The mutant passes that case, as it must. A miter of the whole lane with both
clocks was undecided after 600 s, so no proof was written. An open-loop random comparison of the mutant and the
original, run once outside the project and not committed, gave equal outputs over 300 us at clk_ring periods of
8.6 to 10.1 ns and differed at 8.2 ns and below.

Scores
------

Sign-off's own verdicts count a mutant that only our proofs decide as a survivor, so its scores show the bench's
kills alone.

=============================  ================================  ================================
check                          before (lane-release-1,           after (lane-release-2,
                               top-release-1)                    top-release-2)
=============================  ================================  ================================
lane mutants, all / control    93.3% / 85%                       96.7% / 90%
lane survivors                 9, 10, 98, 102, 105               10, 98, 105 (all proved)
top mutants, all / control     86.7% / 95%                       86.7% / 100%
top survivors                  0, 8, 9, 19, 102                  0, 8, 9 (proved), 19
lane coverage, lines/branches  97.6% / 95.2%                     98.0% / 96.6%
top coverage, lines/branches   98.0% / 97.0%                     98.2% / 97.6%
=============================  ================================  ================================

The new cases lengthen the twelve runs by about 0.4 s in all: the resets runs by 20 and 15 us of simulated
time, the blips run by 5 us and the pause run by 0.07 s. Sign-off's RTL simulation time was 10.8 s at the top and
10.1 s in the lane in the release runs (top-release-2, lane-release-2), against 15.7 and 9.4 s in release 1.0's,
each beside other work.

Not covered
-----------

- The steps case takes accumulator c of lane c exactly onto its lower bound, so in lane 0 only accumulator 0's
  lower compare is tested at the bound. No case lands an accumulator on its upper bound: at the mu shift that
  the cases use every update is a multiple of 128, so 2^32-1 cannot be reached exactly (the highest value is
  2^32-128). An inverted upper compare is caught by ``+test=loop``. A case that takes every accumulator of every
  lane to both bounds needs a plan over about 16 epochs a lane and was not written.
- ``force_run`` (top 19) stays a survivor, as above.
- The proofs rest on the stated clock ratio and reset lengths. Outside them, the settle and RUN mutants would
  show in the handshake's timing.
