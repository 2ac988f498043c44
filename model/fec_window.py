import random
from collections import namedtuple

from fec_code import HALF

WORDS = 32
ROWS = 16
SLOTS = 16
ENGINE_LATENCY = 512
GUARD = 48
STOP_AGE = ENGINE_LATENCY - GUARD
CHECK_AGE = STOP_AGE + 16
WRITE_CYCLES = 2                   # the generator writes a finished group in two cycles
MIN_LATENCY_RANGE = (1, 16)        # the RTL picks one value in this range
NEVER = 1 << 40

# A check still waiting at CLOSE_AGE discards the results of its group and both neighbours
# that have not reached dispatch. Such a pass counts as not made, which the schedules below
# cover, since a live interval may end up to SLACK cycles early.
CLOSE_AGE = CHECK_AGE + 8
CLOSE_LAG = 2                      # overdue flag, then the closed slots
CLOSE_DRAIN = 31                   # syndrome bank drain and the late busy flags
CHECK_READS = 17                   # cycles for 16 reads beside the issue
CHECK_DEADLINE = ENGINE_LATENCY + WORDS - 1

# Pipeline offsets inside the engine are not fixed by the specification, so a cut
# or a late check this close to its boundary could go either way in the RTL.
CUT_MARGIN = 16
CHECK_MARGIN = 16

# DECODING SCHEDULES
SLACK = 64                         # sweep delay at either end of a live interval
PERIOD_RANGE = (24, 96)            # cycles between two passes of one group
FIRST_PASS_LIMITED = 24
ROUND_LIMIT = 64

DIAGONAL_MASKS = [sum(1 << (d + 16 * m) for m in range(8)) for d in range(ROWS)]


# BLOCK MAP

def block_rows(words):
    return [words[2 * r] | (words[2 * r + 1] << 64) for r in range(ROWS)]


def row_words(rows):
    words = []
    for row in rows:
        words.append(row & ((1 << 64) - 1))
        words.append(row >> 64)
    return words


def diagonal(previous_rows, r):
    bits = 0
    for q in range(ROWS):
        bits |= previous_rows[q] & DIAGONAL_MASKS[(r - q) % ROWS]
    return bits


def codeword_bits(previous_rows, rows, r):
    return diagonal(previous_rows, r) | (rows[r] << HALF)


def bit_location(r, position):
    """Block offset (0 or -1), row and row bit of a codeword position."""
    if position >= HALF:
        return 0, r, position - HALF
    return -1, (r - position) % ROWS, position


def crossing(r, position):
    """Group offset, row and position of the crossing codeword."""
    if position >= HALF:
        j = position - HALF
        return 1, (r + j) % ROWS, j
    return -1, (r - position) % ROWS, HALF + position


def word_bit(row, j):
    return 2 * row + (j >> 6), j & 63


def codewords_of_bit(block, row, j):
    return [(block, row, HALF + j), (block + 1, (row + j) % ROWS, j)]


def encode_blocks(code, rng, count, previous_rows=None):
    if previous_rows is None:
        previous_rows = [rng.getrandbits(HALF) for _ in range(ROWS)]
    blocks = []
    for _ in range(count):
        rows = []
        for r in range(ROWS):
            bits = code.encode(diagonal(previous_rows, r), rng.getrandbits(111))
            rows.append(bits >> HALF)
        blocks.append(row_words(rows))
        previous_rows = rows
    return blocks, previous_rows


# ALIGNMENT

class Block:
    def __init__(self, slot, linked):
        self.slot = slot
        self.linked = linked
        self.arrivals = []
        self.words = []
        self.cut_at = None

    @property
    def complete(self):
        return len(self.words) == WORDS

    @property
    def start(self):
        return self.arrivals[0]


def align(cycles):
    blocks = []
    current = None
    aligned = False
    slot = -1
    for cycle, (valid, sob, data) in enumerate(cycles):
        if not valid:
            continue
        if sob:
            if aligned and not current.complete:
                current.cut_at = cycle
                current = Block(current.slot, False)
            else:
                slot = (slot + 1) % SLOTS
                current = Block(slot, aligned)
            blocks.append(current)
            aligned = True
        elif not aligned:
            continue
        elif current.complete:
            aligned = False
            continue
        current.arrivals.append(cycle)
        current.words.append(data)
    return blocks


def due_range(block, w):
    arrival = block.arrivals[w]
    scheduled = block.start + ENGINE_LATENCY + w
    return max(scheduled, arrival + MIN_LATENCY_RANGE[0]), max(scheduled, arrival + MIN_LATENCY_RANGE[1])


# WINDOW DECODER

Outcome = namedtuple('Outcome', 'flips corrected uncorrectable late_nonzero group_passes')
Result = namedtuple('Result', 'words corrected uncorrectable data_exact outcomes')


class AmbiguousStimulus(ValueError):
    pass


class Window:
    def __init__(self, code, cycles, passes=0, enable=True):
        self.code = code
        self.passes = passes
        self.enable = enable
        self.blocks = align(cycles)
        self.chain = [block for block in self.blocks if block.cut_at is None]
        chain = self.chain
        count = len(chain)

        # GROUP STATES AND TIMES
        self.valid = [block.complete and block.linked for block in chain]
        self.ready = [NEVER] * count
        self.stop = [NEVER] * count
        self.check_late = [False] * count
        for i in range(count):
            if not self.valid[i]:
                continue
            self.stop[i] = chain[i - 1].start + STOP_AGE
            following = chain[i + 1] if i + 1 < count else None
            if following is not None and following.complete and following.linked:
                self.ready[i] = following.arrivals[-1] + WRITE_CYCLES
            written = chain[i].arrivals[-1] + WRITE_CYCLES
            self.check_late[i] = written + CHECK_MARGIN > chain[i].start + CHECK_AGE

        # INITIAL SYNDROMES
        rows = [block_rows(block.words) if block.complete else None for block in chain]
        self.initial = [None] * count
        for i in range(count):
            if self.valid[i]:
                self.initial[i] = [code.syndrome(codeword_bits(rows[i - 1], rows[i], r))
                                   for r in range(ROWS)]

        self.cut_words = self._cut_words()

    def _cut_words(self):
        kept = {}
        for block in self.blocks:
            if block.cut_at is None:
                continue
            for w in range(len(block.words)):
                low, high = due_range(block, w)
                if high + CUT_MARGIN < block.cut_at:
                    kept[(id(block), w)] = True
                elif low > block.cut_at + CUT_MARGIN:
                    kept[(id(block), w)] = False
                else:
                    raise AmbiguousStimulus('cut at cycle %d meets word %d leaving at %d..%d'
                                            % (block.cut_at, w, low, high))
        return kept

    def live_window(self, i):
        return self.stop[i] - self.ready[i] if self.ready[i] < NEVER else None

    def output_words(self, flips):
        words = []
        index = {id(block): i for i, block in enumerate(self.chain)}
        for block in self.blocks:
            i = index.get(id(block))
            for w, data in enumerate(block.words):
                if i is None:
                    if not self.cut_words[(id(block), w)]:
                        continue
                else:
                    data ^= flips.get((i, w), 0)
                words.append((w == 0, data))
        return words

    def output_due(self):
        dues = []
        for block in self.blocks:
            for w in range(len(block.words)):
                if block.cut_at is not None and not self.cut_words[(id(block), w)]:
                    continue
                dues.append(due_range(block, w))
        return dues

    # ONE SCHEDULE

    def run(self, rng, kind, trace=None):
        code = self.code
        columns = code.columns
        valid = self.valid
        syndromes = [list(group) if group else None for group in self.initial]
        flips = {}
        state = {'corrected': 0, 'group_passes': 0}

        def correct(i, r, position):
            offset, row, j = bit_location(r, position)
            word, bit = word_bit(row, j)
            key = (i + offset, word)
            flips[key] = flips.get(key, 0) ^ (1 << bit)
            syndromes[i][r] ^= columns[position]
            group_offset, cross_row, cross_position = crossing(r, position)
            other = i + group_offset
            if 0 <= other < len(valid) and valid[other]:
                syndromes[other][cross_row] ^= columns[cross_position]
            state['corrected'] += 1

        def decode_group(i):
            state['group_passes'] += 1
            changed = False
            group = syndromes[i]
            for r in range(ROWS):
                if group[r]:
                    positions = code.decode(group[r])
                    if trace is not None:
                        trace.append((i, r, group[r], positions))
                    if positions:
                        for position in positions:
                            correct(i, r, position)
                        changed = True
            return changed

        candidates = [i for i in range(len(valid)) if valid[i] and self.ready[i] < NEVER]
        if self.enable and kind == 'fixed':
            self._fixed_point(rng, candidates, decode_group)
        elif self.enable:
            for _, _, i in self._pass_times(rng, kind, candidates):
                decode_group(i)

        # UNCORRECTABLE CHECK
        uncorrectable = 0
        late_nonzero = 0
        for i, group in enumerate(syndromes):
            if group is None:
                continue
            nonzero = sum(1 for value in group if value)
            if self.check_late[i]:
                late_nonzero += nonzero
            else:
                uncorrectable += nonzero

        flips = {key: mask for key, mask in flips.items() if mask}
        return Outcome(flips, state['corrected'], uncorrectable, late_nonzero, state['group_passes'])

    # The two kinds of schedule bracket the RTL sweep. A fixed-point schedule decodes the live
    # groups until nothing changes after every change of the live set, with each live interval
    # shortened at both ends by a random sweep delay. A timed schedule gives every group one pass
    # per period, which is the slower limit.

    def _fixed_point(self, rng, candidates, decode_group):
        events = []
        for i in candidates:
            low = self.ready[i] + rng.randint(0, SLACK)
            high = self.stop[i] - rng.randint(0, SLACK)
            if low < high:
                events.append((low, 1, i))
                events.append((high, 0, i))
        events.sort()
        live = set()
        position = 0
        while position < len(events):
            now = events[position][0]
            while position < len(events) and events[position][0] == now:
                _, starting, i = events[position]
                if starting:
                    live.add(i)
                else:
                    live.discard(i)
                position += 1
            for _ in range(ROUND_LIMIT):
                order = sorted(live)
                rng.shuffle(order)
                changed = False
                for i in order:
                    if decode_group(i):
                        changed = True
                if not changed:
                    break

    def _pass_times(self, rng, kind, candidates):
        passes = []
        period = rng.randint(*PERIOD_RANGE)
        for i in candidates:
            if kind == 'limited':
                time = self.ready[i] + rng.randint(0, FIRST_PASS_LIMITED)
            else:
                time = self.ready[i] + rng.randint(0, period)
            count = 0
            while time < self.stop[i] and (kind != 'limited' or count < self.passes):
                passes.append((time, rng.random(), i))
                count += 1
                if kind == 'limited':
                    time += rng.randint(*PERIOD_RANGE)
                else:
                    time += period + rng.randint(-8, 8)
        return sorted(passes)

    # ALL SCHEDULES

    def solve(self, schedules=8, seed=1):
        if not self.enable:
            kinds = ['fixed']
        elif self.passes:
            kinds = ['limited'] * schedules
        else:
            kinds = ['fixed', 'timed'] * (schedules // 2)
        rng = random.Random(seed)
        outcomes = [self.run(random.Random(rng.getrandbits(32)), kind) for kind in kinds]
        first = outcomes[0]
        data_exact = all(outcome.flips == first.flips for outcome in outcomes)
        corrected = first.corrected
        if any(outcome.corrected != corrected for outcome in outcomes):
            corrected = None
        uncorrectable = first.uncorrectable
        if not data_exact or any(outcome.uncorrectable != uncorrectable or outcome.late_nonzero
                                 for outcome in outcomes):
            uncorrectable = None
        return Result(self.output_words(first.flips), corrected, uncorrectable, data_exact, outcomes)
