#!/usr/bin/env python3
"""Sums the busy probe's lines over the top bench's runs.

Usage: busy_probe_summary.py RUNS LOGDIR

RUNS holds one run's plusargs a line, and LOGDIR/runN.log is the log of line
N. A run fails the summary when the simulator's exit line is not 0, when the
bench did not pass, when a PROBE line can't be read, or when any engine lacks
any of its probe lines. The tables then give, for every mark, the cycles it
stood alone summed over all runs, its longest run and its runs of two cycles
or more, for all engines together and for the places of the top's survivors.
"""
import re
import sys
from collections import defaultdict

ENGINES = 8
BANKS = 8
QUEUE_DEPTH = 4
FIFO = 10

LINE = re.compile(r"^PROBE fec_top_tb\.dut\.u_engine_(\d)\.u_busy_probe (.*)$")
QUEUE = re.compile(r"^bank (\d+) queue_entry (\d+) alone (\d+) longest (\d+) runs_of_two (\d+)$")
PART = re.compile(r"^fifo_entry (\d+) part (\d+) alone (\d+) longest (\d+) runs_of_two (\d+)$")
FLIGHT = re.compile(r"^flight_first alone (\d+) longest (\d+) runs_of_two (\d+)$")
COUNT = re.compile(r"^(unread_drops|checks_before_block) (\d+)$")

# The places that the survivors of the draw in run clean-5 change, read from
# its netlist. Mutant 6 is caught since the counters run's bursts changed.
SURVIVORS = [
    ("6", "engine 3, syndrome bank 0, delta queue entry 3", ("queue", 3, 0, 3)),
    ("27", "engine 5, syndrome bank 1, delta queue entry 3", ("queue", 5, 1, 3)),
    ("21", "engine 3, result FIFO entry 0, part 1 (the mutant takes slot 12)", ("part", 3, 0, 1)),
    ("20", "engine 4, flight stages 0 and 1 (the mutant takes slot 2)", ("flight", 4)),
    ("8", "engine 6, flips dropped by slot_unread alone", ("unread_drops", 6)),
    ("23", "engine 4, checks due before a block since reset", ("checks_before_block", 4)),
]


def expected_keys():
    keys = set()
    for b in range(BANKS):
        for e in range(QUEUE_DEPTH):
            keys.add(("queue", b, e))
    for e in range(FIFO):
        for p in range(2):
            keys.add(("part", e, p))
    keys.update({("flight",), ("unread_drops",), ("checks_before_block",)})
    return keys


def main():
    runs_file, logdir = sys.argv[1], sys.argv[2]
    runs = [line.strip() for line in open(runs_file) if line.strip()]
    if not runs:
        print("busy-probe: FAILED: no runs listed")
        return 1
    failed = False
    # key -> [alone, longest, runs_of_two]; per engine and over all engines
    per_engine = defaultdict(lambda: [0, 0, 0])
    want = expected_keys()
    for n, run in enumerate(runs, 1):
        log = f"{logdir}/run{n}.log"
        try:
            text = open(log).read().splitlines()
        except OSError:
            print(f"busy-probe: FAILED: {run}: no log {log}")
            failed = True
            continue
        problems = []
        if "bench: simulator exit 0" not in text:
            problems.append("the simulator did not exit with 0")
        if not any(line.startswith("BENCH PASS") for line in text):
            problems.append("the bench did not pass")
        seen = defaultdict(set)
        for line in text:
            if not line.startswith("PROBE"):
                continue
            m = LINE.match(line)
            if not m:
                problems.append(f"unread line: {line}")
                continue
            engine, rest = int(m.group(1)), m.group(2)
            if q := QUEUE.match(rest):
                b, e, alone, longest, two = map(int, q.groups())
                key = ("queue", b, e)
                values = (alone, longest, two)
            elif q := PART.match(rest):
                e, p, alone, longest, two = map(int, q.groups())
                key = ("part", e, p)
                values = (alone, longest, two)
            elif q := FLIGHT.match(rest):
                key = ("flight",)
                values = tuple(map(int, q.groups()))
            elif q := COUNT.match(rest):
                key = (q.group(1),)
                values = (int(q.group(2)), 0, 0)
            else:
                problems.append(f"unread line: {line}")
                continue
            seen[engine].add(key)
            total = per_engine[(engine,) + key]
            total[0] += values[0]
            total[1] = max(total[1], values[1])
            total[2] += values[2]
        for engine in range(ENGINES):
            missing = want - seen[engine]
            if missing:
                problems.append(f"engine {engine} lacks {len(missing)} probe lines")
        status = "FAIL" if problems else "PASS"
        print(f"{status} {run}")
        for problem in problems[:4]:
            print(f"    {problem}")
        failed |= bool(problems)

    def over_engines(key):
        alone, longest, two = 0, 0, 0
        for engine in range(ENGINES):
            v = per_engine[(engine,) + key]
            alone, longest, two = alone + v[0], max(longest, v[1]), two + v[2]
        return alone, longest, two

    print("")
    print("All engines, summed over the runs (cycles alone, longest run, runs of two or more):")
    for e in range(QUEUE_DEPTH):
        rows = [over_engines(("queue", b, e)) for b in range(BANKS)]
        print(f"  delta queue entry {e}: {sum(r[0] for r in rows)} cycles, longest {max(r[1] for r in rows)}, "
              f"{sum(r[2] for r in rows)} runs")
    for p in range(2):
        rows = [over_engines(("part", e, p)) for e in range(FIFO)]
        print(f"  result FIFO part {p}: {sum(r[0] for r in rows)} cycles, longest {max(r[1] for r in rows)}, "
              f"{sum(r[2] for r in rows)} runs")
    alone, longest, two = over_engines(("flight",))
    print(f"  flight stages 0 and 1: {alone} cycles, longest {longest}, {two} runs")
    print(f"  flips dropped by slot_unread alone: {over_engines(('unread_drops',))[0]}")
    print(f"  checks due before a block since reset: {over_engines(('checks_before_block',))[0]}")
    print("")
    print("Places of the mutants that survived the release 1.1 draw in run clean-5, counted for any slot:")
    for number, place, key in SURVIVORS:
        kind = key[0]
        if kind == "queue":
            v = per_engine[(key[1], "queue", key[2], key[3])]
        elif kind == "part":
            v = per_engine[(key[1], "part", key[2], key[3])]
        elif kind == "flight":
            v = per_engine[(key[1], "flight")]
        else:
            v = per_engine[(key[1], kind)]
        if kind in ("unread_drops", "checks_before_block"):
            print(f"  mutant {number}: {place}: {v[0]}")
        else:
            print(f"  mutant {number}: {place}: {v[0]} cycles alone, longest {v[1]}, {v[2]} runs of two or more")
    if failed:
        print("busy-probe: FAILED")
        return 1
    print("busy-probe: every run passed with all probe lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
