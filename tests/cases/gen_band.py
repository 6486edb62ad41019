import argparse
import copy
from collections import Counter
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from gen_cases import EPOCH_LOG2, MU_SHIFT, pack, run_lane, write, write_lane  # noqa: E402
from lane_model import (DIFF_COEFFS, DIFF_SHIFT, DIFF_TAPS, EDGE_PRODUCT, SHIFT_MAX, SHIFT_OFFSET, Config,  # noqa: E402
                        LaneModel, leading_one, normalize, sat)

COMMAND = "python3 tests/cases/gen_band.py"
TAPS = DIFF_COEFFS[DIFF_TAPS]
EPOCH = 1 << EPOCH_LOG2
G_MAX = (1 << 19) - 1

# TIMING OF THE LANE MODEL
# A word fed in step w is corrected with the estimates held at the start of step w + 6, and its products are
# normalized in step w + 12 with the shift held then.
CORRECT_DELAY = 6
NORM_DELAY = 12

# LAYOUT
LEAD_WORDS = 8            # idle words before the first valid one, as in the other cases
TAIL_WORDS = 30           # idle words at the end
SLOT = 4                  # words per planned product: the target sample sits in the second word
GUARD = 16                # counted words kept free of probes at both ends of an epoch
FILLER_END = 12           # counted words kept idle between the filler and the end of an epoch
STEER_LIMIT = 1024        # largest estimate left before a probe region

# REACH
# |e| <= 16 * 2048 - 8 = 32,760 and |s| <= (3162 + 689 + 89) * 4095 / 2048 < 7,879, so |e*s| < 2^28 and the
# leading sign change of a product lies at bit 28 or below.
E_MAX = 32760
S_MAX = 7878


def slope(x, i):
    total = 0
    for j, h in enumerate(TAPS, start=1):
        total += h * (x[i + j] - x[i - j])
    return (total + (1 << (DIFF_SHIFT - 1))) >> DIFF_SHIFT


def corrected(x, i, est, s):
    t = (x[i] << 16) - est * s
    return sat((t + (1 << 15)) >> 16, 12)


def leading_change(p):
    """The highest bit t at which bits t - 1 and t of the 32-bit product differ, 0 for a product of 0 or -1."""
    return p.bit_length() if p >= 0 else (-p - 1).bit_length()


def band_bottom(shift):
    return 20 - shift


def hw_normalize(p, shift, cut=None):
    """The hardware's normalization, by its band of sign changes; cut removes one bit of the change vector."""
    raw = p & 0xFFFFFFFF
    amount = 31 - shift
    band = [(amount <= t + 11) and (t <= amount + 20) for t in range(32)]
    change = [((raw >> t) & 1) ^ (((raw << 1) >> t) & 1) for t in range(32)]
    if cut is not None:
        change[cut] = 0
    fits = not any(change[t] and band[t] for t in range(32))
    extended = (((-1 if p < 0 else 0) << 63) | (raw << 31)) & ((1 << 83) - 1)
    kept = (extended >> amount) & ((1 << 20) - 1)
    if fits:
        return kept - (1 << 20) if kept >> 19 else kept
    return -(1 << 19) if p < 0 else G_MAX


class Lane(LaneModel):
    """The lane model, with a trace of what each step normalizes."""

    def step(self, in_data, in_valid, rst_smp=0, fig_sel=0):
        if self.trace is not None:
            permit = bool(self.counted[EDGE_PRODUCT - 4] and self.primed)
            self.trace.append((list(self.es[1]), self.shift, permit))
        super().step(in_data, in_valid, rst_smp, fig_sel)


class Stream:
    """One lane's words, fed to the model as they are planned."""

    def __init__(self):
        self.model = Lane(DIFF_TAPS, Config(mu_shift=MU_SHIFT, epoch_log2=EPOCH_LOG2))
        self.model.check_widths = False
        self.model.trace = []
        self.words = []
        self.valid = []
        self.first_valid = None

    def feed(self, word, valid=1):
        if valid and self.first_valid is None:
            self.first_valid = len(self.words)
        self.words.append([int(v) for v in word])
        self.valid.append(valid)
        self.model.step(self.words[-1], valid)

    def samples(self, extra_words=4):
        x = [v for w in self.words for v in w]
        return x + [0] * (4 * extra_words)

    def counted_index(self, w):
        """Counted words before word w, with valid words from first_valid on (the first three are not counted)."""
        return w - self.first_valid - 3

    def epoch_position(self, w):
        c = self.counted_index(w)
        return c // EPOCH, c % EPOCH

    def estimates_ahead(self, words):
        """Estimates held at the start of each coming step, were the next words all idle."""
        trace = self.model.trace
        self.model.trace = None
        ahead = copy.deepcopy(self.model)
        self.model.trace = trace
        start = len(self.words)
        held = {}
        for step in range(start, start + words + CORRECT_DELAY + 1):
            held[step] = ahead.estimates()
            ahead.step([0, 0, 0, 0], 1)
        return held


# PLANNING ONE PRODUCT
# The probe is seven samples around a target sample n, with idle samples around them. The search walks the
# seven values until the product e*s at n lands in the wanted range, with e and s worked out as the lane does.

class Probe:
    def __init__(self, stream, k):
        self.stream = stream
        self.start = len(stream.words)
        self.n = 4 * (self.start + 1) + k
        x = stream.samples(SLOT + 3)
        self.x = x
        held = stream.estimates_ahead(SLOT + 2)
        self.est = {i: held[i // 4 + CORRECT_DELAY][i % 4] for i in range(self.n - 6, self.n + 7)}

    def evaluate(self, values):
        x = self.x
        n = self.n
        for j in range(7):
            x[n - 3 + j] = values[j]
        s = {i: slope(x, i) for i in range(n - 6, n + 7)}
        y = {i: corrected(x, i, self.est[i], s[i]) for i in range(n - 2, n + 3)}
        e = 6 * y[n] - 4 * (y[n - 1] + y[n + 1]) + y[n - 2] + y[n + 2]
        return e, s[n], sum(v * v for v in s.values())

    def words(self, values):
        x = list(self.x)
        for j in range(7):
            x[self.n - 3 + j] = values[j]
        base = 4 * self.start
        return [x[base + 4 * w: base + 4 * w + 4] for w in range(SLOT)]


def slope_deltas(s_goal):
    """Differences x[n+j] - x[n-j], j = 1, 2, 3, that give the slope s_goal, the smallest first."""
    found = []
    base = int(round(s_goal * 2048 / TAPS[0]))
    for d1 in range(base - 3, base + 4):
        for d2 in range(-6, 7):
            for d3 in range(-6, 7):
                if max(abs(d1), abs(d2), abs(d3)) > 4095:
                    continue
                if (TAPS[0] * d1 + TAPS[1] * d2 + TAPS[2] * d3 + (1 << (DIFF_SHIFT - 1))) >> DIFF_SHIFT == s_goal:
                    found.append((abs(d2) + abs(d3), d1, d2, d3))
    found.sort()
    return [(d1, d2, d3) for _, d1, d2, d3 in found]


def seed_values(e_goal, s_goal, rng):
    """Samples n - 3 .. n + 3 that give e_goal and s_goal with the estimates at zero, or near them."""
    for d1, d2, d3 in slope_deltas(s_goal)[:6]:
        # e = 6 x[n] - 4 (2a + d1) + (2b + d2) with x[n-1] = a, x[n-2] = b
        r = e_goal + 4 * d1 - d2
        if r % 2:
            continue
        best = None
        for xn in range(max(-2048, r // 6 - 8), min(2047, r // 6 + 8) + 1):
            a_low, a_high = max(-2048, -2048 - d1), min(2047, 2047 - d1)
            centre = max(a_low, min(a_high, -(r - 6 * xn) // 8))
            for a in range(max(a_low, centre - 2), min(a_high, centre + 2) + 1):
                rest = r - 6 * xn + 8 * a
                b = rest // 2
                if rest % 2 or not (-2048 <= b <= 2047 and -2048 <= b + d2 <= 2047):
                    continue
                score = abs(b) + abs(a) + abs(a + d1)
                if best is None or score < best[0]:
                    best = (score, xn, a, b)
                if abs(b) < 4:
                    break
        if best is not None:
            _, xn, a, b = best
            c = -(d3 // 2)
            return [c, b, a, xn, a + d1, b + d2, c + d3]
    d1 = max(-4095, min(4095, int(round(s_goal * 2048 / TAPS[0]))))
    xn = max(-2048, min(2047, e_goal // 6 + rng.randint(-20, 20)))
    a = ((6 * xn - e_goal) // 4 - d1) // 2
    a = max(-2048 - min(d1, 0), min(2047 - max(d1, 0), a))
    return [0, 0, a, xn, a + d1, 0, 0]


def climb(probe, lo, hi, e_goal, s_goal, rng, iterations, budget):
    """Walk the seven samples until the product lies in [lo, hi] with a slope power of at most budget."""
    values = seed_values(e_goal, s_goal, rng)

    def cost(v):
        e, s, power = probe.evaluate(v)
        p = e * s
        over = max(0, power - budget)
        miss = 0 if lo <= p <= hi else 4 * abs(s - s_goal) + abs(e - e_goal) + 1
        return miss + over, e, s, power

    best, e, s, power = cost(values)
    for _ in range(iterations):
        if best == 0:
            return values, e, s, power
        trial = list(values)
        j = rng.randrange(7)
        r = rng.random()
        if r < 0.6:
            trial[j] += rng.choice((-1, 1))
        elif r < 0.85:
            trial[j] += rng.randint(-40, 40)
        else:
            i = rng.randrange(7)
            step = rng.choice((-1, 1))
            trial[j] += step
            trial[i] += step
        trial = [max(-2048, min(2047, v)) for v in trial]
        c, e2, s2, p2 = cost(trial)
        if c <= best:
            best, values, e, s, power = c, trial, e2, s2, p2
    return (values, e, s, power) if best == 0 else None


def factor_pairs(target, rng):
    """(e, s) goals whose product is the target, the easier ones first."""
    if target == 0:
        return [(0, rng.choice((1, -1)) * rng.randint(1, 40))]
    magnitude = abs(target)
    pairs = []
    s = 1
    while s <= S_MAX and s * s <= magnitude * 64:
        if magnitude % s == 0:
            e = magnitude // s
            if e <= E_MAX - 2.6 * s - 400:
                pairs.append((e, s))
        s += 1
    rng.shuffle(pairs)
    pairs.sort(key=lambda pair: -min(pair[0], 30000) / 30000 + (pair[1] > 6000))
    goals = []
    for e, s in pairs[:24]:
        sign = rng.choice((1, -1))
        goals.append((sign * (1 if target > 0 else -1) * e, sign * s))
    return goals


def range_goals(lo, hi, rng):
    goals = []
    for _ in range(16):
        target = rng.randint(lo, hi)
        magnitude = abs(target)
        s_low = max(1, -(-magnitude // (E_MAX - 3000)))
        s_high = min(S_MAX - 400, max(s_low, magnitude))
        if s_low > s_high:
            continue
        s = rng.randint(s_low, min(s_high, max(s_low, s_low * 4)))
        e = magnitude // s
        sign = rng.choice((1, -1))
        goals.append((sign * (1 if target > 0 else -1) * e, sign * s))
    return goals


def extreme_values(probe, lo, hi, budget):
    """For the largest products: the seven samples at full scale, each sign in turn."""
    for signs in range(128):
        values = [2047 if (signs >> j) & 1 else -2048 for j in range(7)]
        e, s, power = probe.evaluate(values)
        if lo <= e * s <= hi and power <= budget:
            return values, e * s, power
    return None


def plan(stream, k, lo, hi, rng, exact, budget):
    """Seven samples that give sub-ADC k's next target sample a product in [lo, hi], or None."""
    probe = Probe(stream, k)
    if min(abs(lo), abs(hi)) >= 1 << 26:
        found = extreme_values(probe, lo, hi, budget)
        if found:
            values, product, power = found
            return probe, values, product, power
    goals = factor_pairs(lo, rng) if exact else range_goals(lo, hi, rng)
    for e_goal, s_goal in goals:
        for _ in range(3):
            found = climb(probe, lo, hi, e_goal, s_goal, rng, 2500, budget)
            if found:
                values, e, s, power = found
                return probe, values, e * s, power
    return None


# TASKS

class Task:
    def __init__(self, kind, shift, k, lo, hi, exact, note, fallback=None):
        self.kind = kind
        self.shift = shift
        self.k = k
        self.lo = lo
        self.hi = hi
        self.exact = exact
        self.note = note
        self.fallback = fallback
        self.product = None


def window(t, shift, sign):
    """Products whose only sign change in the band is at bit t: the leading change at t, and bits from one below
    the band's bottom up to t - 1 equal."""
    bottom = band_bottom(shift)
    if sign > 0:
        lo = max(1 << (t - 1), (1 << t) - (1 << (bottom - 1)))
        return lo, (1 << t) - 1
    hi = min(-(1 << (t - 1)) - 1, -(1 << t) + (1 << (bottom - 1)) - 1)
    return -(1 << t), hi


def largest_tasks(shift):
    """Where no product reaches the band, the largest that the samples reach, which must fit."""
    tasks = []
    for k in range(4):
        tasks.append(Task("fits", shift, k, 1 << 26, (1 << 27) - 1, False, "largest positive product, fits"))
        tasks.append(Task("fits", shift, k, -(1 << 27), -(1 << 26) - 1, False, "largest negative product, fits"))
    return tasks


def bound_tasks(shift):
    """Both sides of the saturation bound in every sub-ADC: the exact edge products, or the nearest that the
    search finds where it does not find the edge itself (no e and s within reach make 2^17 - 1, a prime)."""
    tasks = []
    edge = 1 << (19 - shift)
    near = max(1, edge >> 6)
    for k in range(4):
        tasks.append(Task("fits", shift, k, edge - 1, edge - 1, True, "largest positive product that fits",
                          (max(edge >> 1, edge - near), edge - 1)))
        tasks.append(Task("saturates", shift, k, edge, edge, True, "smallest positive product that saturates",
                          (edge, min(2 * edge - 1, edge + near))))
        tasks.append(Task("fits", shift, k, -edge, -edge, True, "most negative product that fits",
                          (-edge, -edge + near - 1)))
        tasks.append(Task("saturates", shift, k, -edge - 1, -edge - 1, True, "largest negative product that "
                          "saturates", (max(-2 * edge, -edge - near), -edge - 1)))
    return tasks


def walk_tasks(shift, top_bit):
    tasks = []
    for t in range(band_bottom(shift) + 1, top_bit + 1):
        k = (t + shift) % 4
        for sign in (1, -1):
            lo, hi = window(t, shift, sign)
            whole = (1 << (t - 1), (1 << t) - 1) if sign > 0 else (-(1 << t), -(1 << (t - 1)) - 1)
            tasks.append(Task("walk", shift, k, lo, hi, lo == hi, f"only sign change in the band at bit {t}",
                              whole))
    return tasks


# FILLER
# A pattern of five samples repeated over a multiple of five words, so that each sub-ADC takes every sample of
# the pattern equally often and the updates of the pattern cancel over it. It sets the slope power of the epoch.

FILLER_PATTERN = (1, 1, -1, -1, 0)
STRONG_PATTERN = (1, 1, -1)    # about twice the slope power a sample, for the filler that sets shift -8
WALK_SHIFTS = (12, 8, 4, 0, -4)
WALK_NEXT = -3
WALK_FILLER = 40          # words kept for the filler after a walk


def filler_words(amplitude, blocks, pattern=FILLER_PATTERN):
    period = len(pattern)
    samples = [amplitude * pattern[i % period] for i in range(4 * period * blocks)]
    return [samples[4 * w: 4 * w + 4] for w in range(period * blocks)]


def slope_power(x, first_word, last_word):
    return sum(slope(x, i) ** 2 for i in range(4 * first_word, 4 * last_word + 4))


def choose_filler(stream, p_low, p_high, room, pattern=FILLER_PATTERN):
    """Filler words whose slope power, with the epoch's so far, lands in [p_low, p_high): None for none needed."""
    x = stream.samples(0)
    start = len(stream.words)
    first = start - stream.counted_index(start) % EPOCH

    def power(words):
        trial = x + [v for w in words for v in w] + [0] * 16
        return slope_power(trial, first, start + len(words))

    so_far = power([])
    if p_low <= so_far < p_high:
        return None
    if so_far >= p_high:
        raise RuntimeError(f"slope power {so_far} of the epoch is over {p_high} before its filler")
    for blocks in range(1, room // len(pattern) + 1):
        if power(filler_words(2047, blocks, pattern)) < p_low:
            continue
        low, high = 1, 2047
        while low < high:
            middle = (low + high) // 2
            if power(filler_words(middle, blocks, pattern)) >= p_low:
                high = middle
            else:
                low = middle + 1
        for amplitude in (low, low + 1, low + 2):
            words = filler_words(amplitude, blocks, pattern)
            if p_low <= power(words) < p_high:
                return words
    raise RuntimeError(f"no filler of {room} words gives a slope power in [{p_low}, {p_high})")


def power_window(shift):
    """Slope powers that give this shift at the next epoch end: 25 - leading one = shift."""
    lead = SHIFT_OFFSET + EPOCH_LOG2 - shift
    if shift == SHIFT_MAX:
        return 1, 1 << (lead + 1)
    return 1 << lead, 1 << (lead + 1)


# THE BUILDER

class Builder:
    def __init__(self, seed):
        self.stream = Stream()
        self.rng = random.Random(seed)
        self.done = []
        self.missed = []
        self.planned = {}        # word -> (target sample, product, task)
        self.shifts = []

    def idle(self, count=1, valid=1):
        for _ in range(count):
            self.stream.feed([0, 0, 0, 0], valid)

    def position(self):
        return self.stream.epoch_position(len(self.stream.words))

    def to_epoch_start(self, epoch):
        while self.position() < (epoch, GUARD):
            self.idle()

    def begin_epoch(self, shift=None):
        """Idle words up to the first counted word past the guard of the next epoch that has room; with a shift,
        the epoch is listed as running at it. Returns the epoch."""
        epoch = self.position()[0] + (self.position()[1] >= GUARD)
        self.to_epoch_start(epoch)
        if shift is not None:
            self.shifts.append((epoch, shift))
        return epoch

    def feed_filler(self, p_low, p_high, room, pattern=FILLER_PATTERN):
        """The filler words that choose_filler picks, if any are needed."""
        for word in choose_filler(self.stream, p_low, p_high, room, pattern) or []:
            self.stream.feed(word)

    def room(self):
        """Counted words left in this epoch before the guard at its end."""
        return EPOCH - GUARD - self.position()[1]

    def epoch_power(self):
        """Slope power of the current epoch's counted words so far, with idle words after them."""
        start = len(self.stream.words)
        first = start - self.stream.counted_index(start) % EPOCH
        return slope_power(self.stream.samples(4), first, start - 1)

    def place(self, task, budget):
        found = plan(self.stream, task.k, task.lo, task.hi, self.rng, task.exact, budget)
        if found is None and task.fallback is not None:
            lo, hi = task.fallback
            found = plan(self.stream, task.k, lo, hi, self.rng, False, budget)
            task.exact = False
        if found is None:
            return False
        probe, values, product, _ = found
        for word in probe.words(values):
            self.stream.feed(word)
        self.planned[probe.start + 1] = (probe.n, product, task)
        task.product = product
        self.done.append(task)
        return True

    def budget(self, cap, remaining):
        return max(0, (cap - self.epoch_power()) // (remaining + 1))

    def steer(self, shift, cap, rounds=8, largest=None):
        for _ in range(rounds):
            start = len(self.stream.words)
            est = self.stream.estimates_ahead(SLOT + 2)[start + 1 + CORRECT_DELAY]
            k = max(range(4), key=lambda i: abs(est[i]))
            if abs(est[k]) <= STEER_LIMIT or self.room() < SLOT + 4:
                return
            g = max(-G_MAX, min(G_MAX, -est[k] * 1024 // 3))
            magnitude = abs(g) >> shift if shift >= 0 else abs(g) << (-shift)
            magnitude = max(1, magnitude if largest is None else min(largest, magnitude))
            sign = 1 if g > 0 else -1
            lo, hi = sorted((sign * max(1, magnitude // 2), sign * magnitude))
            task = Task("steer", shift, k, lo, hi, False, "brings an estimate back towards zero")
            if not self.place(task, self.budget(cap, 24)):
                return

    def run_epoch(self, shift, tasks, next_shift, walk=False):
        """Tasks at this epoch's shift, within the slope power that still lets the next epoch run at this
        shift (for a walk, at the next shift); then filler for the next shift. Returns the tasks left for
        another epoch at this shift and the shift of the next epoch."""
        epoch = self.begin_epoch(shift)
        cap = (power_window(next_shift if walk else shift)[1] * 7) // 8
        self.steer(shift, cap)
        left = []
        for i, task in enumerate(tasks):
            budget = (cap - self.epoch_power()) // 2 if walk else self.budget(cap, len(tasks) - i)
            if self.room() < SLOT + 10 + FILLER_END + WALK_FILLER * walk or not self.place(task, budget):
                left.append(task)
        if left and walk:
            self.missed += left
            left = []
        if left:
            next_shift = shift
        self.feed_filler(*power_window(next_shift), EPOCH - FILLER_END - self.position()[1])
        self.finish_epoch(epoch)
        return left, next_shift

    def finish_epoch(self, epoch):
        while self.position()[0] == epoch:
            self.idle()

    def run(self, schedule, shift, final_shift):
        """Each (shift, tasks) in turn, repeating a shift while its tasks do not fit one epoch; a task that
        fits no epoch of its own is missed."""
        i = 0
        while i < len(schedule):
            planned, tasks = schedule[i]
            assert planned == shift, f"schedule wants shift {planned}, the lane is at {shift}"
            next_shift = schedule[i + 1][0] if i + 1 < len(schedule) else final_shift
            left, shift = self.run_epoch(shift, tasks, next_shift)
            if left and len(left) == len(tasks):
                self.missed += left
                left = []
                shift = next_shift
                self.fix_shift(shift)
            if left:
                schedule[i] = (planned, left)
            else:
                i += 1
        return shift

    def settled(self):
        """Estimates once every word fed so far has made its update."""
        ahead = self.stream.estimates_ahead(SLOT + 16)
        return ahead[max(ahead)]

    def spike(self, m):
        """One full-scale sample on sub-ADC m between idle words. Its neighbours take products of about
        -6.2 and +6.2 times its square, which saturate g at a shift of -5 or more: the estimate of sub-ADC
        m - 1 moves down by 2,048 and that of m + 1 up by 2,048 (the products two samples away cancel)."""
        word = [0, 0, 0, 0]
        word[m] = 2047
        self.stream.feed([0, 0, 0, 0])
        self.stream.feed(word)
        self.stream.feed([0, 0, 0, 0])
        self.stream.feed([0, 0, 0, 0])

    def bit_28(self):
        """For each sub-ADC k: an epoch at a shift of -5 or -4 whose filler sets shift -8 and whose spikes then
        drive the estimates of sub-ADCs k - 1 and k + 1 to about +20,000 and -20,000; then an epoch at shift -8
        with a product of each sign whose leading sign change is bit 28. The estimates are not driven back: the
        next sub-ADC's epoch starts from those that its predecessor left."""
        shift = WALK_NEXT
        # The walks leave estimates of several thousand: an epoch of steering products first.
        epoch = self.begin_epoch(shift)
        self.steer(shift, 1 << 40, 48, 1 << 26)
        shift = self.low_shift()
        self.finish_epoch(epoch)
        for k in range(4):
            epoch = self.begin_epoch(shift)
            self.steer(shift, 1 << 40, 12, 1 << 26)
            p_low = power_window(-8)[0]
            self.feed_filler(p_low, (p_low * 3) // 2, EPOCH - FILLER_END - self.position()[1] - 60, STRONG_PATTERN)
            while self.room() > SLOT + FILLER_END:
                est = self.settled()
                if est[(k - 1) % 4] >= 20000 and est[(k + 1) % 4] <= -20000:
                    break
                self.spike((k + 2) % 4)
            print(f"bit 28, sub-ADC {k}: estimates {self.settled()}")
            self.finish_epoch(epoch)
            epoch = self.begin_epoch(-8)
            for sign in (1, -1):
                lo, hi = (1 << 27, (1 << 28) - 1) if sign > 0 else (-(1 << 28), -(1 << 27) - 1)
                task = Task("bit 28", -8, k, lo, hi, False, "only sign change in the band at bit 28")
                if not self.place(task, 1 << 40):
                    self.missed.append(task)
            shift = self.low_shift()
            self.finish_epoch(epoch)

    def low_shift(self):
        """Filler for the next epoch's shift: the one that this epoch's slope power gives, held to -5 or -4,
        where a spike's products saturate g."""
        power = self.epoch_power()
        shift = min(-4, SHIFT_OFFSET + EPOCH_LOG2 - leading_one(max(power, 1)))
        if shift < -5:
            raise RuntimeError(f"slope power {power} leaves shift {shift}, below -5")
        self.feed_filler(*power_window(shift), EPOCH - FILLER_END - self.position()[1])
        return shift

    def fix_shift(self, shift):
        """An idle epoch whose slope power sets the shift."""
        epoch = self.begin_epoch()
        self.feed_filler(*power_window(shift), EPOCH - GUARD - FILLER_END)
        self.finish_epoch(epoch)


def build(seed):
    b = Builder(seed)
    b.idle(LEAD_WORDS, valid=0)
    # Epoch 0 is not primed: it only sets the first shift.
    b.idle(GUARD + 4)
    b.feed_filler(*power_window(SHIFT_MAX), 100)
    b.finish_epoch(0)
    # Phase 1: every shift from 19 down, with the products on both sides of its saturation bound.
    schedule = [(shift, bound_tasks(shift)) for shift in range(SHIFT_MAX, -8, -1)]
    schedule.append((-8, largest_tasks(-8)))
    b.run(schedule, SHIFT_MAX, -5)
    # Phase 2: at some shifts, the leading sign change walks across the band, with no other change in it where
    # the samples reach that. Each walk follows an idle epoch that sets its shift, and lets the next epoch run at
    # a low shift, which the walk's largest products need.
    for walk_shift in WALK_SHIFTS:
        b.fix_shift(walk_shift)
        b.run_epoch(walk_shift, walk_tasks(walk_shift, 27), WALK_NEXT, walk=True)
    # Phase 3: bit 28, which needs a product of 2^27 or more and so large estimates of the right signs.
    b.bit_28()
    return b


def check(b):
    """Every planned product, as the model normalized it."""
    trace = b.stream.model.trace
    problems = []
    for word, (n, product, task) in sorted(b.planned.items()):
        step = word + NORM_DELAY
        products, shift, permit = trace[step]
        seen = products[n % 4]
        if seen != product:
            problems.append(f"word {word} sub-ADC {n % 4}: planned {product}, model {seen}")
        elif shift != task.shift:
            problems.append(f"word {word}: normalized at shift {shift}, planned {task.shift}")
        elif not permit:
            problems.append(f"word {word}: no update permitted")
    return problems


def coverage(b):
    """For each sub-ADC and band bit, the shifts at which a permitted product's only band change lay there."""
    trace = b.stream.model.trace
    seen = {}
    mismatch = 0
    for products, shift, permit in trace:
        if not permit:
            continue
        for k in range(4):
            p = products[k]
            if hw_normalize(p, shift) != normalize(p, shift):
                mismatch += 1
            bottom = band_bottom(shift)
            t = leading_change(p)
            if t < max(bottom, 1):
                continue
            cut = hw_normalize(p, shift, cut=t)
            if cut != normalize(p, shift):
                seen.setdefault((k, t, 1 if p > 0 else -1), set()).add(shift)
    return seen, mismatch


def main():
    parser = argparse.ArgumentParser(description="Write the band case of tests/cases from the lane model.")
    parser.add_argument("--out", default=os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--report", action="store_true", help="print the sweep and write nothing")
    parser.add_argument("--top-bit", type=int, default=28,
                        help="every bit from 1 to this one must hold a product with no other sign change in the band")
    args = parser.parse_args()
    b = build(args.seed)
    b.idle(TAIL_WORDS, valid=0)
    problems = check(b)
    for line in problems[:20]:
        print("planned product not met:", line)
    seen, mismatch = coverage(b)
    print("epochs per shift:", sorted(Counter(shift for _, shift in b.shifts).items(), reverse=True))
    print(f"{len(b.stream.words)} clocks, {len(b.done)} products placed, {len(b.missed)} not found, "
          f"{mismatch} normalizations where the band differs from the model")
    bounds = [task for task in b.done if task.kind in ("fits", "saturates") and task.lo == task.hi]
    edges = sum(1 for task in bounds if task.product == task.lo)
    walks = [task for task in b.done if task.kind == "walk"]
    windows = sum(1 for task in walks if task.lo <= task.product <= task.hi)
    steers = sum(1 for task in b.done if task.kind == "steer")
    print(f"bound products {len(bounds)}, {edges} of them the edge product itself; walk products {len(walks)}, "
          f"{windows} with no other sign change in the band; {steers} steering products")
    print(f"bit 28 products: {sorted(task.product for task in b.done if task.kind == 'bit 28')}")
    for task in bounds:
        if task.product != task.lo:
            print(f"nearest: shift {task.shift} sub-ADC {task.k} {task.kind} edge {task.lo} got {task.product}")
    for task in b.missed:
        print(f"not found: shift {task.shift} sub-ADC {task.k} {task.kind} [{task.lo}, {task.hi}] ({task.note})")
    missing = []
    for k in range(4):
        for sign in (1, -1):
            bits = [t for t in range(1, 32) if (k, t, sign) in seen]
            print(f"sub-ADC {k} {'+' if sign > 0 else '-'}: only-change bits {bits}")
            missing += [(k, t, sign) for t in range(1, args.top_bit + 1) if t not in bits]
    for k, t, sign in missing:
        print(f"no product of sub-ADC {k} with its only sign change in the band at bit {t}, sign {sign:+d}")
    if problems or mismatch or missing or b.stream.first_valid != LEAD_WORDS:
        return 1
    if args.report:
        return 0
    words = b.stream.words
    valid = b.stream.valid
    outputs, epoch_rows = run_lane(words, valid)
    for lane in range(4):
        write_lane(args.out, "band", lane, outputs, epoch_rows, COMMAND)
    lines = []
    for clock in range(len(words)):
        data = 0
        for lane in range(4):
            data |= pack(words[clock], 12) << (48 * lane)
        lines.append(f"{(valid[clock] * 0xF << 192) | data:049x}")
    write(os.path.join(args.out, "band_in.hex"), lines, COMMAND)
    print(f"band: {len(outputs)} outputs and {len(epoch_rows)} epoch ends in each lane, all four lanes alike")
    return 0


if __name__ == "__main__":
    sys.exit(main())
