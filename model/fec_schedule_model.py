"""Cycle model of the engine's decoder issue at full rate."""

import argparse
from collections import Counter

SLOTS = 16
ROWS = 16
BLOCK_CYCLES = 32
LANES = 3
TARGET = 2 * LANES

# A group is live from LIVE_START to STOP_AGE, counted on the age of its oldest block.
LIVE_START = 101
STOP_AGE = 464

# Cycles a group stays busy after the last issue cycle of its first, second and later passes.

ORDERS = ('sweep', 'class', 'oldest', 'urgency', 'deadline')
PROFILES = ((25, 12, 7), (20, 10, 5), (30, 15, 8))
VISIT = [(7 * k) % SLOTS for k in range(SLOTS)]


class Group:
    def __init__(self, number):
        self.number = number
        self.slot = number % SLOTS
        self.start = number * BLOCK_CYCLES + LIVE_START
        self.stop = number * BLOCK_CYCLES + STOP_AGE
        self.passes = 0
        self.busy_until = -1

    def live(self, t):
        return self.start <= t < self.stop

    def deadline(self, t):
        # The RTL's key: two per pass made, less one per block of age, groups at 2D last.
        age = t - self.number * BLOCK_CYCLES
        return (self.passes >= TARGET, 2 * self.passes - (age >> 5), VISIT.index(self.slot))

    def slack(self, t):
        missing = TARGET - self.passes
        return (self.stop - t) / missing if missing > 0 else float('inf')


def run(order, groups=350, drain=PROFILES[0]):
    """Passes each group of the stream gets, and the idle lane-cycles while a group is live."""
    stream = [Group(n) for n in range(groups)]
    end = stream[-1].stop
    current = None        # group of lane 0
    base = 0              # row of lane 0
    pick = None           # registered next group
    could_start = []      # registered flags
    pointer = 0           # sweep position for the orders that use it
    idle = 0
    lane_cycles = 0

    def in_slot(t):
        slots = {}
        for group in stream[max(0, t // BLOCK_CYCLES - SLOTS):t // BLOCK_CYCLES + 1]:
            if group.live(t):
                slots[group.slot] = group
        return slots

    def busy(slots, t, issuing):
        flags = [False] * SLOTS
        for group in slots.values():
            if group.busy_until >= t:
                flags[group.slot] = True
        if issuing is not None:
            flags[issuing.slot] = True
        return flags

    def may_start(group, flags):
        s = group.slot
        return not (flags[(s - 1) % SLOTS] or flags[s] or flags[(s + 1) % SLOTS])

    def choose(candidates, t):
        if not candidates:
            return None
        below = [g for g in candidates if g.passes < TARGET]
        pool = below if below and order != 'sweep' else candidates
        if order in ('sweep', 'class'):
            position = {slot: k for k, slot in enumerate(VISIT)}
            return min(pool, key=lambda g: (position[g.slot] - position[pointer]) % SLOTS)
        if order == 'deadline':
            return min(candidates, key=lambda g: g.deadline(t))
        if order == 'oldest' or not below:
            return min(pool, key=lambda g: g.number)
        return min(pool, key=lambda g: (g.slack(t), g.number))

    for t in range(stream[0].start, end):
        slots = in_slot(t)
        flags = busy(slots, t, current)
        fresh = pick is not None and pick.live(t) and may_start(pick, flags)

        # ISSUE
        lanes = 0
        if current is not None:
            lanes = min(LANES, ROWS - base)
            finished = base + LANES >= ROWS
            if finished:
                current.passes += 1
                current.busy_until = t + drain[min(current.passes, len(drain)) - 1]
                ended = current
                current = None
                if fresh and lanes < LANES and pick is not ended:
                    current = pick
                    base = LANES - lanes
                    lanes = LANES
                    pick = None
                else:
                    base = 0
            else:
                base += LANES
        elif fresh:
            current = pick
            base = LANES
            lanes = LANES
            pick = None
        if slots:
            lane_cycles += LANES
            idle += LANES - lanes

        # NEXT PICK
        # The pick for cycle t + 1 rests on the busy flags at the start of
        # cycle t, which the RTL registers a cycle ahead.
        pick = choose([g for g in could_start if g is not current and g.live(t + 1)], t + 1)
        flags = busy(slots, t + 1, current)
        could_start = [g for g in slots.values() if g is not current and may_start(g, flags)]
        if pick is not None and order in ('sweep', 'class'):
            pointer = pick.slot

    # The first and last groups share the decoders with fewer live neighbours.
    settled = [g.passes for g in stream[SLOTS:-SLOTS]]
    return settled, idle / lane_cycles if lane_cycles else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--groups', type=int, default=350)
    args = parser.parse_args()
    print(f'live {STOP_AGE - LIVE_START} cycles, {args.groups} groups, groups {SLOTS} to {args.groups - SLOTS - 1} counted')
    print(f'{"drain":12} {"order":10} {"mean":>6} {"min":>4} {"max":>4} {"idle":>7}  passes: groups')
    for drain in PROFILES:
        for order in ORDERS:
            passes, idle = run(order, args.groups, drain)
            histogram = ', '.join(f'{k}: {v}' for k, v in sorted(Counter(passes).items()))
            print(f'{str(drain):12} {order:10} {sum(passes) / len(passes):6.2f} {min(passes):4d} {max(passes):4d} {idle:7.2%}  {histogram}')


if __name__ == '__main__':
    main()
