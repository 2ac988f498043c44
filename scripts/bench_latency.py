import re
import sys
from pathlib import Path

from judge import fail, finish, inform, judge

LIMIT = 540

# BENCH RUNS
# Every run that prints the latency figure counts, and it must have passed.
# The worst of them is judged.
if len(sys.argv) != 2:
    fail("usage: bench_latency.py TOP_SIGNOFF_OUT")
folder = Path(sys.argv[1], "bench")
runs = {}
for log in sorted(folder.glob("run.*.log")):
    text = log.read_text()
    figures = re.findall(r"^FIGURE latency_cycles (\S+)\s*$", text, re.MULTILINE)
    if not figures:
        continue
    if "BENCH PASS" not in text:
        fail(f"{log} gives a latency but did not pass")
    try:
        runs[log.name] = max(int(figure) for figure in figures)
    except ValueError:
        fail(f"{log} has a latency that is not a whole number of cycles: {figures}")
if not runs:
    fail(f"no run in {folder} prints FIGURE latency_cycles")

judge("bench_latency_cycles", max(runs.values()), "cycles", high=LIMIT)
inform("bench_latency_runs", ", ".join(f"{name[4:-4]} {cycles}" for name, cycles in runs.items()))

finish()
