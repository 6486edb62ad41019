import argparse
import itertools
import math
import os
import sys
from collections import deque

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from gen_cases import MU_SHIFT, EPOCH_LOG2, pack, write  # noqa: E402
from lane_model import ACC_HALF, DIFF_TAPS, Config, LaneModel, jitter_figure, leading_one  # noqa: E402

LEVELS = [-150, -50, 50, 150]
TONE_AMPLITUDE = 520
TONE_STEP = 0.3           # radians per sample
KICK = 8                  # LSB on sub-ADC 0, in every fourth word of the tone
TONE_WORDS = 262          # one epoch of counted words
GAP = 120
TAIL = 30
EPOCH = 1 << EPOCH_LOG2

# LAYOUT
GUARD = 12                # counted words kept free at both ends of an epoch
STEP_SPACING = 2          # words from one step to the next
FINE_SPACING = 12         # longer than the loop, so that each action sees the estimates of the one before
BULK_SPACING = 5
BURST_GAP = 2             # idle words on both sides of a burst
BURST_WORDS = 46          # 40 of them counted

# UNITS
# The planner counts accumulators in quanta of 2^7, the update step at a mu shift of 8. The accumulators start
# at ACC_HALF and every update is a multiple of the quantum, so they never hold anything else.
QUANTUM = 1 << (15 - MU_SHIFT)
LOW = -(1 << 32) // QUANTUM
HIGH = (1 << 32) // QUANTUM - 1
START = ACC_HALF // QUANTUM
ESTIMATE_LSB = (1 << 17) // QUANTUM
UNIT = 1 << 21            # near the move of a saturated step
G_MAX = (1 << 19) - 1
G_MIN = -(1 << 19)

# WINDOWS OF Q AND FINE SHIFTS
LOWER_WINDOW = (-40, -24)
UPPER_WINDOW = (23, 39)
BULK_WINDOW = (-60, -4)
BULK_SHIFT = 3
REFUSAL_SHIFTS = (-1, -2, 0)
BURST_ESTIMATE = 8        # largest estimate on the sloped sub-ADCs of a burst


def in_range(acc):
    return all(LOW <= a <= HIGH for a in acc)


def failing(trial):
    """Accumulators a trial takes out of range, each with the bound it crosses."""
    return tuple((k, "low" if trial[k] < LOW else "high") for k in range(4) if not LOW <= trial[k] <= HIGH)


def estimate(a):
    return a // ESTIMATE_LSB


def at_lower_end(a):
    return a < LOW + ESTIMATE_LSB


# SATURATED STEPS
# A one-LSB step between sub-ADCs p and p + 1 gives both samples a slope of +1 or -1, and e*s is -3 on the first
# and +3 on the second whichever the direction. At a shift of 18 or 19 both products saturate g, and the step
# moves accumulator p down by UNIT - 1 quanta, p + 1 up by UNIT - 3 and the other two up by one. The products of
# p = 3 fall into two words, so that step is two updates. An estimate changes the corrected sample of such a
# slope only when it is -32768 and the step goes up, so steps are aimed down at that end.

def saturated_updates(pair):
    def update(g):
        return tuple(4 * g[k] - sum(g) for k in range(4))
    if pair < 3:
        g = [0, 0, 0, 0]
        g[pair] = G_MIN
        g[pair + 1] = G_MAX
        return [update(g)]
    return [update([0, 0, 0, G_MIN]), update([G_MAX, 0, 0, 0])]


SATURATED = [saturated_updates(p) for p in range(4)]


def apply(acc, updates):
    """Accumulators after the updates of one step, or None when any of them is refused."""
    for u in updates:
        trial = tuple(acc[k] + u[k] for k in range(4))
        if not in_range(trial):
            return None
        acc = trial
    return acc


# Written as a multiple c_k of UNIT and a small rest r_k, the accumulators keep Q_j = r_j - c_(j+1) - 2 c_(j+2)
# - 3 c_(j+3) through every saturated step. Accumulator j can then reach its lower bound only while Q_j lies
# in -64..0 and its upper bound only while it lies in -1..63, and the four always add up to 4 * START. Only
# epochs with a fine shift move Q from one accumulator to another.
def balance(acc):
    coarse = [(a + UNIT // 2) // UNIT for a in acc]
    rest = [acc[k] - UNIT * coarse[k] for k in range(4)]
    return [rest[j] - coarse[(j + 1) % 4] - 2 * coarse[(j + 2) % 4] - 3 * coarse[(j + 3) % 4] for j in range(4)]


# SEARCH

def search(start, goal, burst=False, limit=400000):
    """Shortest list of saturated steps from start to a state that goal(before, after) accepts. With burst set,
    the list holds "burst" at a state where a burst can be sent, before the goal."""
    first = (start, not burst)
    parent = {first: None}
    queue = deque([first])
    while queue:
        node = queue.popleft()
        acc, ready = node
        if not ready and burst_diagonal(acc) is not None:
            nxt = (acc, True)
            if nxt not in parent:
                parent[nxt] = (node, "burst")
                queue.appendleft(nxt)
        for pair in range(4):
            after = apply(acc, SATURATED[pair])
            if after is None:
                continue
            nxt = (after, ready)
            if nxt in parent:
                continue
            parent[nxt] = (node, pair)
            if ready and goal(acc, after):
                path = []
                while parent[nxt] is not None:
                    nxt, move = parent[nxt]
                    path.append(move)
                return path[::-1]
            queue.append(nxt)
            if len(parent) > limit:
                return None
    return None


def burst_diagonal(acc):
    for d in range(2):
        if all(abs(estimate(acc[k])) <= BURST_ESTIMATE for k in (d, d + 2)):
            return d
    return None


def can_leave(acc):
    """Some saturated step is taken from here, so that the next search does not start stuck."""
    return any(apply(acc, SATURATED[pair]) is not None for pair in range(4))


def lower_goal(j):
    """j lands on its lower bound, and the same step once more is refused at that bound alone."""
    def goal(before, after):
        if after[j] != LOW or before[j] == LOW or not can_leave(after):
            return False
        acc = after
        for u in SATURATED[j]:
            if failing(tuple(acc[k] + u[k] for k in range(4))) != ((j, "low"),):
                return False
        return True
    return goal


def upper_goal(j):
    def goal(before, after):
        return after[j] == HIGH and upper_refusal_pair(after, j) is not None and can_leave(after)
    return goal


def upper_refusal_pair(acc, j):
    """A step that leaves j out and would take it one quantum over its upper bound, refused there alone."""
    for pair in range(3):
        if j in (pair, pair + 1):
            continue
        u = SATURATED[pair][0]
        if failing(tuple(acc[k] + u[k] for k in range(4))) == ((j, "high"),):
            return pair
    return None


def clean_goal(before, after):
    """A state for a burst with every estimate below 2^14, where no slope of 2 is corrected."""
    return burst_diagonal(after) is not None and all(abs(estimate(a)) < 1 << 14 and not at_lower_end(a)
                                                     for a in after)


# ACTIONS
# An action adds deltas to the samples of a slot from sample start on and then changes the level by tail for
# good. A step between sub-ADCs p and p + 1 is ("pattern", p + 1, (), direction).

def step(pair, direction):
    return ("pattern", pair + 1, (), direction)


def blip(sub, sign):
    return ("pattern", sub, (sign,), 0)


NOOP = ("noop",)


def slot_samples(action, level, words):
    """Samples of a slot, and the change of level it leaves."""
    samples = [level] * (4 * words)
    if action == NOOP:
        return samples, 0
    _, start, deltas, tail = action
    for i, d in enumerate(deltas):
        samples[start + i] += d
    for n in range(start + len(deltas), 4 * words):
        samples[n] += tail
    return samples, tail


def measure(acc, shift, level, action):
    """Updates of one action on a primed lane with these accumulators and this shift, each with the
    accumulators before it, in quanta."""
    lane = LaneModel(DIFF_TAPS, Config(mu_shift=MU_SHIFT, epoch_log2=EPOCH_LOG2))
    lane.primed = 1
    lane.shift = shift
    lane.skew_acc = [a * QUANTUM for a in acc]
    body, tail = slot_samples(action, level, 3)
    samples = [level] * 40 + body + [level + tail] * 64
    updates = []
    for w in range(len(samples) // 4):
        if lane.update_permit and any(lane.update):
            updates.append((tuple(a // QUANTUM for a in lane.skew_acc), tuple(u // QUANTUM for u in lane.update)))
        lane.step(samples[4 * w:4 * w + 4], 1)
    return updates


def taken(acc, updates):
    """Accumulators after measured updates, or None when any of them is refused."""
    for _, u in updates:
        trial = tuple(acc[k] + u[k] for k in range(4))
        if not in_range(trial):
            return None
        acc = trial
    return acc


# FINE EPOCHS

FINE_ACTIONS = [step(p, d) for p in range(4) for d in (1, -1)] + [blip(k, s) for k in range(4) for s in (1, -1)]
STEPS_ONLY = FINE_ACTIONS[:8]


def fine_plan(acc, shift, level, targets, candidates=FINE_ACTIONS, limit=120):
    """Actions at a fine shift that bring Q_j into targets[j], one at a time while one comes closer."""
    def distance(state):
        q = balance(state)
        return sum(max(0, lo - q[j], q[j] - hi) for j, (lo, hi) in targets.items())

    plan = []
    offset = 0
    while distance(acc) > 0:
        if len(plan) >= limit:
            raise RuntimeError(f"no fine plan within {limit} actions from {acc}")
        best = None
        for action in candidates:
            after = taken(acc, measure(acc, shift, level + offset, action))
            if after is None or after == acc:
                continue
            key = (distance(after), abs(offset + action[3]))
            if best is None or key < best[0]:
                best = (key, action, after)
        if best is not None and best[0][0] < distance(acc):
            actions, acc = [best[1]], best[2]
        else:
            found = fine_sequence(acc, shift, level + offset, targets, candidates)
            if found is None:
                raise RuntimeError(f"fine plan stuck at {balance(acc)} for {targets}")
            actions, acc = found
        for action in actions:
            offset += action[3]
            plan.append(action)
    return plan, acc


def fine_sequence(acc, shift, level, targets, candidates, depth=12):
    """Shortest list of actions into the windows, searched on the targeted Q with the changes the actions give
    from here and then checked one action at a time."""
    keys = list(targets)
    moves = []
    for action in candidates:
        after = taken(acc, measure(acc, shift, level, action))
        if after is not None and after != acc:
            moves.append((action, tuple(balance(after)[j] - balance(acc)[j] for j in keys)))
    begin = tuple(balance(acc)[j] for j in keys)
    parent = {begin: None}
    queue = deque([(begin, 0)])
    found = None
    while queue and found is None:
        node, length = queue.popleft()
        if length == depth:
            continue
        for action, change in moves:
            nxt = tuple(node[i] + change[i] for i in range(len(keys)))
            if nxt in parent or any(abs(v) > 4096 for v in nxt):
                continue
            parent[nxt] = (node, action)
            if all(targets[keys[i]][0] <= nxt[i] <= targets[keys[i]][1] for i in range(len(keys))):
                found = nxt
                break
            queue.append((nxt, length + 1))
    if found is None:
        return None
    actions = []
    while parent[found] is not None:
        found, action = parent[found]
        actions.append(action)
    state = acc
    offset = 0
    for action in actions[::-1]:
        state = taken(state, measure(state, shift, level + offset, action))
        if state is None:
            return None
        offset += action[3]
    return actions[::-1], state


def lower_refusal(acc, shift, level, j):
    """A small pattern whose only refused update would take j from its lower bound one quantum below it, and
    the accumulators after its other updates."""
    best = None
    for length in (1, 2, 3):
        for deltas in itertools.product(range(-2, 3), repeat=length):
            if deltas[0] == 0 or deltas[-1] == 0:
                continue
            for tail in sorted({0, deltas[-1]}):
                for start in range(1, 5):
                    action = ("pattern", start, deltas, tail)
                    updates = measure(acc, shift, level, action)
                    state = acc
                    refused = []
                    for _, u in updates:
                        trial = tuple(state[k] + u[k] for k in range(4))
                        if failing(trial):
                            refused.append((state, u, failing(trial)))
                        else:
                            state = trial
                    if len(refused) != 1:
                        continue
                    before, u, fails = refused[0]
                    if fails != ((j, "low"),) or u[j] != -1 or before[j] != LOW:
                        continue
                    key = (len(updates), sum(abs(d) for d in deltas), length)
                    if best is None or key < best[0]:
                        best = (key, action, state)
        if best is not None:
            return best[1], best[2]
    return None


# BURSTS
# A burst repeats the word (L, L + A, L, L - A), or that word turned by one sub-ADC, between idle words. Its
# samples of sub-ADCs d and d + 2 lie on the level and have slopes of about 3A, and the others have no slope.
# Every loop error and product is then zero while the estimates of d and d + 2 stay below 2^15 / 3A, and the
# burst only adds slope power, which sets the shift of the next epoch.

def burst_word(level, amplitude, diagonal):
    word = [level, level + amplitude, level, level - amplitude]
    return word if diagonal == 0 else word[3:] + word[:3]


def burst_power(amplitude):
    rise = (6146 * amplitude + 1024) >> 11
    fall = (-6146 * amplitude + 1024) >> 11
    return (BURST_WORDS - 6) * (rise * rise + fall * fall)


def burst_amplitude(shift):
    """Smallest amplitude that gives the next epoch this shift with at least 1.25 times the least power."""
    lead = 17 + EPOCH_LOG2 - shift
    for amplitude in range(1, 2048):
        power = burst_power(amplitude)
        if power >= 1.25 * (1 << lead):
            assert leading_one(power + 512) == lead, (shift, amplitude)
            return amplitude
    raise ValueError(shift)


# LANE PLAN
# Lane c takes accumulators c and c + 2 to both bounds, then c + 1 and c + 3. A lower landing is the last step of
# a saturated epoch with a burst, and the same step after it is refused. The next epoch has a fine shift,
# opens with a pattern whose update is refused one quantum below the bound and moves Q for the next landings.
# An upper landing is followed by a step that would take the accumulator one quantum over the bound.

class LanePlan:
    def __init__(self, c):
        self.c = c
        self.level = LEVELS[c]
        self.offset = 0
        self.acc = (START,) * 4
        self.history = [self.acc]
        self.phases = []
        self.expected = []

    def steps(self, path):
        actions = []
        for pair in path:
            recent = self.history[-6:] + [self.acc]
            direction = -1 if any(at_lower_end(state[pair]) for state in recent) or self.offset > 0 else 1
            actions.append(step(pair, direction))
            self.offset += direction
            self.acc = apply(self.acc, SATURATED[pair])
            self.history.append(self.acc)
        return actions

    def refused_step(self, pair, event):
        direction = -1 if at_lower_end(self.acc[pair]) or self.offset > 0 else 1
        self.offset += direction
        self.expected.append(event)
        return [step(pair, direction)]

    def fine(self, shift, targets, spacing, first=None, candidates=FINE_ACTIONS):
        actions = []
        if first is not None:
            action, self.acc = first
            actions.append(action)
            self.offset += action[3]
        plan, self.acc = fine_plan(self.acc, shift, self.level + self.offset, targets, candidates)
        for action in plan:
            self.offset += action[3]
        actions += plan
        self.history.append(self.acc)
        self.phases.append({"kind": "fine", "shift": shift, "actions": actions, "spacing": spacing,
                            "after": self.acc})

    def saturated(self, pre, burst=None, post=()):
        self.phases.append({"kind": "saturated", "pre": pre, "burst": burst, "post": list(post), "after": self.acc})

    def upper(self, j):
        path = search(self.acc, upper_goal(j))
        if path is None:
            raise RuntimeError(f"lane {self.c}: no way to the upper bound of {j} from Q {balance(self.acc)}")
        actions = self.steps(path)
        self.expected.append(("high", j))
        actions += self.refused_step(upper_refusal_pair(self.acc, j), ("high, refused one quantum over", j))
        return actions

    def lower(self, j):
        """Steps to the lower bound of j around a burst, with the refused step after the landing, and the shift
        and pattern of the next epoch."""
        path = search(self.acc, lower_goal(j), burst=True)
        if path is None:
            raise RuntimeError(f"lane {self.c}: no way to the lower bound of {j} from Q {balance(self.acc)}")
        split = path.index("burst")
        pre = self.steps(path[:split])
        diagonal = burst_diagonal(self.acc)
        post = self.steps(path[split + 1:])
        self.expected.append(("low", j))
        post += self.refused_step(j, ("low, refused", j))
        for shift in REFUSAL_SHIFTS:
            found = lower_refusal(self.acc, shift, self.level + self.offset, j)
            if found is not None:
                break
        else:
            raise RuntimeError(f"lane {self.c}: no pattern refused one quantum under the lower bound of {j}")
        self.expected.append(("low, refused one quantum under", j))
        return pre, {"diagonal": diagonal, "amplitude": burst_amplitude(shift)}, post, shift, found

    def build(self):
        j0, j1, j2, j3 = [(self.c + i) % 4 for i in range(4)]
        self.fine(0, {j0: LOWER_WINDOW, j2: LOWER_WINDOW}, STEP_SPACING, candidates=STEPS_ONLY)
        for first, second in ((j0, j2), (j1, j3)):
            pre, burst, post, shift, pattern = self.lower(first)
            self.saturated(pre, burst, post)
            self.fine(shift, {first: UPPER_WINDOW, second: LOWER_WINDOW}, FINE_SPACING, first=pattern)
            pre = self.upper(first)
            more, burst, post, shift, pattern = self.lower(second)
            self.saturated(pre + more, burst, post)
            self.fine(shift, {second: UPPER_WINDOW}, FINE_SPACING, first=pattern)
            pre = self.upper(second)
            if first != j0:
                self.saturated(pre)
                break

            # The other two hold nearly all of Q by now. An epoch at a larger shift hands it over, from a state
            # where no estimate alters the slopes of its steps and blips.
            pre += self.steps(search(self.acc, clean_goal))
            self.saturated(pre, {"diagonal": burst_diagonal(self.acc), "amplitude": burst_amplitude(BULK_SHIFT)})
            self.fine(BULK_SHIFT, {j1: BULK_WINDOW, j3: BULK_WINDOW}, BULK_SPACING)
        return self


# TIMELINE
# The lanes share one pattern of valid words, so their epochs end on the same clocks and the estimate log holds
# lane c of epoch e at entry 4e + c.

class Timeline:
    def __init__(self, plans):
        self.plans = plans
        self.valid = []
        self.words = [[] for _ in plans]
        self.offset = [0] * len(plans)
        self.phase_words = []
        self.known = 0
        self.known_count = 0

    def idle(self, count):
        self.valid += [0] * count
        for words in self.words:
            words += [[0, 0, 0, 0]] * count

    def level(self, count):
        for c, plan in enumerate(self.plans):
            self.words[c] += [[plan.level + self.offset[c]] * 4] * count
        self.valid += [1] * count

    def slot(self, actions, spacing):
        for c, plan in enumerate(self.plans):
            samples, tail = slot_samples(actions[c], plan.level + self.offset[c], spacing)
            self.words[c] += [samples[4 * w:4 * w + 4] for w in range(spacing)]
            self.offset[c] += tail
        self.valid += [1] * spacing

    def burst(self, bursts):
        self.level(3)
        self.idle(BURST_GAP)
        for c, plan in enumerate(self.plans):
            word = burst_word(plan.level + self.offset[c], bursts[c]["amplitude"], bursts[c]["diagonal"])
            self.words[c] += [list(word)] * BURST_WORDS
        self.valid += [1] * BURST_WORDS
        self.idle(BURST_GAP)
        self.level(3)

    def counted(self):
        """Counted words so far, taking the words still to come as valid."""
        size = len(self.valid)
        while self.known < size - 3:
            m = self.known
            self.known_count += m >= 3 and all(self.valid[m - 3:m + 4])
            self.known += 1
        return self.known_count + sum(m >= 3 and all(self.valid[m - 3:]) for m in range(self.known, size))

    def room(self):
        return EPOCH - self.counted() % EPOCH

    def next_epoch(self):
        while self.counted() % EPOCH:
            self.level(1)
        self.level(GUARD)

    def slots(self, lists, spacing, split=True):
        for i in range(max(len(actions) for actions in lists)):
            if self.room() < spacing + GUARD:
                if not split:
                    raise RuntimeError("actions that must share an epoch do not fit in one")
                self.next_epoch()
            self.slot([actions[i] if i < len(actions) else NOOP for actions in lists], spacing)

    def phase(self, index):
        phases = [plan.phases[index] for plan in self.plans]
        self.phase_words.append(len(self.valid))
        if phases[0]["kind"] == "fine":
            self.slots([p["actions"] for p in phases], phases[0]["spacing"], split=False)
        else:
            self.slots([p["pre"] for p in phases], STEP_SPACING)
            if phases[0]["burst"] is not None:
                posts = max(len(p["post"]) for p in phases)
                if self.room() < 6 + BURST_WORDS + STEP_SPACING * posts + GUARD:
                    self.next_epoch()
                self.burst([p["burst"] for p in phases])
                self.slots([p["post"] for p in phases], STEP_SPACING, split=False)
        self.next_epoch()


def tone_words(c):
    words = []
    for w in range(TONE_WORDS):
        word = []
        for k in range(4):
            x = LEVELS[c] + int(round(TONE_AMPLITUDE * math.sin(TONE_STEP * (4 * w + k) + 0.9 * c)))
            if k == 0 and w % 4 == 3:
                x += KICK if (w // 4) % 2 else -KICK
            word.append(x)
        words.append(word)
    return words


def build_timeline(plans):
    timeline = Timeline(plans)
    timeline.idle(8)

    # tone epoch, with the figure of sub-ADC 0 raised far above that of its neighbours
    for c in range(len(plans)):
        timeline.words[c] += tone_words(c)
    timeline.valid += [1] * TONE_WORDS
    timeline.idle(GAP)
    timeline.level(3 + GUARD)
    for index in range(len(plans[0].phases)):
        timeline.phase(index)
    timeline.idle(TAIL)
    return timeline


# MODEL RUN

def run_lane(words, valid, lane=None, marks=()):
    """Outputs, epoch rows, every update the lane tried with the accumulators it would take out of range, and
    the accumulators and shift at the marked clocks."""
    lane = lane or LaneModel(DIFF_TAPS, Config(mu_shift=MU_SHIFT, epoch_log2=EPOCH_LOG2))
    outputs = []
    epochs = []
    updates = []
    states = {}
    last = 0
    for clock in range(len(valid)):
        if clock in marks:
            states[clock] = (tuple(a // QUANTUM for a in lane.skew_acc), lane.shift)
        if lane.update_permit and any(lane.update):
            assert all(u % QUANTUM == 0 for u in lane.update)
            before = tuple(a // QUANTUM for a in lane.skew_acc)
            u = tuple(x // QUANTUM for x in lane.update)
            updates.append((clock, len(epochs), before, u, failing(tuple(before[k] + u[k] for k in range(4)))))
        lane.step([int(x) for x in words[clock]], int(valid[clock]))
        if lane.out_valid:
            outputs.append(list(lane.out_data))
        if lane.epoch_count != last:
            last = lane.epoch_count
            figures = [jitter_figure(lane.hold_err[k], lane.hold_slope[k]) for k in range(4)]
            epochs.append((figures, list(lane.hold_skew), list(lane.hold_slope), list(lane.hold_err),
                           list(lane.hold_grad), list(lane.hold_square)))
    return outputs, epochs, updates, states


def bound_events(updates):
    """Landings on a bound and refused updates, with the epoch of each (the tone epoch is 1) and its clock."""
    events = []
    for clock, epoch, before, u, fails in updates:
        if not fails:
            for k in range(4):
                for bound, name in ((LOW, "low"), (HIGH, "high")):
                    if before[k] + u[k] == bound and before[k] != bound:
                        events.append(((name, k), epoch + 1, clock))
            continue
        if len(fails) > 1:
            event = ("refused at several bounds", fails)
        else:
            k, name = fails[0]
            if before[k] != (LOW if name == "low" else HIGH):
                event = ("refused off the bound", k)
            elif name == "low":
                event = ("low, refused one quantum under", k) if u[k] == -1 else ("low, refused", k)
            else:
                event = ("high, refused one quantum over", k) if u[k] == 1 else ("high, refused", k)

        # a step on sub-ADCs 3 and 0 is refused twice
        if not events or events[-1][0] != event:
            events.append((event, epoch + 1, clock))
    return events


def check_lane(c, plan, timeline, epochs, updates, states):
    marks = timeline.phase_words[1:] + [len(timeline.valid) - 1]
    for index, mark in enumerate(marks):
        real = states[mark][0]
        shift = states[min(mark + GUARD, len(timeline.valid) - 1)][1]
        assert real == plan.phases[index]["after"], f"lane {c}: phase {index} ends at {real}"
        if index + 1 < len(plan.phases) and plan.phases[index + 1]["kind"] == "fine":
            assert shift == plan.phases[index + 1]["shift"], f"lane {c}: shift {shift} before phase {index + 1}"
        elif index + 1 < len(plan.phases):
            assert shift >= 18, f"lane {c}: shift {shift} before phase {index + 1}"

    # every planned landing and refusal, and no other refusal
    events = bound_events(updates)
    refusals = [e[0] for e in events if "refused" in e[0][0]]
    assert refusals == [e for e in plan.expected if "refused" in e[0]], (c, refusals)
    landings = iter(e[0] for e in events if "refused" not in e[0][0])
    assert all(e in landings for e in plan.expected if "refused" not in e[0]), (c, events)

    # figures of the tone epoch
    err_pow, slope_pow = epochs[0][3], epochs[0][2]
    upper = [err_pow[k] >> 24 > slope_pow[k] >> 24 for k in range(4)]
    below = [err_pow[k] < slope_pow[k] for k in range(4)]
    assert upper == [True, False, False, True] and below == [False, True, True, False], (upper, below)
    return [e for e in events if e[0] in plan.expected]


# BOUND MUTANTS
# The lane with one bound compare changed. An update taken out of range wraps in 33 bits, as the accumulator
# register does.

class MutantLane(LaneModel):
    def __init__(self, accepts):
        super().__init__(DIFF_TAPS, Config(mu_shift=MU_SHIFT, epoch_log2=EPOCH_LOG2))
        self.accepts = accepts
        self.check_widths = False

    def step(self, in_data, in_valid, rst_smp=0, fig_sel=0):
        before = list(self.skew_acc)
        update = list(self.update)
        permit = self.update_permit and not self.rst_q
        super().step(in_data, in_valid, rst_smp, fig_sel)
        if permit:
            trial = [before[k] + update[k] for k in range(4)]
            if self.accepts(trial):
                self.skew_acc = [((v + (1 << 32)) % (1 << 33)) - (1 << 32) for v in trial]
            else:
                self.skew_acc = before


def bound_rule(lower=-(1 << 32), upper=(1 << 32) - 1, free=None, free_bound=None):
    def accepts(trial):
        for k, v in enumerate(trial):
            if (v < lower and not (k == free and free_bound == "low")) or \
               (v > upper and not (k == free and free_bound == "high")):
                return False
        return True
    return accepts


MUTANTS = [("lower bound one quantum up", bound_rule(lower=-(1 << 32) + QUANTUM)),
           ("lower bound one quantum down", bound_rule(lower=-(1 << 32) - QUANTUM)),
           ("upper bound one quantum down", bound_rule(upper=(1 << 32) - 1 - QUANTUM)),
           ("upper bound one quantum up", bound_rule(upper=(1 << 32) - 1 + QUANTUM))]
MUTANTS += [(f"no lower bound on accumulator {k}", bound_rule(free=k, free_bound="low")) for k in range(4)]
MUTANTS += [(f"no upper bound on accumulator {k}", bound_rule(free=k, free_bound="high")) for k in range(4)]


def first_changed_epoch(words, valid, epochs, rule):
    _, mutant_epochs, _, _ = run_lane(words, valid, lane=MutantLane(rule))
    for e in range(min(len(epochs), len(mutant_epochs))):
        if mutant_epochs[e][1] != epochs[e][1]:
            return e + 1
    return None


def main():
    parser = argparse.ArgumentParser(description="Write the steps case of tests/cases from the lane model.")
    parser.add_argument("--out", default=os.path.dirname(os.path.abspath(__file__)))
    args = parser.parse_args()
    command = "python3 tests/cases/gen_steps.py"
    plans = [LanePlan(c).build() for c in range(4)]
    timeline = build_timeline(plans)
    valid = np.array(timeline.valid, dtype=np.int64)
    marks = set(timeline.phase_words[1:] + [len(valid) - 1])
    marks |= {min(mark + GUARD, len(valid) - 1) for mark in marks}
    counts = []
    for c, plan in enumerate(plans):
        words = np.array(timeline.words[c], dtype=np.int64)
        assert np.abs(words).max() <= 2047
        outputs, epochs, updates, states = run_lane(words, valid, marks=marks)
        for (what, k), epoch, clock in check_lane(c, plan, timeline, epochs, updates, states):
            print(f"steps lane {c}: accumulator {k} {what} in epoch {epoch}, clock {clock}")
        for name, rule in MUTANTS:
            epoch = first_changed_epoch(words, valid, epochs, rule)
            assert epoch is not None, f"lane {c}: {name} leaves every held estimate as it is"
            print(f"steps lane {c}: {name} changes the held estimates from epoch {epoch} on")
        counts.append(len(epochs))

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
        print(f"steps lane {c}: {len(outputs)} outputs, {len(epochs)} epochs")

    # the bench reads all epochs of all lanes from the estimate log
    assert len(set(counts)) == 1 and 4 * counts[0] <= 128, counts
    lines = []
    for clock in range(len(valid)):
        data = 0
        valid_bits = 0
        for c in range(4):
            data |= pack(timeline.words[c][clock], 12) << (48 * c)
            valid_bits |= int(valid[clock]) << c
        lines.append(f"{(valid_bits << 192) | data:049x}")
    write(os.path.join(args.out, "steps_in.hex"), lines, command)
    print(f"steps: {len(valid)} clocks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
