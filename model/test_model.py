import glob
import os
import random
import sys
import traceback
from collections import Counter

from fec_code import HALF, OVERALL_PARITY, Code, codeword_is_valid
from fec_window import (CHECK_AGE, CHECK_DEADLINE, CHECK_READS, CLOSE_AGE, CLOSE_DRAIN, CLOSE_LAG,
                        ENGINE_LATENCY, ROWS, WORDS, Window, align, codeword_bits, codewords_of_bit,
                        due_range, encode_blocks, word_bit)

CODE = Code()
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def full_rate(blocks):
    return [(1, int(w == 0), data) for words in blocks for w, data in enumerate(words)]


def flip(cycles, chain, block, row, j):
    w, k = word_bit(row, j)
    t = chain[block].arrivals[w]
    valid, sob, data = cycles[t]
    cycles[t] = (valid, sob, data ^ (1 << k))


def random_errors(rng, blocks, count, limit=2):
    bits = set()
    load = Counter()
    while len(bits) < count:
        bit = (rng.choice(blocks), rng.randrange(ROWS), rng.randrange(HALF))
        codewords = [c[:2] for c in codewords_of_bit(*bit)]
        if bit not in bits and all(load[c] < limit for c in codewords):
            bits.add(bit)
            for c in codewords:
                load[c] += 1
    return bits


# CODE

def test_field():
    field = CODE.field
    assert field.exp[255] == 1 and field.exp[8] == 0x1D
    assert sorted(field.exp[:255]) == list(range(1, 256))
    rng = random.Random(1)
    for _ in range(1000):
        a, b = rng.randrange(1, 256), rng.randrange(1, 256)
        assert field.divide(field.multiply(a, b), b) == a


def test_columns():
    assert CODE.column(0) == 0x10101
    assert CODE.column(OVERALL_PARITY) == 1 << 16
    assert CODE.column(1) == (1 << 16) | (0x08 << 8) | 0x02
    assert len(set(CODE.columns)) == 256


def test_encoder_gives_zero_syndrome():
    rng = random.Random(2)
    for _ in range(2000):
        diagonal = rng.getrandbits(HALF)
        data = rng.getrandbits(111)
        bits = CODE.encode(diagonal, data)
        assert CODE.syndrome(bits) == 0
        assert bits & ((1 << HALF) - 1) == diagonal
        assert (bits >> 144) & ((1 << 111) - 1) == data
        assert bin(bits).count('1') % 2 == 0


def test_every_single_error():
    for p in range(256):
        assert CODE.decode(CODE.columns[p]) == (p,)


def test_every_double_error():
    columns = CODE.columns
    for p1 in range(256):
        for p2 in range(p1 + 1, 256):
            assert sorted(CODE.decode(columns[p1] ^ columns[p2])) == [p1, p2]


def test_triple_errors_fail():
    rng = random.Random(3)
    columns = CODE.columns
    for _ in range(30000):
        p1, p2, p3 = rng.sample(range(256), 3)
        assert CODE.decode(columns[p1] ^ columns[p2] ^ columns[p3]) is None
    for p1, p2 in ((0, 255), (127, 128), (143, 254)):
        for p3 in range(256):
            if p3 not in (p1, p2):
                assert CODE.decode(columns[p1] ^ columns[p2] ^ columns[p3]) is None


def test_check_fails_on_wrong_polynomial():
    wrong = Code(0x12B)
    rng = random.Random(4)
    bits = wrong.encode(rng.getrandbits(HALF), rng.getrandbits(111))
    assert codeword_is_valid(wrong, bits)
    assert not codeword_is_valid(CODE, bits)


# BLOCK MAP AND ALIGNMENT

def test_every_bit_on_two_codewords():
    rng = random.Random(5)
    previous = [rng.getrandbits(HALF) for _ in range(ROWS)]
    current = [rng.getrandbits(HALF) for _ in range(ROWS)]
    following = [rng.getrandbits(HALF) for _ in range(ROWS)]
    for _ in range(300):
        row, j = rng.randrange(ROWS), rng.randrange(HALF)
        changed = list(current)
        changed[row] ^= 1 << j
        found = []
        for r in range(ROWS):
            if codeword_bits(previous, current, r) != codeword_bits(previous, changed, r):
                found.append((0, r, (codeword_bits(previous, current, r) ^ codeword_bits(previous, changed, r)).bit_length() - 1))
            if codeword_bits(current, following, r) != codeword_bits(changed, following, r):
                found.append((1, r, (codeword_bits(current, following, r) ^ codeword_bits(changed, following, r)).bit_length() - 1))
        assert sorted(found) == sorted(codewords_of_bit(0, row, j))


def test_alignment_rules():
    rng = random.Random(6)
    blocks, _ = encode_blocks(CODE, rng, 5)
    cycles = full_rate(blocks[:2])
    cycles += [(1, 1, 11), (1, 0, 12)]
    cycles += full_rate(blocks[2:4])
    cycles += [(1, 0, 13)]
    cycles += full_rate(blocks[4:])
    aligned = align([(1, 0, 99)] + cycles)
    assert [len(b.words) for b in aligned] == [32, 32, 2, 32, 32, 32]
    assert [b.slot for b in aligned] == [0, 1, 2, 2, 3, 4]
    assert [b.linked for b in aligned] == [False, True, True, False, True, False]
    assert aligned[2].cut_at is not None

    window = Window(CODE, cycles)
    assert window.valid == [False, True, False, True, False]
    assert len(window.output_words({})) == 5 * WORDS


def test_latency():
    rng = random.Random(7)
    blocks, _ = encode_blocks(CODE, rng, 2)
    cycles = full_rate(blocks[:1])
    paused = full_rate(blocks[1:])
    cycles += paused[:5] + [(0, 0, 0)] * 600 + paused[5:]
    window = Window(CODE, cycles)
    first, second = window.chain
    assert due_range(first, 0) == (ENGINE_LATENCY, ENGINE_LATENCY)
    assert all(due_range(first, w)[1] - first.arrivals[w] == ENGINE_LATENCY for w in range(WORDS))
    assert due_range(second, 4)[1] == second.start + ENGINE_LATENCY + 4
    assert due_range(second, 5) == (second.arrivals[5] + 1, second.arrivals[5] + 16)
    for block in window.chain:
        for w in range(WORDS):
            assert due_range(block, w)[1] - block.arrivals[w] <= ENGINE_LATENCY


def test_check_deadline():
    # An overdue check starts once the closed slots have drained, and a check of the
    # previous block that went first ends a block earlier than its own deadline.
    start = CLOSE_AGE + CLOSE_LAG + CLOSE_DRAIN + 1
    assert CHECK_AGE < CLOSE_AGE
    assert start + CHECK_READS <= CHECK_DEADLINE
    previous_end = start + CHECK_READS - WORDS
    assert previous_end <= start
    assert CHECK_DEADLINE == 543


# WINDOW DECODING

def test_window_recovers_correctable_errors():
    rng = random.Random(8)
    blocks, _ = encode_blocks(CODE, rng, 24)
    clean = full_rate(blocks)
    chain = Window(CODE, clean).chain
    for trial in range(3):
        bits = random_errors(rng, range(23), 120)
        cycles = list(clean)
        for bit in bits:
            flip(cycles, chain, *bit)
        result = Window(CODE, cycles).solve(seed=trial)
        assert result.data_exact
        assert [data for _, data in result.words] == [data for _, _, data in clean]
        assert result.corrected == len(bits)
        assert result.uncorrectable == 0


def rescue_stream(forward):
    # Codeword (4, 3) holds three errors. Backward, its crossing codeword (3, 12) holds one of
    # them alone. Forward, (5, 8) holds one alone and (5, 10) holds the other two plus a bit
    # that (6, 11) corrects.
    rng = random.Random(9)
    blocks, _ = encode_blocks(CODE, rng, 10)
    clean = full_rate(blocks)
    chain = Window(CODE, clean).chain
    if forward:
        bits = [(4, 3, 5), (4, 3, 7), (4, 3, 23), (5, 10, 1)]
    else:
        bits = [(3, 12, 7), (4, 3, 20), (4, 3, 90)]
    cycles = list(clean)
    for bit in bits:
        flip(cycles, chain, *bit)
    return clean, cycles, bits


def test_three_errors_rescued_and_counted_once():
    for forward in (False, True):
        clean, cycles, bits = rescue_stream(forward)
        window = Window(CODE, cycles)
        assert CODE.decode(window.initial[4][3]) is None
        result = window.solve()
        assert result.data_exact and result.uncorrectable == 0 and result.corrected == len(bits)
        assert [data for _, data in result.words] == [data for _, _, data in clean]

    rescued = 0
    for seed in range(20):
        trace = []
        window.run(random.Random(seed), 'timed', trace)
        attempts = [positions for i, r, _, positions in trace if (i, r) == (4, 3)]
        rescued += attempts[0] is None and attempts[-1] is not None
    assert rescued


def test_single_pass_and_disabled():
    clean, cycles, bits = rescue_stream(False)
    result = Window(CODE, cycles, passes=1).solve()
    assert result.data_exact and result.uncorrectable == 0 and result.corrected == 3

    clean, cycles, bits = rescue_stream(True)
    assert Window(CODE, cycles).solve().uncorrectable == 0
    result = Window(CODE, cycles, passes=1).solve()
    assert result.data_exact and result.uncorrectable > 0

    disabled = Window(CODE, cycles, enable=False).solve()
    assert disabled.corrected == 0
    assert [data for _, data in disabled.words] == [data for _, _, data in cycles]
    assert disabled.uncorrectable == sum(1 for group in Window(CODE, cycles).initial if group
                                         for value in group if value)


def test_fan_is_corrected_by_its_own_group():
    # Codeword (5, 9) holds three errors, each shared with a codeword of group 4 that holds
    # nothing else, so group 4 makes every correction, even with a single pass.
    rng = random.Random(12)
    blocks, _ = encode_blocks(CODE, rng, 10)
    clean = full_rate(blocks)
    chain = Window(CODE, clean).chain
    cycles = list(clean)
    for bit in [(4, 1, 8), (4, 6, 19), (4, 12, 45)]:
        flip(cycles, chain, *bit)
    window = Window(CODE, cycles, passes=1)
    assert CODE.decode(window.initial[5][9]) is None
    result = window.solve()
    assert result.data_exact and result.corrected == 3 and result.uncorrectable == 0
    trace = []
    window.run(random.Random(13), 'limited', trace)
    assert {i for i, _, _, positions in trace if positions} == {4}


def test_stuck_errors_leave_the_stream_and_count():
    rng = random.Random(10)
    blocks, _ = encode_blocks(CODE, rng, 10)
    clean = full_rate(blocks)
    chain = Window(CODE, clean).chain
    cycles = list(clean)
    for j in (2, 18, 34):
        flip(cycles, chain, 5, 0, j)
    result = Window(CODE, cycles).solve()
    assert result.data_exact and result.corrected == 0 and result.uncorrectable == 2


def test_wrong_polynomial_stream_is_not_decoded():
    rng = random.Random(11)
    blocks, _ = encode_blocks(Code(0x12B), rng, 6)
    result = Window(CODE, full_rate(blocks), enable=False).solve()
    assert result.uncorrectable > 60


def test_generated_cases_are_consistent():
    metas = sorted(glob.glob(os.path.join(ROOT, 'tests', 'cases', '*.meta')))
    assert metas
    for meta in metas:
        base = meta[:-len('.meta')]
        files = {}
        for suffix in ('in', 'out', 'meta'):
            with open('%s.%s' % (base, suffix)) as handle:
                lines = handle.read().splitlines()
            assert lines[0].startswith('// generated by model/gen_cases.py')
            files[suffix] = lines[1:]
        values = [int(line, 16) for line in files['meta']]
        top = base.endswith('.top')
        assert len(values) == (24 if top else 8)
        assert values[0] == len(files['in']) and values[1] == len(files['out'])
        width = 129 if top else 17
        assert all(len(line) == width for line in files['in'] + files['out'])


def case_flips(name, folder=None):
    base = os.path.join(folder or os.path.join(ROOT, 'tests', 'cases'), name)
    sent = [int(line, 16) for line in open(base + '.in').read().splitlines()[1:]]
    expected = [int(line, 16) for line in open(base + '.out').read().splitlines()[1:]]
    meta = [int(line, 16) for line in open(base + '.meta').read().splitlines()[1:]]
    mask = (1 << (len(open(base + '.in').read().splitlines()[1]) * 4 - 4)) - 1
    words = [value & mask for value in sent if value >> (mask.bit_length() + 1) & 1]
    differences = sum(bin((a ^ b) & mask).count('1') for a, b in zip(words, expected))
    return differences, meta[2], meta[4]


def test_cases_carry_their_errors():
    # Full-rate cases whose output is exact: every corrected bit is a difference between input and output.
    for name in ('workload.engine', 'workload_2.engine', 'patterns.engine', 'shared_error.engine', 'burst.engine', 'workload.top'):
        differences, corrected, exact = case_flips(name)
        assert exact == 1 and corrected > 0
        assert differences == corrected, (name, differences, corrected)


def test_workload_seeds_share_the_error_rate():
    # The two full-rate workloads carry the same number of errors in different streams.
    flips = [case_flips(name) for name in ('workload.engine', 'workload_2.engine')]
    assert flips[0][1] == flips[1][1] == 6 * 47
    sent = [open(os.path.join(ROOT, 'tests', 'cases', name + '.in')).read()
            for name in ('workload.engine', 'workload_2.engine')]
    assert sent[0] != sent[1]


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith('test_') and callable(value)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
            passed += 1
        except Exception:
            failed += 1
            print('FAILED %s' % name)
            traceback.print_exc()
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
