Lane datapath
=============

Each ``cal_lane`` corrects the four samples of its converter on every lane clock
and learns the four sub-ADC skews from the background chirp while it does so.
Sample ``n = 4m + k`` of word ``m`` comes from sub-ADC ``k`` and sits in
``in_data[12k+11:12k]``. The lane differentiates the word stream to get the slope
at every sample, subtracts the skew estimate times the slope, and feeds the
corrected samples to two error filters. The loop error drives a normalized LMS
update of the four estimates every clock. Error times slope and slope squared
are summed per sub-ADC over every epoch, held at its end and readable over the
ring, and the held slope power normalizes the next epoch's updates. The jitter
error, taken for one sample per clock in rotation, is squared and summed per
sub-ADC together with the slope power of the same samples, and the top divides
the two sums.

The Python model in ``model/lane_model.py`` is the bit-exact reference for
everything below. Where this note and the model disagree, the model is wrong
and both are fixed together.

Number formats
--------------

Every value is two's complement unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - signal
     - bits
     - unit
     - range and rule
   * - sample ``x``, corrected sample ``y``
     - 12
     - LSB
     - ``y`` rounded half up and saturated
   * - slope ``s``
     - 16
     - 1/2 LSB per sample period
     - never above 13,555 in magnitude, so no saturation is needed
   * - jitter sample ``yj``
     - 16
     - 1/16 LSB
     - rounded half up, saturated
   * - loop error ``e``
     - 16
     - LSB
     - exact, at most 32,762 in magnitude
   * - raw gradient ``e*s``
     - 32
     - LSB^2 / 2 per sample period
     - exact
   * - slope square ``s*s``
     - 28, unsigned
     - 1/4 LSB^2 per period^2
     - exact, squared from 14 bits of ``|s|``
   * - gradient sum ``G_k``
     - 48
     - as ``e*s``
     - exact, at most 2^44.7 in magnitude
   * - slope power sum ``P_k``
     - 48, unsigned
     - as ``s*s``
     - exact, below 2^43.5
   * - normalized gradient ``g``
     - 20
     - 2^-15 sample period
     - floor shift, saturated
   * - update term ``u``
     - 38
     - 2^-32 sample period
     - exact
   * - skew accumulator ``a``
     - 33
     - 2^-32 sample period
     - 16 integer and 17 fraction bits, held as the estimate plus half an LSB
   * - skew estimate ``est``
     - 16
     - 2^-15 sample period (6.36 fs at 4.8 GS/s, 7.18 fs at 4.25 GS/s)
     - upper 16 bits of ``a``
   * - jitter error ``ej``
     - 16
     - 2^-8 LSB
     - rounded half up, saturated
   * - jitter error power, rotated slope power
     - 48
     - 2^-16 LSB^2, 1/4 LSB^2 per period^2
     - error power held at zero or above

The sample period ``Ts`` is 208.33 ps at 4.8 GS/s, so +5 ps is an estimate of 786 (696 at 4.25 GS/s, where ``Ts``
is 235.29 ps).

Pipeline
--------

Edges are counted in lane clocks from the edge at which the lane input register
takes word ``m`` (edge 0). A register listed at edge ``i`` holds word ``m``'s
value after edge ``i``. Every register moves on every lane clock. The valid bit
travels with its word to ``out_valid``, and the counted flag ``c(m)`` travels
with it from edge 4 to the accumulators.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - content for word m
   * - -1
     - top staging register (``u_in_stage``)
     - ``in_data``, ``in_valid`` from the block pins
   * - 0
     - lane input register
     - word m, or zero when ``in_valid`` is low or the lane is in reset
   * - 1, 2
     - sample history
     - words m+1 and m+2 arrive, which the differentiator looks ahead to
   * - 3
     - differentiator stage 1
     - differences ``x[n+j] - x[n-j]`` for the four phases
   * - 4
     - differentiator stage 2
     - four partial sums of CSD terms per phase, counted flag ``c(m)``
   * - 5
     - differentiator stage 3
     - slope ``s`` of the four samples
   * - 6
     - correction stage 1
     - ``s * est_hi`` and ``s * est_lo`` (the estimate split into bytes), sample
   * - 7
     - correction stage 2
     - ``y`` and ``yj``; the sample ``x`` again, for the bypass
   * - 8
     - output register, early error sums
     - ``out_data = y``, or ``x`` with bypass set, ``out_valid``; a copy of
       ``y`` for the loop; the first three terms of each ``e``; ``y(m+1)`` is
       in stage 2
   * - 9
     - loop error
     - ``e`` of the four samples
   * - 10
     - product stage 1, ``cap_*``, epoch counter, jitter stage 1
     - partial ``e*s``; ``cap_err = e``, ``cap_slope = s``; rotation ``r(m)``
       and epoch end; the jitter window of sample ``4m + r``
   * - 11
     - product stage 2, square input, jitter stage 2
     - ``e*s``; ``|s|`` of a counted word, else zero; four partial sums of the
       jitter taps
   * - 12
     - normalization, square stage 1, jitter stage 3
     - ``g``; two partial sums of each ``s*s``; ``ej``; ``e*s`` of a counted
       word, else zero
   * - 13
     - mean and ``mu``, square stage 2, jitter square stage 1
     - update terms ``u``; ``s*s``; ``e*s`` delayed
   * - 14
     - skew accumulators, lower halves, jitter square stage 2
     - new ``a`` and ``est``; bits 23:0 of ``G_k`` and ``P_k`` with their
       carries; ``ej*ej``; ``s*s`` of the rotated sample
   * - 15 (T)
     - upper halves, power accumulators, hold registers
     - sums; at an epoch end ``est_skew``, ``fig_epoch`` and every hold register
   * - T+1
     - total slope power
     - sum of the four ``P_k`` hold registers
   * - T+2
     - normalization shift
     - shift and the primed flag of the ended epoch

A word appears on ``out_data`` eight lane clocks after the lane took it, and
nine clocks after the top's staging register took it from the pins.

Differentiator
--------------

The slope is an antisymmetric FIR of ``DIFF_TAPS = 2M + 1`` taps,

    s[n] = floor((sum over j = 1..M of h_j * (x[n+j] - x[n-j]) + 2^10) / 2^11)

with ``h_j`` in units of 2^-12, so ``s`` is twice the derivative in LSB per
sample period. The taps are a least-squares fit of the relative error of
``2 * sum h_j sin(j w)`` to ``w`` over 0 to 0.05 M of the sample rate, rounded to
12 fraction bits. Up to 0.10 of the sample rate, the top of the chirp, the gain
error is 0.15% for 7 and 15 taps, 0.05% for 9 and 11 and 0.10% for 13. It comes
from the rounding of the taps and scales every estimate by the same amount
(8 fs at 5 ps). The look-ahead is two words for every length, so the loop count
does not depend on ``DIFF_TAPS``. The lane is built with ``DIFF_TAPS = 7``
(see Choice of DIFF_TAPS).

.. list-table::
   :header-rows: 1

   * - DIFF_TAPS
     - h_1 .. h_M
     - CSD terms
   * - 7
     - 3162, -689, 89
     - 15
   * - 9
     - 3412, -964, 225, -28
     - 14
   * - 11
     - 3594, -1200, 391, -95, 12
     - 17
   * - 13
     - 3736, -1409, 574, -204, 54, -8
     - 20
   * - 15
     - 3852, -1597, 770, -357, 145, -46, 8
     - 24

The CSD digits of the 7-tap differentiator are:

.. list-table::
   :header-rows: 1

   * - j
     - h_j
     - digits
   * - 1
     - 3162
     - +2^12 -2^10 +2^7 -2^5 -2^3 +2^1
   * - 2
     - -689
     - -2^10 +2^8 +2^6 +2^4 -2^0
   * - 3
     - 89
     - +2^7 -2^5 -2^3 +2^0

The pre-subtraction halves the constant multiplications. The four phases use
different differences, so no term is common to two phases beyond it. Stage 2
deals the CSD terms to four partial sums in turn, so that no tree holds more
than a quarter of them, and stage 3 adds the four with the rounding constant.

Correction
----------

For each sub-ADC,

    t = 2^16 * x - est * s
    y  = sat12(floor((t + 2^15) / 2^16))
    yj = sat16(floor((t + 2^11) / 2^12))

``y`` goes to ``out_data`` and the loop error. ``yj`` keeps four more bits for
the jitter error, so that rounding of the correction does not add to its floor.
With CONFIG's bypass bit set, the output register takes the sample ``x`` of
the same word in place of ``y``, for all four sub-ADCs on the same clock. The
sample passes one more register in stage 2 so that it reaches the output
register with ``y``. The loop error, the estimates and every later stage still
take ``y``: the early error sums read ``y`` of the last word from a copy of
their own at edge 8 (``corrected_delay``), not from the output register, so the
bypass changes ``out_data`` alone.
The 16x16 product is split on the estimate: stage 1 forms ``s * est[15:8]``
(signed) and ``s * est[7:0]`` (unsigned), and stage 2 adds both with the sample
in one tree.

Loop error
----------

The error of sub-ADC ``k`` compares its corrected sample with a four-point
interpolation from its neighbours,

    e[n] = 6 y[n] - 4 (y[n-1] + y[n+1]) + y[n-2] + y[n+2]

which is six times the leave-one-out error of a cubic through the four
neighbours. The neighbours of samples 2 and 3 reach into word ``m+1``, so the
error waits one clock for ``y(m+1)``.

That clock is used for the sum. At edge 8 the first three terms,
``y[n-2] - 4 y[n-1] + 6 y[n]``, are summed from words ``m-1`` and ``m``, and at
edge 9 the last two are added to that partial sum. Every sum is exact in 16
bits. In one stage the six operands ended in a 16-bit ripple chain, which the
first placement of the lane found 8 ps short at SS. The split leaves three
operands in the stage that takes ``y(m+1)`` and four in the stage before it,
costs 16 flops and adds no clock to the loop.

We use this form and not the plain average of the two nearest neighbours
(the architecture plan, section Lane datapath). The three-point error keeps the
chirp's curvature, and the slope that multiplies it is taken from skewed
samples, so the two correlate and the estimates settle away from the injected
skews. In the model, +5, -3, -1, -1 ps settled at +5.12, -3.35, -0.33, -1.43 ps
with the three-point error, and within 0.15 ps with this one. The latency is the
same and the cost is a few adders per sub-ADC.

LMS update
----------

Every clock, for each sub-ADC,

    g_k = sat20(e_k * s_k * 2^shift)          (floor for a negative shift)
    u_k = (4 g_k - (g_0 + g_1 + g_2 + g_3)) * 2^(15 - cfg_mu_shift)
    a_k = a_k + u_k                            (all four, or none)
    est_k = floor(a_k / 2^17)

``shift = 17 + log2 L - n`` comes from the last epoch with nonzero slope power
(see Epoch and counting). ``n`` is the position of the leading one of the total
``P_0 + P_1 + P_2 + P_3`` of that epoch's held slope power sums, and ``L`` is that
epoch's length. The total holds ``4L`` squares, so its leading one lies two
places above that of ``L`` mean squares, and the offset of 17 (15 + 2) keeps
``g`` in units of 2^-15 sample periods. The shift is limited to 19, which
changes no result because any nonzero product then saturates ``g``. Its lower
end is -12, for full-scale slopes on every sample.

We normalize on these full sums and not on the rotated slope power of the
jitter figure. The full sums take every counted sample, so their total moves
little from epoch to epoch (0.03% in the convergence run below, against 20% for
the rotated sum, which takes one sample a clock and beats against the chirp
sweep). A total close to a power of two then changes the gain less often. The
model runs below give the same figures with either total.

``mu = 2^-cfg_mu_shift``, with ``cfg_mu_shift`` from 8 to 15 (see Loop
stability). The datapath widths would take every shift from 0 to 15. ``u_k`` equals
``mu * (4 g_k - sum g) / 4`` in units of 2^-32 periods, exactly, because the
accumulators carry 2 + 15 fraction bits. The four ``u_k`` sum to zero, so the
four accumulators always sum to exactly four times the half-LSB bias (2^18 in
units of 2^-32 periods). RTL assertions check this on every clock. The 16-bit
estimates are each rounded, so their sum is -1, 0, 1 or 2.

An update is applied only when all of these hold:

* ``c(m)`` is set for the word,
* the lane is primed, which is the case from two clocks after the first epoch
  end with nonzero slope power,
* ``cfg_freeze`` is low at edge 13 of the word, where ``mu`` is read,
* every ``a_k + u_k`` fits in 33 bits.

If one sum would leave the 33-bit range, the update of all four is dropped.
Because ``a`` holds the estimate plus half an LSB, its upper 16 bits are the
rounded estimate, and no rounding adder is needed.

Loop stability
--------------

An estimate written at edge 14 of word ``m`` is first used by the correction
of word ``m + 9``, whose own update lands nine clocks later. For one pattern of
the residual skews ``r`` with a gain ``K`` per clock the loop is

    r(t+1) = r(t) - K r(t-8)

which is stable only for ``K < 2 sin(pi/34) = 0.185``. ``K`` is ``mu`` times
three factors, and each of them peaks at the top of the chirp sweep:

* the gain of the loop error times slope for the pattern, 6.54 for the
  alternating one (sub-ADCs 0 and 2 against 1 and 3) at 0.10 of the sample rate,
* the slope square there, 2.42 times its mean over the sweep,
* the normalization factor ``k = total / 2^n`` of 1 to 2, which is close to 2
  when the total of the ``P_k`` lies just below a power of two.

``K`` therefore reaches about ``32 mu``, which is 0.125 at shift 8, 0.25 at
shift 7 and 0.5 at shift 6. The legal range of ``cfg_mu_shift`` is 8 to 15. The
lane registers answer a CONFIG write with a smaller shift with ERROR and keep
their value (interface note, lane register map), and the reset value 10 lies
inside the range. We use 8 for epochs of 2^8 and 10 for longer epochs.

Note that the estimates held at the epoch ends do not show the oscillation.
Every epoch holds whole sweeps and ends at the low end of the sweep, where
``K`` is smallest. The stability sweep below therefore takes the peak of
``max_k |est_k - skew_k|`` over every clock, with the estimates in effect.

.. list-table:: Peak estimate error in ps over every clock from sweep 7 to
   sweep 24, 7 taps, L = 2^8, skews +5, -3, -1, -1 ps
   :header-rows: 1

   * - mu shift
     - 300 LSB (k 1.80)
     - 1,024 LSB (k 1.31)
     - 1,250 LSB (k 1.95)
     - 2,047 LSB (k 1.31)
     - 1,250 LSB, sweep 24 only
   * - 6
     - 231.5
     - 7.16
     - 238.0
     - 6.90
     - 218.1
   * - 7
     - 2.43
     - 0.93
     - 1.55
     - 0.89
     - 1.08
   * - 8
     - 1.02
     - 0.48
     - 0.68
     - 0.47
     - 0.57
   * - 9
     - 0.53
     - 0.29
     - 0.38
     - 0.27
     - 0.28
   * - 10
     - 0.29
     - 0.19
     - 0.22
     - 0.19
     - 0.19
   * - 11
     - 0.22
     - 0.40
     - 0.17
     - 0.41
     - 0.15
   * - 12
     - 0.93
     - 1.19
     - 0.67
     - 1.19
     - 0.12
   * - 13
     - 1.73
     - 2.28
     - 1.64
     - 2.28
     - 0.17
   * - 14
     - 2.77
     - 3.29
     - 2.74
     - 3.31
     - 0.61
   * - 15
     - 3.64
     - 4.03
     - 3.65
     - 4.04
     - 1.50

A sweep is 1,024 samples (256 clocks, one epoch of 2^8). Shift 6 oscillates
at every level and at 300 and 1,250 LSB runs into the limits of the estimate
range. Shift 7 stays bounded, with about twice the peak of shift 8. The smallest
peaks are at shifts 10 and 11. From shift 11 on the estimates have not all
reached the skews by sweep 6, so there the figure measures the settling and not
an oscillation, and the last column shows the error still falling. For shifts 8
to 15 the peaks with 7 taps lie between 13% below and 4% above those with 11.

Epoch and counting
------------------

A word counts when it and the three words before and after it were valid, which
covers every differentiator, loop error and jitter window of the word for all
tap counts. Only counted words advance the epoch counter, add to the
accumulators and update the estimates. An epoch is ``L = 2^log2L`` counted
words.

``log2L`` is taken from ``cfg_epoch_log2``, limited to 8..16, while the lane is
in reset and at edge 10 of the epoch's last counted word. A change in mid-epoch
is therefore applied from the next epoch on. The ended epoch's ``log2L`` is kept
with its hold registers and used, with the ``n`` of the same epoch, for the
shift.

Every counted word adds its four products to the epoch sums at edge 15,

    G_k = sum of e_k * s_k        P_k = sum of s_k * s_k

over the ``L`` counted words of the epoch, where ``e_k * s_k`` is the raw
gradient that the LMS update takes at edge 11. A word that does not count adds
zero. Each sum is added in two 24-bit halves, the lower one at edge 14 and the
upper one, with the lower half's carry, at edge 15, so neither stage carries
across 48 bits.

The rotation ``r`` is the two low bits of the counter, which holds the count of
counted words before the word in its epoch. The first counted word of an epoch
has r = 0, and each sub-ADC gets exactly ``L/4`` jitter samples per epoch. At
edge 15 of a counted word, the squared jitter error and the squared slope of
sample ``4m + r`` are added to error power ``E_r`` and slope power ``S_r``. The squared slope is the ``s*s``
of sub-ADC ``r`` that also goes to ``P_r``. On the epoch's last word, at the
same edge:

* the hold registers take ``max(0, E_k)``, ``S_k``, ``G_k`` and ``P_k``
  including that word,
* ``est_skew`` takes the estimates after the update of the epoch's last word
  (its edge 14),
* the 16-bit epoch count (``st_epoch``, and ``fig_epoch`` as its low byte)
  increments,
* ``S_k``, ``G_k`` and ``P_k`` are cleared and ``E_k`` is set to
  ``-JIT_FLOOR * L_next / 4``, the quantization floor of the next epoch.

``fig_epoch`` therefore changes on exactly the edge on which ``est_skew`` and
the hold registers change. One clock later the total ``P_0 + P_1 + P_2 + P_3``
is registered, and one clock after that the shift and the primed flag are
loaded, if the total is not zero. A zero total leaves the previous shift, and
before the first nonzero total no update is made.

The held ``G_k`` and ``P_k`` leave the lane only through the status snapshot of
the ring (registers GRADIENT and SLOPE_POWER in the interface note), so that
the per-epoch gradient and slope power of every sub-ADC can be read.

Sums of 2^16 words of full-scale terms need at most 46 bits (``P_k`` 44,
``G_k`` 46 with its sign, the total of the four ``P_k`` 46), so no 48-bit sum
can wrap.

Jitter error and figure
-----------------------

The jitter error of sample ``n = 4m + r`` uses the five corrected samples on
each side,

    ej = sat16(floor((2^16 yj[n] - sum a_i (yj[n+i] + yj[n-i]) + 2^11) / 2^12))

with the leave-one-out Lagrange taps ``a_i`` in units of 2^-16, adjusted so that
``2 * sum a_i = 2^16`` exactly.

.. list-table::
   :header-rows: 1

   * - i
     - a_i
     - digits
   * - 1
     - 54614
     - +2^16 -2^13 -2^11 -2^9 -2^7 -2^5 -2^3 -2^1
   * - 2
     - -31208
     - -2^15 +2^11 -2^9 +2^5 -2^3
   * - 3
     - 11703
     - +2^14 -2^12 -2^9 -2^6 -2^3 -2^0
   * - 4
     - -2601
     - -2^11 -2^9 -2^5 -2^3 -2^0
   * - 5
     - 260
     - +2^8 +2^2

The chirp's interpolation residual is below 1.5e-5 of its amplitude up to 0.1 of
the sample rate. One interpolator and one squarer serve the four sub-ADCs in
turn. Stage 2 forms one partial sum for the centre and ``a_1``, one each for
``a_2`` and ``a_3`` and one for ``a_4`` and ``a_5``. The square of the
same sample's slope is picked from the four ``s*s`` at edge 14, so ``E_k`` and
``S_k`` count the same ``L/4`` samples. The lane has thirteen multipliers: four
for the correction, four for ``e*s``, four squarers for ``s*s`` and the jitter
squarer. Each ``s*s`` squarer takes ``|s|`` in 14 bits and forms every cross
product once, which makes it about a third smaller than a 16x16 multiplier.

The quantization floor removed per sample is ``JIT_FLOOR = 15951`` in units of
2^-16 LSB^2. It is ``2^16 (1 + sum over i of a_i^2) (1/12 + 1/3072)``, the
converter's uniform quantization plus the 1/16 LSB rounding of ``yj``, both
through the interpolator.

The top's divider computes, for each sub-ADC,

    q = 0xFFFF                                  if S = 0
    q = min(0xFFFF, floor(E * 2^16 / S))        otherwise

from ``E = fig_err_pow`` and ``S = fig_slope_pow``. ``q`` is the squared effective
jitter in units of (2^-15 Ts)^2, so ``sigma_eff = 6.36 fs * sqrt(q)`` (7.18 fs at 4.25 GS/s) and the
top of the range, 0xFFFF, is 1.63 ps (1.84 ps at 4.25 GS/s).

``sigma_eff`` mixes the sub-ADC's own jitter with that of the neighbours in the
interpolator: ``sigma_eff_k^2 = sum over j of M[k][j] sigma_j^2`` with the
circulant matrix below. Its eigenvalues are 2.909, 0.550 (twice) and 0.004, so
the mean and the two slow patterns can be solved for the single jitters, but the
alternating pattern (sub-ADCs 0 and 2 against 1 and 3) cannot.

.. list-table::
   :header-rows: 1

   * - offset (j - k) mod 4
     - 0
     - 1
     - 2
     - 3
   * - M[k][j]
     - 1.0032
     - 0.7264
     - 0.4535
     - 0.7264

Ports and timing
----------------

The ring ports, resets and register map are specified in the interface note.
The datapath ports behave as follows, in lane clocks.

.. list-table::
   :header-rows: 1

   * - port
     - timing
     - content
   * - ``in_data``, ``in_valid``
     - taken at edge 0
     - ignored while the lane's own reset copy is high, which is the clock after
       ``rst_smp`` is high
   * - ``out_data``, ``out_valid``
     - edge 8
     - ``y`` of word m, sub-ADC k in ``[12k+11:12k]``, or its sample ``x``
       with bypass set
   * - ``cap_err``, ``cap_slope``
     - edge 10
     - ``e`` and ``s`` of word m, sub-ADC k in ``[16k+15:16k]``, every clock
   * - ``est_skew``, ``st_skew``
     - epoch end (T)
     - estimates held at the last epoch end
   * - ``fig_epoch``, ``st_epoch``
     - epoch end (T)
     - low byte and full count of completed epochs
   * - ``st_gradient``, ``st_slope_power``
     - epoch end (T)
     - held ``G_k`` and ``P_k``, sub-ADC k in ``[48k+47:48k]``, to the lane
       registers only
   * - ``fig_err_pow``, ``fig_slope_pow``
     - one clock after ``fig_sel``
     - hold registers of sub-ADC ``fig_sel`` through a registered 4:1 mux

``fig_sel`` drives the select of that mux directly, so the outputs show the
selected sub-ADC on the first lane edge after ``fig_sel`` changes. The hold
registers change only at epoch ends, at least 256 counted clocks apart, and the
top keeps the lane clock running until its divider has read all four figures.

Loop count
----------

A sample's error reaches its own sub-ADC's corrected output as follows. The
counts are registers between the block's input and output pins.

.. list-table::
   :header-rows: 1

   * - stage
     - edges
     - clocks
   * - staging register in the top
     - -1
     - 1
   * - lane input register and look-ahead to word m+2
     - 0 to 2
     - 3
   * - differentiator
     - 3 to 5
     - 3
   * - correction
     - 6, 7
     - 2
   * - loop error, waiting for y(m+1)
     - 8, 9
     - 2
   * - error times slope
     - 10, 11
     - 2
   * - normalization shift
     - 12
     - 1
   * - four-way mean and ``mu``
     - 13
     - 1
   * - skew accumulator
     - 14
     - 1
   * - correction with the new estimate and output register
     - 15 to 17
     - 3
   * - total
     -
     - 19

A sample taken by the top's staging register at edge ``c`` first changes a
corrected output of its own sub-ADC at edge ``c + 18``, which is 19 registers.
The one clock of reserve against the limit of 20 is kept. A lane that has just
been woken counts the same, because the staging register holds the first word
while the gate opens. The epoch sums branch off after edge 11 and are not part
of the loop.

Reset and idle
--------------

``rst_smp`` and ``rst_ring`` each pass a local flop before use. While the local
copy of ``rst_smp`` is high, the lane input register takes zeros and every
control register, counter, accumulator, hold register and estimate takes its
reset value (estimates zero, ``log2L`` from ``cfg_epoch_log2``, ``E_k`` at
``-JIT_FLOOR * L / 4`` for the epoch length taken in reset, not primed). The
data pipeline has no reset and is flushed by the zeros, so ``rst_smp`` must be
held for at least 16 lane clocks. The halves of ``G_k`` and ``P_k`` are cleared
through their restart path, which needs their gated terms to be zero, and they
are from the sixth clock of the reset on. The lane is then in the model's
initial state.

After the last valid word, no lane register changes after 17 more lane clocks
(measured in the model over bursts of several lengths and epoch phases). The top
may stop the lane clock after that, and the outputs that follow are the same as
if the clock had kept running. With the staging register, the clock must run
for at least 18 clocks after ``in_valid`` was last high at the block pins.

Model results
-------------

The chirp sweeps linearly from 0.02 to 0.10 of the sample rate and back every
1,024 samples, so every epoch holds whole sweeps. Each sub-ADC samples at
``n + skew_k`` with Gaussian jitter, and the result is rounded to 12 bits. The
figures below come from ``python3 model/lane_study.py`` (seed 7, 7 taps), whose
``--taps`` option runs the same studies with another length. Convergence is
judged on the estimates held at the epoch ends. The worst and the mean error
are taken over the second half of the epochs of a run.

.. list-table::
   :header-rows: 1

   * - run
     - setting
     - result
   * - convergence
     - +5, -3, -1, -1 ps, jitter 100 to 400 fs, chirp 1,024 LSB, L = 2^10, mu 2^-10
     - within 0.15 ps of the injected skews from epoch 3 on, worst 0.116 ps,
       mean error at most 0.092 ps; total of the ``P_k`` within 0.04% over the
       epochs, leading one always 30
   * - short epochs
     - same, L = 2^8, mu 2^-8
     - within 0.15 ps at epoch 2, worst 0.153 ps, mean error at most 0.084 ps;
       total of the ``P_k`` within 0.06%, leading one always 28
   * - other skews
     - the five other sets of the test cases, both settings above
     - first within 0.15 ps at epoch 2 in every run; see the next table
   * - jitter figure
     - 100, 200, 300, 400 fs, L = 2^16
     - ``sigma_eff`` within 3.7% of the value the mixing predicts
   * - low jitter
     - 100 fs on all four, chirp 2,047 LSB, L = 2^16
     - ``sigma_eff`` 2.5% to 10.4% high, from the residual skew of about 0.1 ps
   * - first epoch, full scale
     - chirp 2,047 LSB, L = 2^10
     - shift loaded after clock 1,043 (-5), first update at clock 1,046
   * - longest epoch, full scale
     - chirp 2,047 LSB, L = 2^16
     - largest of 48 bits: ``S_k`` 35, ``E_k`` 39, ``P_k`` 37, ``|G_k|`` 33,
       total of the ``P_k`` 39
   * - drift
     - 10^6 clocks, L = 2^10, mu 2^-10
     - accumulator sum exactly zero on every clock, estimate sum within 1 LSB
   * - drain
     - bursts of 300 to 700 clocks, L = 2^8, mu 2^-8
     - no register changes more than 17 clocks after the last valid word
   * - stability
     - mu shifts 6 to 15, four chirp levels, L = 2^8
     - see Loop stability

The epoch-end estimates scatter by 0.04 to 0.05 ps rms from epoch to epoch at
L = 2^8, so a single epoch can leave 0.15 ps while the mean error stays near
0.1 ps. The set +8, -8, +2, -2 ps keeps a mean error of 0.19 to 0.27 ps with
either tap count. That error grows about with the square of the skews (at
L = 2^10, 0.061 ps for +4, -4, +1, -1 and 0.488 ps for +12, -12, +3, -3), but
+8, -8, +8, -8 and +8, 0, -8, 0 settle with 0.071 and 0.079 ps. For every set
up to 6 ps the mean error stays at or below 0.11 ps with either tap count. The
cause of the larger error of the first set has not been traced yet.

.. list-table:: Worst and largest mean error in ps over the second half of the
   epochs
   :header-rows: 1

   * - skews (ps)
     - L = 2^10, mu 2^-10, 11 taps
     - same, 7 taps
     - L = 2^8, mu 2^-8, 11 taps
     - same, 7 taps
   * - +5, -3, -1, -1
     - 0.145, 0.110
     - 0.116, 0.092
     - 0.160, 0.098
     - 0.153, 0.084
   * - -2, +4, -3, +1
     - 0.102, 0.070
     - 0.088, 0.052
     - 0.146, 0.042
     - 0.159, 0.037
   * - +1.5, +1.5, -1.5, -1.5
     - 0.064, 0.040
     - 0.057, 0.030
     - 0.123, 0.036
     - 0.116, 0.031
   * - -6, +2, +2, +2
     - 0.125, 0.100
     - 0.104, 0.074
     - 0.176, 0.108
     - 0.162, 0.092
   * - -4, +4, -4, +4
     - 0.086, 0.052
     - 0.071, 0.036
     - 0.114, 0.036
     - 0.158, 0.029
   * - +8, -8, +2, -2
     - 0.308, 0.273
     - 0.279, 0.233
     - 0.294, 0.231
     - 0.272, 0.193

Lane test
---------

``tests/lane/lane_tb.sv`` drives one lane's slice of a case in
``tests/cases`` through ``cal_lane``, writes the configuration over the ring
first, and compares every valid ``out_data`` word with the model. At every
epoch end it compares ``est_skew``, both jitter powers and the held ``G_k`` and
``P_k`` of all four sub-ADCs, and two clocks later the normalization shift
computed from the expected ``P_k``. After the last epoch it takes a status
snapshot over the ring and reads SKEW, EPOCH, GRADIENT and SLOPE_POWER. The
zero-sum assertion is live throughout. It runs from the repository root:

.. code-block:: sh

   verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module lane_tb \
       -Mdir build/lane/vl rtl/common/*.sv rtl/ring/*.sv rtl/lane/*.sv tests/lane/lane_tb.sv
   build/lane/vl/Vlane_tb +case=workload +lane=0

The simulator takes the same files with ``sim/cells/asap7_cells.sv`` in front
and ``--top lane_tb``.

.. list-table::
   :header-rows: 1

   * - case
     - lanes
     - result in both simulators
   * - ``workload``
     - 0 to 3
     - 9,562 outputs and 37 epochs per lane, no difference, snapshot read back
   * - ``gaps``
     - 0 to 3
     - 2,813 to 2,903 outputs and 10 or 11 epochs per lane, no difference,
       snapshot read back

Both simulators were run on all eight with 7 taps. Lane 1 of the ``gaps`` case
has a chirp of 880 LSB, for which the rotated and the full slope power give
different shifts in five of its ten epochs. Its outputs therefore tell the two
normalizations apart, and with the expected values of the rotated one 163 of
its 2,850 outputs differ. Vectors made with 11 taps fail the 7-tap lane in
every case. The bench also writes CONFIG with a mu shift of 7 and expects
ERROR with the register unchanged.

Synthesis
---------

Cell counts of ``cal_lane`` with its ring node and register block, from the
project's synthesis script at SS (LVT flops, LVT, RVT and SLVT logic, hierarchy
and register names kept, clock gating inferred) and the functional constraints.
The slack is the synthesis estimate of the layout at SS. The synthesis recovers
area until that estimate is nearly used up, so the slack says little about the
margin.

.. list-table::
   :header-rows: 1

   * - DIFF_TAPS
     - cells
     - registers
     - area (um^2)
     - slack (ps)
   * - 7
     - 30,199
     - 6,776
     - 4,552.0
     - +2
   * - 11
     - 30,604
     - 6,880
     - 4,632.3
     - +2
   * - 15
     - 31,636
     - 6,984
     - 4,769.6
     - +1

Before the epoch sums were added, the same script gave 24,405 cells, 4,725
registers and 3,582.9 um^2 at 11 taps. The increase of 6,199 cells is spread as
follows.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
   * - eight epoch sums with hold registers (``lane_sum``)
     - +2,776
     - +840
   * - four ``s*s`` squarers (``lane_square``)
     - +1,629
     - +336
   * - snapshot and ring copies of the sums (``lane_regs``)
     - +1,583
     - +768
   * - delays of ``e*s`` and ``|s|``, early error sums (``cal_lane``)
     - +660
     - +260
   * - rotated slope squarer removed
     - -651
     - -81
   * - ring node, epoch unit and the rest
     - +202
     - +32

The lane is now 16% to 22% above the 26,000 cells of the plan, whatever the tap
count, and its synthesized area has grown by 29%, so the floorplan has to be
derived again from the new count. Each step of two taps moves the lane by 200
to 520 cells. With the mu shift check in the lane registers and 7 taps, the same
script gives 30,107 cells, 6,776 registers and 4,545.0 um^2 with 0 ps to spare.

In a timing of the netlists as written (wires by fan-out, no repair), the
stage into the loop error went from -25.8 ps to +21.3 ps with the split sum, and
its new first stage shows +4.9 ps. The epoch sums end at -18 ps in that timing,
well inside the -81 ps of the worst path, the first stage of the ``e*s``
products. These counts are before scan, clock tree and repair.

Choice of DIFF_TAPS
-------------------

``DIFF_TAPS`` is 7, the default of ``cal_lane`` and of the model, and no
instance sets it. The architecture plan (section Levels and names) sets it
once to the value that brings the placed lane nearest 26,000 cells. Every
length lies above that count and the count rises with the taps, so the
shortest legal length is nearest. The choice was made on the synthesized
counts above, because no placed count of more than one length exists. Only the
constant adder trees of the differentiator change with the length.

The shorter filter was accepted only after the model studies gave the same
figures as with 11 taps. We held 7 taps to these tolerances against 11:

* worst epoch-end error no more than 0.05 ps higher, which is about one rms of
  the epoch-to-epoch scatter, and mean error no more than 0.02 ps higher,
* first epoch within 0.15 ps no later than with 11 taps,
* jitter figure error no more than one percentage point higher,
* the same first-epoch clocks, no more bits used in the longest epoch, an
  exact zero sum in the drift run and the same drain length,
* stability peaks no more than 10% higher for every legal mu shift and chirp
  level.

.. list-table::
   :header-rows: 1

   * - figure
     - 11 taps
     - 7 taps
   * - convergence, worst error over the skew sets, L = 2^10 and 2^8 (ps)
     - 0.308, 0.294
     - 0.279, 0.272
   * - largest rise of a worst error against 11 taps (ps)
     -
     - +0.044 (-4, +4, -4, +4 at L = 2^8)
   * - first epoch within 0.15 ps, every set except +8, -8, +2, -2
     - 2 or 3
     - 2 or 3, never later than with 11
   * - jitter figure error, 100 to 400 fs
     - 5.2%
     - 3.7%
   * - low jitter, 100 fs on all four
     - 8% to 19% high
     - 2.5% to 10.4% high
   * - first epoch, shift loaded and first update
     - clocks 1,043 and 1,046
     - clocks 1,043 and 1,046
   * - longest epoch, largest sum
     - 39 bits
     - 39 bits
   * - drift, accumulator sum and estimate sum
     - 0, within 1 LSB
     - 0, within 1 LSB
   * - drain
     - 17 clocks
     - 17 clocks
   * - stability, shifts 8 to 15
     -
     - 13% lower to 4% higher than 11 taps

Every figure is met, most of them with some margin, so the lane uses 7 taps.
Placed counts belong to the layout runs and are recorded there.
