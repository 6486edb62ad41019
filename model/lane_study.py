import argparse
import copy
import sys
import time

import numpy as np

from converter import CHIRP_PERIOD, Chirp, Converter, SAMPLE_PERIOD
from lane_model import (ACC_HALF, DIFF_COEFFS, DIFF_TAPS, JIT_TAPS, POW_BITS, Config, LaneModel,
                        jitter_figure, leading_one)

SKEW_PS = (5.0, -3.0, -1.0, -1.0)
JITTER_FS = (100.0, 200.0, 300.0, 400.0)
SKEW_TOLERANCE_PS = 0.15
UNIT_PS = SAMPLE_PERIOD * 1e12 / 32768

# SKEW SETS
# Those of the test cases, the alternating pattern among them.
OTHER_SKEWS_PS = (
    (-2.0, 4.0, -3.0, 1.0),
    (1.5, 1.5, -1.5, -1.5),
    (-6.0, 2.0, 2.0, 2.0),
    (-4.0, 4.0, -4.0, 4.0),
    (8.0, -8.0, 2.0, -2.0),
)

# Scaled and rearranged copies of the last set, to see how its mean error grows
BIAS_SKEWS_PS = (
    (4.0, -4.0, 1.0, -1.0),
    (12.0, -12.0, 3.0, -3.0),
    (8.0, -8.0, 8.0, -8.0),
    (8.0, 0.0, -8.0, 0.0),
)

# STABILITY SWEEP
# A chirp of 1,250 LSB puts the total slope power of an epoch just below a power of two, where the
# normalization gain is highest.
STABILITY_MU_SHIFTS = range(6, 16)
STABILITY_CHIRPS = (300.0, 1024.0, 1250.0, 2047.0)
STABILITY_SWEEPS = 24
STABILITY_SKIP_SWEEPS = 6
SWEEP_CLOCKS = CHIRP_PERIOD // 4


def mixing_matrix():
    """Effective jitter of each sub-ADC's figure as a mix of the four jitters."""
    taps = np.array(JIT_TAPS, dtype=np.float64) / 65536.0
    matrix = np.eye(4)
    for k in range(4):
        for i, a in enumerate(taps, start=1):
            matrix[k, (k + i) % 4] += a * a
            matrix[k, (k - i) % 4] += a * a
    return matrix


def predicted_figures(jitter_fs):
    sigma2 = (np.array(jitter_fs) * 1e-15 / SAMPLE_PERIOD) ** 2
    return mixing_matrix() @ sigma2 * 2 ** 30


def run(lane, converter, clocks, on_epoch=None, on_clock=None, valid=None, block=4096):
    last = lane.epoch_count
    done = 0
    while done < clocks:
        count = min(block, clocks - done)
        words = converter.words(count)
        for i in range(count):
            v = 1 if valid is None else valid(done + i)
            lane.step([int(x) for x in words[i]], v)
            if on_clock:
                on_clock(done + i, lane)
            if lane.epoch_count != last:
                last = lane.epoch_count
                if on_epoch:
                    on_epoch(lane)
        done += count


def to_ps(values):
    return [v * UNIT_PS for v in values]


def study_converge(taps, log2, mu, amplitude, epochs, seed, skews=SKEW_PS, verbose=True):
    print(f"converge: {taps} taps, L = 2^{log2}, mu = 2^-{mu}, chirp {amplitude:.0f} LSB, "
          f"skews {skews} ps, jitter {JITTER_FS} fs")
    lane = LaneModel(taps, Config(mu_shift=mu, epoch_log2=log2))
    converter = Converter(skews, JITTER_FS, Chirp(amplitude=amplitude), seed=seed)
    rows = []
    powers = []

    def note(l):
        rows.append(to_ps(l.hold_skew))
        powers.append(sum(l.hold_square))

    run(lane, converter, epochs << log2, on_epoch=note)
    settled = None
    first = None
    for index, row in enumerate(rows, start=1):
        error = max(abs(a - b) for a, b in zip(row, skews))
        if verbose:
            print(f"  epoch {index:2d}  est_skew ps " + " ".join(f"{v:7.3f}" for v in row)
                  + f"  worst error {error:.3f}")
        if error <= SKEW_TOLERANCE_PS:
            settled = settled or index
            first = first or index
        else:
            settled = None
    half = np.array(rows[len(rows) // 2:]) - np.array(skews)
    worst_half = float(np.max(np.abs(half)))
    bias = float(np.max(np.abs(half.mean(axis=0))))
    print(f"  first within {SKEW_TOLERANCE_PS} ps at epoch {first}, within it from epoch {settled} on; "
          f"second half worst {worst_half:.3f} ps, largest mean error {bias:.3f} ps")
    print(f"  slope power total {min(powers):.4e} to {max(powers):.4e}, "
          f"spread {100 * (max(powers) / min(powers) - 1):.3f} %, "
          f"leading one {leading_one(min(powers))} to {leading_one(max(powers))}")
    return settled


def study_jitter(taps, log2, amplitude, epochs, seed, jitter=JITTER_FS):
    print(f"jitter: {taps} taps, L = 2^{log2}, chirp {amplitude:.0f} LSB, jitter {jitter} fs")
    lane = LaneModel(taps, Config(mu_shift=10, epoch_log2=10))
    converter = Converter(SKEW_PS, jitter, Chirp(amplitude=amplitude), seed=seed)
    run(lane, converter, 8 << 10)
    lane.config.epoch_log2 = log2
    run(lane, converter, 2 << 10)
    predicted = predicted_figures(jitter)
    figures = []
    run(lane, converter, epochs << log2,
        on_epoch=lambda l: figures.append([jitter_figure(l.hold_err[k], l.hold_slope[k])
                                           for k in range(4)]))
    figures = np.array(figures[1:], dtype=np.float64)
    print("  predicted q " + " ".join(f"{v:8.0f}" for v in predicted))
    worst = 0.0
    low = 1e9
    high = -1e9
    for row in figures:
        ratio = np.sqrt(row / predicted)
        worst = max(worst, float(np.max(np.abs(ratio - 1))))
        low = min(low, float(np.min(ratio)))
        high = max(high, float(np.max(ratio)))
        print("  measured  q " + " ".join(f"{v:8.0f}" for v in row)
              + "   sigma ratio " + " ".join(f"{v:5.3f}" for v in ratio))
    print(f"  worst sigma error {100 * worst:.1f} %, ratio {low:.3f} to {high:.3f}")
    return worst


def study_first_epoch(taps, seed):
    print(f"first epoch after reset: {taps} taps, chirp 2047 LSB, L = 2^10, mu = 2^-10")
    lane = LaneModel(taps, Config(mu_shift=10, epoch_log2=10))
    converter = Converter(SKEW_PS, JITTER_FS, Chirp(amplitude=2047.0), seed=seed)
    history = []
    for clock in range(4 << 10):
        lane.step([int(x) for x in converter.words(1)[0]], 1)
        history.append((lane.estimates(), lane.primed, lane.shift))
    first_move = next(i for i, h in enumerate(history) if any(h[0]))
    primed_at = next(i for i, h in enumerate(history) if h[1])
    print(f"  normalization ready after clock {primed_at}, shift {history[primed_at][2]}")
    print(f"  first estimate change after clock {first_move}")
    print("  estimates after four epochs, ps " + " ".join(f"{v:.3f}" for v in to_ps(lane.estimates())))


def study_longest_epoch(taps, seed):
    print(f"longest epoch: {taps} taps, chirp 2047 LSB, L = 2^16, three epochs")
    lane = LaneModel(taps, Config(mu_shift=12, epoch_log2=16))
    converter = Converter(SKEW_PS, JITTER_FS, Chirp(amplitude=2047.0), seed=seed)
    peaks = {"rotated s*s": 0, "ej*ej": 0, "s*s": 0, "|e*s|": 0, "total s*s": 0}

    def note(l):
        peaks["rotated s*s"] = max(peaks["rotated s*s"], max(l.hold_slope))
        peaks["ej*ej"] = max(peaks["ej*ej"], max(l.hold_err))
        peaks["s*s"] = max(peaks["s*s"], max(l.hold_square))
        peaks["|e*s|"] = max(peaks["|e*s|"], max(abs(v) for v in l.hold_grad))
        peaks["total s*s"] = max(peaks["total s*s"], sum(l.hold_square))

    run(lane, converter, 3 << 16, on_epoch=note)
    for name, value in peaks.items():
        print(f"  largest {name:11s} sum {value:.3e}  bits {value.bit_length()} of {POW_BITS}")


def study_drift(taps, clocks, seed):
    print(f"drift: {taps} taps, {clocks} clocks, L = 2^10, mu = 2^-10, sum checked every clock")
    lane = LaneModel(taps, Config(mu_shift=10, epoch_log2=10))
    converter = Converter(SKEW_PS, JITTER_FS, Chirp(amplitude=1024.0), seed=seed)
    worst = {"acc": 0, "est": 0}
    start = time.time()
    done = 0
    while done < clocks:
        count = min(4096, clocks - done)
        words = converter.words(count)
        for i in range(count):
            lane.step([int(x) for x in words[i]], 1)
            worst["acc"] = max(worst["acc"], abs(sum(lane.skew_acc) - 4 * ACC_HALF))
            worst["est"] = max(worst["est"], abs(sum(lane.estimates())))
        done += count
    print(f"  largest |sum of accumulators| {worst['acc']}, largest |sum of estimates| "
          f"{worst['est']} LSB, final ps " + " ".join(f"{v:.3f}" for v in to_ps(lane.estimates()))
          + f"  ({time.time() - start:.0f} s)")


def registers(lane):
    return {name: value for name, value in vars(lane).items() if name != "config"}


def study_drain(taps, seed):
    print(f"drain: {taps} taps, clocks after the last valid word until no register changes")
    lane = LaneModel(taps, Config(mu_shift=8, epoch_log2=8))
    converter = Converter(SKEW_PS, JITTER_FS, Chirp(), seed=seed)
    worst = 0
    for burst in (300, 511, 512, 513, 700):
        run(lane, converter, burst)
        last_change = 0
        previous = copy.deepcopy(registers(lane))
        for clock in range(1, 60):
            lane.step([0, 0, 0, 0], 0)
            state = registers(lane)
            if state != previous:
                last_change = clock
            previous = copy.deepcopy(state)
        worst = max(worst, last_change)
        print(f"  burst of {burst} clocks: last change {last_change} clocks after the last valid word")
    print(f"  stationary after {worst} clocks")


def stability_run(taps, mu, amplitude, seed):
    """Peak of max_k |est_k - skew_k| in ps over every clock after the first sweeps, and in the last sweep."""
    lane = LaneModel(taps, Config(mu_shift=mu, epoch_log2=8))
    converter = Converter(SKEW_PS, JITTER_FS, Chirp(amplitude=amplitude), seed=seed)
    skew = np.array(SKEW_PS)
    start = STABILITY_SKIP_SWEEPS * SWEEP_CLOCKS
    last = (STABILITY_SWEEPS - 1) * SWEEP_CLOCKS
    peaks = {"after": 0.0, "last": 0.0}
    totals = []

    def note_clock(clock, l):
        if clock >= start:
            error = float(np.max(np.abs(np.array(to_ps(l.estimates())) - skew)))
            peaks["after"] = max(peaks["after"], error)
            if clock >= last:
                peaks["last"] = max(peaks["last"], error)

    run(lane, converter, STABILITY_SWEEPS * SWEEP_CLOCKS, on_clock=note_clock,
        on_epoch=lambda l: totals.append(sum(l.hold_square)))
    gain = max(t / (1 << leading_one(t)) for t in totals)
    return peaks["after"], peaks["last"], gain


def study_stability(taps, seed):
    print(f"stability: {taps} taps, L = 2^8, skews {SKEW_PS} ps, {STABILITY_SWEEPS} sweeps, "
          f"peak |est - skew| over every clock after sweep {STABILITY_SKIP_SWEEPS} and in the last sweep")
    for amplitude in STABILITY_CHIRPS:
        for mu in STABILITY_MU_SHIFTS:
            after, last, gain = stability_run(taps, mu, amplitude, seed)
            print(f"  chirp {amplitude:6.0f} LSB  k {gain:5.3f}  mu 2^-{mu:<2d}  "
                  f"peak after sweep {STABILITY_SKIP_SWEEPS} {after:8.3f} ps  last sweep {last:8.3f} ps")


STUDIES = ("converge", "skews", "jitter", "first", "longest", "drain", "drift", "stability")


def main():
    parser = argparse.ArgumentParser(description="Convergence, jitter, range, drift and stability runs of the lane model.")
    parser.add_argument("studies", nargs="*", metavar="STUDY",
                        help="runs to make, from " + ", ".join(STUDIES) + " (default: all)")
    parser.add_argument("--taps", type=int, choices=sorted(DIFF_COEFFS), default=DIFF_TAPS)
    parser.add_argument("--quick", action="store_true", help="shorter drift run")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    unknown = [name for name in args.studies if name not in STUDIES]
    if unknown:
        parser.error("unknown study " + ", ".join(unknown))
    chosen = args.studies or STUDIES
    taps = args.taps
    if "converge" in chosen:
        study_converge(taps, 10, 10, 1024.0, 12, args.seed)
        study_converge(taps, 8, 8, 1024.0, 24, args.seed)
    if "skews" in chosen:
        for skews in OTHER_SKEWS_PS:
            study_converge(taps, 10, 10, 1024.0, 12, args.seed, skews=skews, verbose=False)
            study_converge(taps, 8, 8, 1024.0, 24, args.seed, skews=skews, verbose=False)
        for skews in BIAS_SKEWS_PS:
            study_converge(taps, 10, 10, 1024.0, 12, args.seed, skews=skews, verbose=False)
    if "jitter" in chosen:
        study_jitter(taps, 16, 1024.0, 4, args.seed)
        study_jitter(taps, 16, 2047.0, 3, args.seed, jitter=(100.0, 100.0, 100.0, 100.0))
    if "first" in chosen:
        study_first_epoch(taps, args.seed)
    if "longest" in chosen:
        study_longest_epoch(taps, args.seed)
    if "drain" in chosen:
        study_drain(taps, args.seed)
    if "drift" in chosen:
        study_drift(taps, 100_000 if args.quick else 1_000_000, args.seed)
    if "stability" in chosen:
        study_stability(taps, args.seed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
