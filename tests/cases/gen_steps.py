import argparse
import itertools
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from gen_cases import MU_SHIFT, EPOCH_LOG2, pack, write  # noqa: E402
from lane_model import ACC_HALF, DIFF_TAPS, Config, LaneModel, jitter_figure  # noqa: E402

LEVELS = [-150, -50, 50, 150]
TONE_AMPLITUDE = 520
TONE_STEP = 0.3           # radians per sample
KICK = 8                  # LSB on sub-ADC 0, in every fourth word of the tone
TONE_WORDS = 262          # one epoch of counted words
GAP = 120
FINE_START = 8            # burst words
FINE_SPACING = 5
COARSE_START = 270
COARSE_SPACING = 8
TAIL = 30

# Accumulator values here are in steps of 2^7, the update quantum at a mu shift of 8.
QUANTUM = 1 << (15 - MU_SHIFT)
LIMIT = 1 << 19
LOW = -(1 << 32) // QUANTUM
HIGH = (1 << 32) // QUANTUM - 1
START = ACC_HALF // QUANTUM
FINE_SHIFT = 0
COARSE_SHIFT = 19


# A one-LSB step between samples n and n+1 gives both a slope of +1 (up) or -1 (down) and every other sample a
# slope of 0. The loop errors there are -3 and +3 whichever the direction, so e*s is -3 on sample n and +3 on
# sample n+1. An estimate changes such a corrected sample only at -32768 and a slope of +1, so these products
# hold whatever the estimates are until one accumulator reaches its lower bound.
def normalized(product, shift):
    value = product << shift if shift >= 0 else product >> -shift
    return max(-LIMIT, min(LIMIT - 1, value))


def step_updates(k, shift):
    def update(g):
        return [4 * g[i] - sum(g) for i in range(4)]
    if k < 3:
        g = [0, 0, 0, 0]
        g[k] = normalized(-3, shift)
        g[k + 1] = normalized(3, shift)
        return [update(g)]
    return [update([0, 0, 0, normalized(-3, shift)]), update([normalized(3, shift), 0, 0, 0])]


def take(acc, k, shift):
    trials = []
    for u in step_updates(k, shift):
        trial = [acc[i] + u[i] for i in range(4)]
        if all(LOW <= value <= HIGH for value in trial):
            acc = trial
            trials.append(trial)
        else:
            trials.append(None)
    return acc, trials


# The tone epoch sets the shift of the next one to 0, where each step at sub-ADC t lowers accumulator t by 12.
# Its steps set the shift of the third epoch to 19, where every product saturates and each step moves two
# accumulators by about 2^21. The search finds counts of coarse steps whose last one takes accumulator t
# exactly to its lower bound, after fine steps that make up the remainder.
def plan(t):
    best = None
    for counts in itertools.product(range(20), repeat=4):
        if counts[t] < 16:
            continue
        acc = [START] * 4
        for k in range(4):
            for u in step_updates(k, COARSE_SHIFT):
                acc = [acc[i] + counts[k] * u[i] for i in range(4)]
        remainder = acc[t] - LOW
        if remainder < 0 or remainder % 12:
            continue
        worst = max(abs(acc[i]) for i in range(4) if i != t)
        if worst > 0.8 * HIGH:
            continue
        key = (remainder // 12 + sum(counts), worst)
        if best is None or key < best[0]:
            best = (key, counts, remainder // 12)
    _, counts, fine = best

    # coarse steps in an order that keeps the other three accumulators close together, the landing step last
    acc = [START] * 4
    for _ in range(fine):
        acc, _ = take(acc, t, FINE_SHIFT)
    left = list(counts)
    left[t] -= 1
    coarse = []
    while sum(left):
        choices = []
        for k in range(4):
            if left[k]:
                after, trials = take(acc, k, COARSE_SHIFT)
                if None not in trials and all(trial[t] > LOW for trial in trials):
                    choices.append((max(abs(after[i]) for i in range(4) if i != t), k, after))
        _, k, acc = min(choices)
        coarse.append(k)
        left[k] -= 1
    acc, trials = take(acc, t, COARSE_SHIFT)
    assert trials[-1] is not None and trials[-1][t] == LOW
    return [t] * fine, coarse + [t]


def lane_case(c):
    t = c
    fine, coarse = plan(t)
    words = [[0, 0, 0, 0]] * 8
    valid = [0] * 8

    # tone epoch, with the figure of sub-ADC 0 raised far above that of its neighbours
    for w in range(TONE_WORDS):
        word = []
        for k in range(4):
            x = LEVELS[c] + int(round(TONE_AMPLITUDE * math.sin(TONE_STEP * (4 * w + k) + 0.9 * c)))
            if k == 0 and w % 4 == 3:
                x += KICK if (w // 4) % 2 else -KICK
            word.append(x)
        words.append(word)
        valid.append(1)
    words += [[0, 0, 0, 0]] * GAP
    valid += [0] * GAP

    # steps, alternately down and up, then one up beside sub-ADC t after the landing
    toggles = []
    for i, k in enumerate(fine):
        toggles.append((4 * (FINE_START + FINE_SPACING * i) + k + 1, 1 if i % 2 else -1))
    for i, k in enumerate(coarse):
        toggles.append((4 * (COARSE_START + COARSE_SPACING * i) + k + 1, 1 if i % 2 else -1))
    level = sum(step for _, step in toggles)

    # The third epoch ends before that step, so that it holds the estimate at the bound.
    last_counted = 2 + 2 * (1 << EPOCH_LOG2)
    assert COARSE_START + COARSE_SPACING * len(coarse) + 8 < last_counted
    after = last_counted + 2
    if level > 0:
        toggles.append((4 * after + t + 1, -1))
        after += 4
    toggles.append((4 * after + t + 1, 1))
    burst = after + 8
    offsets = np.zeros(4 * burst, dtype=np.int64)
    for n, step in toggles:
        offsets[n:] += step
    for w in range(burst):
        words.append([LEVELS[c] + int(offsets[4 * w + k]) for k in range(4)])
        valid.append(1)
    return words, valid


def run_lane(words, valid, t):
    lane = LaneModel(DIFF_TAPS, Config(mu_shift=MU_SHIFT, epoch_log2=EPOCH_LOG2))
    outputs = []
    epochs = []
    landed = []
    last = 0
    for clock in range(len(valid)):
        if lane.update_permit and any(lane.update):
            trial = [lane.skew_acc[k] + lane.update[k] for k in range(4)]
            if trial[t] == LOW * QUANTUM and all(LOW * QUANTUM <= x <= HIGH * QUANTUM for x in trial):
                landed.append(clock)
        lane.step([int(x) for x in words[clock]], int(valid[clock]))
        if lane.out_valid:
            outputs.append(list(lane.out_data))
        if lane.epoch_count != last:
            last = lane.epoch_count
            figures = [jitter_figure(lane.hold_err[k], lane.hold_slope[k]) for k in range(4)]
            epochs.append((figures, list(lane.hold_skew), list(lane.hold_slope), list(lane.hold_err),
                           list(lane.hold_grad), list(lane.hold_square)))
    return outputs, epochs, landed


def main():
    parser = argparse.ArgumentParser(description="Write the steps case of tests/cases from the lane model.")
    parser.add_argument("--out", default=os.path.dirname(os.path.abspath(__file__)))
    args = parser.parse_args()
    command = "python3 tests/cases/gen_steps.py"
    cases = [lane_case(c) for c in range(4)]
    clocks = max(len(valid) for _, valid in cases) + TAIL
    all_words = []
    all_valid = []
    for c, (words, valid) in enumerate(cases):
        words = np.array(words + [[0, 0, 0, 0]] * (clocks - len(words)), dtype=np.int64)
        valid = np.array(valid + [0] * (clocks - len(valid)), dtype=np.int64)
        assert np.abs(words).max() <= 2047
        outputs, epochs, landed = run_lane(words, valid, c)

        # the properties the bench relies on
        assert len(landed) == 1, f"lane {c}: accumulator {c} reaches its lower bound {len(landed)} times"
        assert epochs[2][1][c] == -32768, f"lane {c}: estimate {epochs[2][1][c]} at the third epoch end"
        err_pow, slope_pow = epochs[0][3], epochs[0][2]
        upper = [err_pow[k] >> 24 > slope_pow[k] >> 24 for k in range(4)]
        below = [err_pow[k] < slope_pow[k] for k in range(4)]
        assert upper == [True, False, False, True] and below == [False, True, True, False], (upper, below)

        all_words.append(words)
        all_valid.append(valid)
        write(os.path.join(args.out, f"steps_out_lane{c}.hex"), [f"{pack(o, 12):012x}" for o in outputs], command)
        lines = []
        sums = []
        for figures, skew, slope_power, error_power, gradient, square in epochs:
            value = (pack(error_power, 48) | (pack(slope_power, 48) << 192)
                     | (pack(skew, 16) << 384) | (pack(figures, 16) << 448))
            lines.append(f"{value:0128x}")
            sums.append(f"{pack(gradient, 48) | (pack(square, 48) << 192):096x}")
        write(os.path.join(args.out, f"steps_epoch_lane{c}.hex"), lines, command)
        write(os.path.join(args.out, f"steps_sums_lane{c}.hex"), sums, command)
        print(f"steps lane {c}: {len(outputs)} outputs, {len(epochs)} epochs, lower bound at clock {landed[0]}")
    lines = []
    for clock in range(clocks):
        data = 0
        valid_bits = 0
        for c in range(4):
            data |= pack(all_words[c][clock], 12) << (48 * c)
            valid_bits |= int(all_valid[c][clock]) << c
        lines.append(f"{(valid_bits << 192) | data:049x}")
    write(os.path.join(args.out, "steps_in.hex"), lines, command)
    return 0


if __name__ == "__main__":
    sys.exit(main())
