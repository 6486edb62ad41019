import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from gen_cases import pack, run_lane, write  # noqa: E402

CLOCKS = 4000
SPACING = 10      # samples from one blip to the next, before the random extra of 0 to 2
LEVELS = [-150, -50, 50, 150]
BLIP_SUBS = [1, 3, 1, 3, 0, 2]


# A constant level with a one-LSB blip on the sub-ADCs of BLIP_SUBS in turn. Each blip gives its two
# neighbours a slope of +2 or -2 and a loop error of -4 or +4, so one neighbour's gradient is -8 and the
# other's +8. About 90 blips an epoch keep the total slope power between 2^9 and 2^10, so the shift stays at
# 16 and every +8 saturates g at its positive limit. The sub-ADCs are hit unevenly, so a wrong limit moves
# the estimates whether it is wrong in one sub-ADC or in all four.
def blip_words(lane, clocks, seed):
    rng = np.random.default_rng(seed + lane)
    samples = np.full(4 * clocks, LEVELS[lane], dtype=np.int64)
    position = 40
    turn = 0
    while position < 4 * clocks - 40:
        blip = position - position % 4 + BLIP_SUBS[turn % len(BLIP_SUBS)]
        samples[blip] += 1 if rng.integers(2) else -1
        turn += 1
        position = blip + SPACING + int(rng.integers(0, 3))
    return samples.reshape(clocks, 4)


def main():
    parser = argparse.ArgumentParser(description="Write the blips case of tests/cases from the lane model.")
    parser.add_argument("--out", default=os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--seed", type=int, default=5)
    args = parser.parse_args()
    command = "python3 tests/cases/gen_blips.py"
    all_words = []
    valid = np.ones(CLOCKS, dtype=np.int64)
    valid[:8] = 0
    valid[-30:] = 0
    for lane in range(4):
        words = blip_words(lane, CLOCKS, args.seed) * valid[:, None]
        all_words.append(words)
        outputs, epochs = run_lane(words, valid)
        write(os.path.join(args.out, f"blips_out_lane{lane}.hex"), [f"{pack(o, 12):012x}" for o in outputs], command)
        lines = []
        sums = []
        for figures, skew, slope_pow, err_pow, gradient, slope_power in epochs:
            value = (pack(err_pow, 48) | (pack(slope_pow, 48) << 192)
                     | (pack(skew, 16) << 384) | (pack(figures, 16) << 448))
            lines.append(f"{value:0128x}")
            sums.append(f"{pack(gradient, 48) | (pack(slope_power, 48) << 192):096x}")
        write(os.path.join(args.out, f"blips_epoch_lane{lane}.hex"), lines, command)
        write(os.path.join(args.out, f"blips_sums_lane{lane}.hex"), sums, command)
        print(f"blips lane {lane}: {len(outputs)} outputs, {len(epochs)} epochs")
    lines = []
    for clock in range(CLOCKS):
        data = 0
        for lane in range(4):
            data |= pack(all_words[lane][clock], 12) << (48 * lane)
        lines.append(f"{(int(valid[clock]) * 0xF << 192) | data:049x}")
    write(os.path.join(args.out, "blips_in.hex"), lines, command)
    return 0


if __name__ == "__main__":
    sys.exit(main())
