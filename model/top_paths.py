import argparse
import random
import sys

import lane_model

# JITTER FIGURE
FIGURE_SHIFT = 16
FIGURE_BITS = 16
FIGURE_MAX = (1 << FIGURE_BITS) - 1
POWER_BITS = 48

# TRIM
TRIM_CODES = 16
TRIM_BITS = 10
TRIM_RESET_CODE = 0x200
TRIM_DIVIDE = 8

# CAPTURE AND LOG
CAPTURE_WORDS = 256
LOG_WORDS = 128
LOG_QUEUE_DEPTH = 4


def jitter_figure(err_pow, slope_pow, shift=FIGURE_SHIFT):
    if slope_pow == 0:
        return FIGURE_MAX
    return min(FIGURE_MAX, (err_pow << shift) // slope_pow)


def divide_serial(err_pow, slope_pow, shift=FIGURE_SHIFT):
    # Same steps as the divider: one compare for saturation, then one quotient bit per clock.
    dividend = err_pow << shift
    remainder = dividend >> FIGURE_BITS
    if remainder >= slope_pow:
        return FIGURE_MAX, 1
    low = dividend & FIGURE_MAX
    quotient = 0
    for bit in range(FIGURE_BITS - 1, -1, -1):
        remainder = (remainder << 1) | ((low >> bit) & 1)
        quotient <<= 1
        if remainder >= slope_pow:
            remainder -= slope_pow
            quotient |= 1
    return quotient, FIGURE_BITS


class TrimPath:
    """Trim shadow, divider and output registers, advanced one clk_smp edge at a time."""

    def __init__(self):
        self.shadow = [TRIM_RESET_CODE] * TRIM_CODES
        self.outputs = [None] * TRIM_CODES
        self.counter = 0
        self.enable = 0

    def edge(self, rst_smp, write=None):
        # Inputs are the values held just before the edge; returns True if clk_trim rises on it.
        trim_edge = self.enable == 1
        if trim_edge:
            self.outputs = list(self.shadow)

        if rst_smp:
            self.shadow = [TRIM_RESET_CODE] * TRIM_CODES
        elif write is not None:
            index, value = write
            self.shadow[index] = value & ((1 << TRIM_BITS) - 1)

        self.enable = int(self.counter == TRIM_DIVIDE - 2 and not rst_smp)
        self.counter = 0 if rst_smp else (self.counter + 1) % TRIM_DIVIDE
        return trim_edge

    def trim_data(self):
        if None in self.outputs:
            return None
        word = 0
        for index, code in enumerate(self.outputs):
            word |= code << (TRIM_BITS * index)
        return word


def capture_image(cap_words, start):
    # Word a of a history buffer holds the lane's capture output on clock start + a.
    return [cap_words[start + address] for address in range(CAPTURE_WORDS)]


class EstimateLog:
    """Four-entry queue in front of the 128-word circular estimate log."""

    def __init__(self):
        self.queue = []
        self.memory = [None] * LOG_WORDS
        self.pointer = 0
        self.overflow = False

    def edge(self, ending_lanes, est_skew):
        # One word leaves the queue for the memory on each capture clock, then the new words join in lane order.
        if self.queue:
            self.memory[self.pointer] = self.queue.pop(0)
            self.pointer = (self.pointer + 1) % LOG_WORDS
        for lane in sorted(ending_lanes):
            if len(self.queue) < LOG_QUEUE_DEPTH:
                self.queue.append(est_skew[lane])
            else:
                self.overflow = True

    def level(self):
        return len(self.queue)


# SELF CHECK
def check(count, seed):
    generator = random.Random(seed)
    limit = (1 << POWER_BITS) - 1
    corners = [(0, 0), (0, 1), (1, 0), (limit, 1), (1, limit), (limit, limit)]
    for _ in range(count):
        slope_pow = generator.randint(0, limit) >> generator.randint(0, POWER_BITS)
        err_pow = generator.randint(0, limit) >> generator.randint(0, POWER_BITS)
        corners.append((err_pow, slope_pow))
    for err_pow, slope_pow in corners:
        quotient, _ = divide_serial(err_pow, slope_pow)
        assert quotient == jitter_figure(err_pow, slope_pow), (err_pow, slope_pow)
        assert quotient == lane_model.jitter_figure(err_pow, slope_pow), (err_pow, slope_pow)

    trim = TrimPath()
    for _ in range(5):
        trim.edge(rst_smp=1)
    edges = [cycle for cycle in range(1, 40) if trim.edge(rst_smp=0)]
    assert edges == [8, 16, 24, 32], edges
    assert trim.trim_data() == sum(TRIM_RESET_CODE << (TRIM_BITS * index) for index in range(TRIM_CODES))

    words = list(range(1000, 1400))
    image = capture_image(words, 17)
    assert image[0] == 1017 and image[CAPTURE_WORDS - 1] == 1017 + CAPTURE_WORDS - 1

    log = EstimateLog()
    log.edge([0, 1, 2, 3], [10, 11, 12, 13])
    log.edge([2], [20, 21, 22, 23])
    assert log.queue == [11, 12, 13, 22] and log.memory[0] == 10 and not log.overflow
    log.edge([0, 1], [30, 31, 32, 33])
    assert log.queue == [12, 13, 22, 30] and log.overflow
    print(f"top_paths: {len(corners)} figures, trim edges and log queue agree")


def write_divider_cases(path, count, seed):
    generator = random.Random(seed)
    limit = (1 << POWER_BITS) - 1
    rows = [(0, 0), (5, 0), (limit, 1), (1, limit), (limit, limit), (1 << 20, 1 << 47)]
    # The saturation compare is taken in two 24-bit halves: equal halves, an upper half above with the lower
    # half below (once by little, where the steps would also give all ones, and once by far, where they would
    # not), and an upper half equal with the lower half one below.
    half = 1 << (POWER_BITS // 2)
    rows += [(0x123456789ABC, 0x123456789ABC), (5 * half, 4 * half + half - 1), (0xFFFF00 * half, half - 1),
             (4 * half + 7, 4 * half + 8)]
    while len(rows) < count:
        slope_pow = generator.randint(1 << 20, limit) >> generator.randint(0, 24)
        # Ratios inside the figure's range, where the divider does real work
        err_pow = (slope_pow * generator.randint(0, 1 << 17)) >> (FIGURE_SHIFT + 1)
        err_pow += generator.randint(0, 3)
        rows.append((err_pow, slope_pow))
    with open(path, "w") as handle:
        handle.write(f"// Generated by python3 model/top_paths.py --cases {path} --count {count} --seed {seed}\n")
        handle.write("// One row per figure: err_pow (48 bits), slope_pow (48 bits), figure (16 bits), in hex\n")
        for err_pow, slope_pow in rows:
            handle.write(f"{err_pow:012x}{slope_pow:012x}{jitter_figure(err_pow, slope_pow):04x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--cases")
    parser.add_argument("--count", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.cases:
        write_divider_cases(arguments.cases, arguments.count, arguments.seed)
    if arguments.check or not arguments.cases:
        check(2000, arguments.seed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
