# DIFFERENTIATOR COEFFICIENTS
# Taps h_1..h_M in units of 2^-12, for DIFF_TAPS = 2M + 1.  s is twice the
# derivative in LSB per sample period.
DIFF_COEFFS = {
    7: (3162, -689, 89),
    9: (3412, -964, 225, -28),
    11: (3594, -1200, 391, -95, 12),
    13: (3736, -1409, 574, -204, 54, -8),
    15: (3852, -1597, 770, -357, 145, -46, 8),
}
DIFF_SHIFT = 11
DIFF_TAPS = 7

# JITTER INTERPOLATOR
# Leave-one-out taps a_1..a_5 in units of 2^-16.  Their doubled sum is exactly
# 2^16, so a constant input leaves no error.
JIT_TAPS = (54614, -31208, 11703, -2601, 260)
JIT_FLOOR = 15951           # quantization floor per rotation sample, 2^-16 LSB^2

# WIDTHS
ACC_FRAC = 17               # fraction bits of the skew accumulators
ACC_BITS = 33
ACC_HALF = 1 << (ACC_FRAC - 1)
G_BITS = 20
POW_BITS = 48
SHIFT_MIN = -31
SHIFT_MAX = 19
SHIFT_OFFSET = 17           # 15 + 2, because the slope power holds 4L squares
EPOCH_LOG2_MIN = 8
EPOCH_LOG2_MAX = 16

# PIPELINE
# Edge, counted from the edge that loads a word into the lane input register,
# at which a register holds that word's value.
EDGE_SLOPE = 5
EDGE_ERROR = 9
EDGE_COUNT = 10
EDGE_PRODUCT = 11
EDGE_OUT = 8
WINDOW_BEFORE = 3
WINDOW_AFTER = 3


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def csd_digits(value):
    """Canonical signed digits of an integer, as (position, +1 or -1)."""
    digits = []
    position = 0
    while value != 0:
        if value & 1:
            digit = 2 - (value & 3)
            digits.append((position, digit))
            value -= digit
        value >>= 1
        position += 1
    return digits


def leading_one(value):
    return value.bit_length() - 1


def clamp_epoch_log2(value):
    return max(EPOCH_LOG2_MIN, min(EPOCH_LOG2_MAX, value))


def slope_of_window(window, taps):
    """Slopes of the four samples of word m from the 20 samples of words m-2..m+2."""
    slopes = []
    for k in range(4):
        n = 8 + k
        total = 0
        for j, h in enumerate(taps, start=1):
            total += h * (window[n + j] - window[n - j])
        slopes.append((total + (1 << (DIFF_SHIFT - 1))) >> DIFF_SHIFT)
    return slopes


def normalize(product, shift):
    value = product << shift if shift >= 0 else product >> (-shift)
    return sat(value, G_BITS)


def jitter_figure(err_pow, slope_pow):
    """The top's divider: 16-bit figure in units of (2^-15 sample period)^2."""
    if slope_pow == 0:
        return 0xFFFF
    return min(0xFFFF, (err_pow << 16) // slope_pow)


class Config:
    def __init__(self, freeze=0, mu_shift=10, epoch_log2=10, bypass=0):
        self.freeze = freeze
        self.bypass = bypass
        self.mu_shift = mu_shift
        self.epoch_log2 = epoch_log2


class LaneModel:
    """State after a reset of at least the minimum length; one call of step per lane clock."""

    def __init__(self, diff_taps=DIFF_TAPS, config=None):
        self.taps = DIFF_COEFFS[diff_taps]
        self.config = config or Config()
        self.check_widths = True
        self.reset_state()

    def reset_state(self):
        zero4 = [0, 0, 0, 0]
        self.rst_q = 0
        self.words = [list(zero4) for _ in range(6)]      # lane input register and x history
        self.valids = [0] * 8
        self.counted = [0] * 8                             # counted flag, edges 4 to 11
        self.slopes = [list(zero4) for _ in range(7)]      # s, edges 3 to 9
        self.xcorr = list(zero4)                           # sample beside the first correction stage
        self.product = list(zero4)
        self.y = [list(zero4) for _ in range(3)]           # y(m+1), y(m), y(m-1)
        self.yj = [list(zero4) for _ in range(5)]          # yj(m+2) .. yj(m-2)
        self.error = list(zero4)
        self.es = [list(zero4), list(zero4)]              # e*s, edges 10 and 11
        self.es_term = [list(zero4) for _ in range(3)]     # counted e*s, edges 12 to 14
        self.square_in = list(zero4)                       # counted s, edge 11
        self.ss = [list(zero4) for _ in range(3)]          # s*s, edges 12 to 14
        self.g = list(zero4)
        self.norm_permit = 0
        self.update = list(zero4)
        self.update_permit = 0
        self.skew_acc = [ACC_HALF] * 4
        self.out_data = list(zero4)
        self.out_valid = 0
        self.cap_err = list(zero4)
        self.cap_slope = list(zero4)
        # epoch counter stage
        log2 = clamp_epoch_log2(self.config.epoch_log2)
        self.epoch_index = 0
        self.log2_count = log2
        # jitter pipeline: (value, counted, rotation, end) per stage J1..J5
        self.jit_window = [0] * 11
        self.jit_tags = [(0, 0, 0)] * 5
        self.jit_raw = 0
        self.jit_err = 0
        self.jit_sq = [0, 0]
        self.slope_sel = 0
        # accumulators and hold registers
        self.log2_sum = log2
        self.err_acc = [-(JIT_FLOOR << (log2 - 2))] * 4
        self.slope_acc = [0] * 4
        self.hold_err = [0] * 4
        self.hold_slope = [0] * 4
        self.hold_skew = [0] * 4
        self.hold_log2 = log2
        self.epoch_count = 0
        self.grad_acc = [0] * 4
        self.square_acc = [0] * 4
        self.hold_grad = [0] * 4
        self.hold_square = [0] * 4
        self.norm_pending = [0, 0]
        self.power_total = 0
        self.shift = 0
        self.primed = 0
        self.fig_err = 0
        self.fig_slope = 0

    def estimates(self):
        return [acc >> ACC_FRAC for acc in self.skew_acc]

    def outputs(self):
        return {
            "out_data": list(self.out_data),
            "out_valid": self.out_valid,
            "est_skew": list(self.hold_skew),
            "fig_err_pow": self.fig_err,
            "fig_slope_pow": self.fig_slope,
            "fig_epoch": self.epoch_count & 0xFF,
            "st_epoch": self.epoch_count,
            "st_gradient": list(self.hold_grad),
            "st_slope_power": list(self.hold_square),
            "cap_err": list(self.cap_err),
            "cap_slope": list(self.cap_slope),
        }

    def step(self, in_data, in_valid, rst_smp=0, fig_sel=0):
        cfg = self.config
        rst = self.rst_q
        est = self.estimates()

        # INPUT AND HISTORY
        take = in_valid and not rst
        word = list(in_data) if take else [0, 0, 0, 0]
        words = [word] + self.words[:5]
        valids = [1 if take else 0] + self.valids[:7]
        window = [sample for w in reversed(self.words[:5]) for sample in w]
        counted_now = 1 if all(self.valids[:WINDOW_BEFORE + WINDOW_AFTER + 1]) else 0

        # DIFFERENTIATOR, three stages
        slope_new = slope_of_window(window, self.taps)
        slopes = [slope_new] + self.slopes[:6]

        # CORRECTION, two stages
        s_at = self.slopes[EDGE_SLOPE - 3]
        x_at = self.words[5]
        xcorr = list(x_at)
        product = [est[k] * s_at[k] for k in range(4)]
        ynew = []
        yjnew = []
        for k in range(4):
            t = (self.xcorr[k] << 16) - self.product[k]
            ynew.append(sat((t + (1 << 15)) >> 16, 12))
            yjnew.append(sat((t + (1 << 11)) >> 12, 16))
        y = [ynew] + self.y[:2]
        yj = [yjnew] + self.yj[:4]
        sample_late = list(self.xcorr)

        # LOOP ERROR
        ym1, y0, yp1 = self.y[2], self.y[1], self.y[0]
        row = ym1[2:] + y0 + yp1[:2]
        error = [6 * row[k + 2] - 4 * (row[k + 1] + row[k + 3]) + row[k] + row[k + 4]
                 for k in range(4)]

        # PRODUCTS
        # e*s is the LMS gradient at edge 11. The squares are taken from the slope at edge 11, so that both
        # reach the epoch sums together at edge 15.
        s_err = self.slopes[EDGE_ERROR - 3]
        es = [[self.error[k] * s_err[k] for k in range(4)], self.es[0]]
        es_counted = self.es[1] if self.counted[EDGE_PRODUCT - 4] else [0, 0, 0, 0]
        es_term = [list(es_counted)] + self.es_term[:2]
        square_in = list(self.cap_slope) if self.counted[EDGE_COUNT - 4] else [0, 0, 0, 0]
        ss = [[v * v for v in self.square_in]] + self.ss[:2]

        # NORMALIZATION AND UPDATE
        g = [normalize(self.es[1][k], self.shift) for k in range(4)]
        norm_permit = 1 if (self.counted[EDGE_PRODUCT - 4] and self.primed) else 0
        total = sum(self.g)
        update = [(4 * self.g[k] - total) << (15 - cfg.mu_shift) for k in range(4)]
        update_permit = 1 if (self.norm_permit and not cfg.freeze) else 0
        skew_acc = list(self.skew_acc)
        if self.update_permit:
            trial = [self.skew_acc[k] + self.update[k] for k in range(4)]
            if all(fits(v, ACC_BITS) for v in trial):
                skew_acc = trial

        # EPOCH COUNTER AND ROTATION
        c_word = self.counted[EDGE_COUNT - 1 - 4]
        rotation = self.epoch_index & 3
        end = 0
        epoch_index = self.epoch_index
        log2_count = self.log2_count
        if c_word:
            if self.epoch_index == (1 << self.log2_count) - 1:
                end = 1
                epoch_index = 0
                log2_count = clamp_epoch_log2(cfg.epoch_log2)
            else:
                epoch_index = self.epoch_index + 1

        # JITTER ERROR
        yjw = [sample for w in reversed(self.yj[:5]) for sample in w]
        n = 8 + rotation
        jit_window = [yjw[n]] + [yjw[n + i] + yjw[n - i] for i in range(1, 6)]
        jit_tags = [(c_word, rotation, end)] + self.jit_tags[:4]
        raw = self.jit_window[0] << 16
        for i, a in enumerate(JIT_TAPS, start=1):
            raw -= a * self.jit_window[i]
        jit_err = sat((self.jit_raw + (1 << 11)) >> 12, 16)
        jit_sq = [self.jit_err * self.jit_err, self.jit_sq[0]]
        slope_sel = self.ss[1][self.jit_tags[3][1]]

        # ACCUMULATORS AND HOLD REGISTERS
        c5, r5, end5 = self.jit_tags[4]
        err_acc = list(self.err_acc)
        slope_acc = list(self.slope_acc)
        if c5:
            err_acc[r5] += self.jit_sq[1]
            slope_acc[r5] += self.slope_sel
        grad_acc = [self.grad_acc[k] + self.es_term[2][k] for k in range(4)]
        square_acc = [self.square_acc[k] + self.ss[2][k] for k in range(4)]
        hold_err, hold_slope, hold_skew = self.hold_err, self.hold_slope, self.hold_skew
        hold_grad, hold_square = self.hold_grad, self.hold_square
        log2_sum, hold_log2, epoch_count = self.log2_sum, self.hold_log2, self.epoch_count
        if end5:
            hold_err = [max(0, v) for v in err_acc]
            hold_slope = list(slope_acc)
            hold_skew = list(est)
            hold_grad = grad_acc
            hold_square = square_acc
            hold_log2 = self.log2_sum
            log2_sum = self.log2_count
            err_acc = [-(JIT_FLOOR << (self.log2_count - 2))] * 4
            slope_acc = [0] * 4
            grad_acc = [0] * 4
            square_acc = [0] * 4
            epoch_count = (self.epoch_count + 1) & 0xFFFF

        # NORMALIZATION SHIFT FROM THE ENDED EPOCH
        norm_pending = [end5, self.norm_pending[0]]
        power_total = sum(self.hold_square)
        shift, primed = self.shift, self.primed
        if self.norm_pending[1] and self.power_total != 0:
            n_lead = leading_one(self.power_total)
            shift = max(SHIFT_MIN, min(SHIFT_MAX, SHIFT_OFFSET + self.hold_log2 - n_lead))
            primed = 1

        # FIGURE MUX
        fig_err = self.hold_err[fig_sel]
        fig_slope = self.hold_slope[fig_sel]

        # COMMIT
        self.rst_q = rst_smp
        self.words = words
        self.valids = valids
        self.counted = [counted_now] + self.counted[:7]
        self.slopes = slopes
        self.xcorr = xcorr
        self.product = product
        self.y = y
        self.yj = yj
        self.cap_err = list(self.error)
        self.cap_slope = list(s_err)
        self.error = error
        self.es = es
        self.es_term = es_term
        self.square_in = square_in
        self.ss = ss
        self.g = g
        self.norm_permit = norm_permit
        self.update = update
        self.update_permit = update_permit
        self.skew_acc = skew_acc
        self.out_data = sample_late if cfg.bypass else list(self.y[0])
        self.out_valid = self.valids[EDGE_OUT - 1]
        self.epoch_index = epoch_index
        self.log2_count = log2_count
        self.jit_window = jit_window
        self.jit_tags = jit_tags
        self.jit_raw = raw
        self.jit_err = jit_err
        self.jit_sq = jit_sq
        self.slope_sel = slope_sel
        self.err_acc = err_acc
        self.slope_acc = slope_acc
        self.hold_err = hold_err
        self.hold_slope = hold_slope
        self.hold_skew = hold_skew
        self.hold_log2 = hold_log2
        self.log2_sum = log2_sum
        self.epoch_count = epoch_count
        self.grad_acc = grad_acc
        self.square_acc = square_acc
        self.hold_grad = hold_grad
        self.hold_square = hold_square
        self.norm_pending = norm_pending
        self.power_total = power_total
        self.shift = shift
        self.primed = primed
        self.fig_err = fig_err
        self.fig_slope = fig_slope
        if rst:
            self.apply_reset()
        if self.check_widths:
            self.check()

    def apply_reset(self):
        log2 = clamp_epoch_log2(self.config.epoch_log2)
        self.valids = [0] * 8
        self.counted = [0] * 8
        self.norm_permit = 0
        self.update_permit = 0
        self.skew_acc = [ACC_HALF] * 4
        self.out_valid = 0
        self.epoch_index = 0
        self.log2_count = log2
        self.jit_tags = [(0, 0, 0)] * 5
        self.log2_sum = log2
        self.err_acc = [-(JIT_FLOOR << (log2 - 2))] * 4
        self.slope_acc = [0] * 4
        self.hold_err = [0] * 4
        self.hold_slope = [0] * 4
        self.hold_skew = [0] * 4
        self.hold_log2 = log2
        self.epoch_count = 0
        self.grad_acc = [0] * 4
        self.square_acc = [0] * 4
        self.hold_grad = [0] * 4
        self.hold_square = [0] * 4
        self.norm_pending = [0, 0]
        self.shift = 0
        self.primed = 0

    def check(self):
        for v in self.err_acc + self.hold_err:
            assert fits(v, POW_BITS), "error power out of range"
        for v in self.slope_acc + self.hold_slope:
            assert 0 <= v < (1 << POW_BITS), "slope power out of range"
        for v in self.grad_acc + self.hold_grad:
            assert fits(v, POW_BITS), "gradient sum out of range"
        for v in self.square_acc + self.hold_square:
            assert 0 <= v < (1 << POW_BITS), "slope power sum out of range"
        assert self.power_total < (1 << POW_BITS)
        for v in self.slopes[0]:
            assert abs(v) < (1 << 14), "slope out of range"
        for v in self.es[0]:
            assert fits(v, 32)
        for v in self.update:
            assert fits(v, 38)
        assert sum(self.skew_acc) == 4 * ACC_HALF, "skew accumulators do not sum to zero"
