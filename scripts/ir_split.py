import re
import sys
from pathlib import Path

from judge import fail, finish, inform, judge

LIMITS = {"fec_engine": 0.5, "fec_top": 2.5}
TOTAL_LIMIT = 3.0
FIELDS = {
    "net": r"^Net\s*:\s*(\S+)",
    "supply": r"^Supply voltage\s*:\s*(\S+) V",
    "drop": r"^Worstcase IR drop\s*:\s*(\S+) V",
    "percent": r"^Percentage drop\s*:\s*(\S+) %",
}


def read_rail(log):
    """Supply, worst drop and printed share of one rail's log."""
    text = log.read_text()
    if "SCRIPT FINISHED" not in text:
        fail(f"{log} did not run to its end")
    report = text.partition("########## IR report")[2].partition("######################################")[0]
    if not report:
        fail(f"{log} has no IR report")
    found = {}
    for name, pattern in FIELDS.items():
        match = re.search(pattern, report, re.MULTILINE)
        if not match:
            fail(f"{log} gives no {name} in its IR report")
        found[name] = match.group(1)
    if found["net"] != log.stem:
        fail(f"{log} reports net {found['net']}")
    try:
        rail = {name: float(found[name]) for name in ("supply", "drop", "percent")}
    except ValueError:
        fail(f"{log} has a figure that is not a number: {found}")
    rail["drop_step"] = last_digit(found["drop"])
    return rail


def last_digit(printed):
    """Value of the last printed digit of a figure such as 1.28e-02."""
    mantissa, _, exponent = printed.lower().partition("e")
    decimals = len(mantissa.partition(".")[2])
    return 10.0 ** (int(exponent or 0) - decimals)


# RAILS BY LEVEL
# The share of a rail is its worst drop over the nominal supply, the power
# rail's voltage, which both levels share (a ground rail's log gives 0 V).
if len(sys.argv) != 3:
    fail("usage: ir_split.py ENGINE_SIGNOFF_OUT TOP_SIGNOFF_OUT")
rails = {}
for level, folder in zip(LIMITS, sys.argv[1:3]):
    logs = sorted(Path(folder, "ir").glob("*.log"))
    if not logs:
        fail(f"no rail log in {folder}/ir")
    rails[level] = {log.stem: read_rail(log) for log in logs}
nominal = max(rail["supply"] for level in rails.values() for rail in level.values())
if nominal <= 0:
    fail("no rail log of either level gives a supply voltage")

shares = {}
for level, folder in zip(LIMITS, sys.argv[1:3]):
    shares[level] = {}
    for name, rail in rails[level].items():
        share = 100.0 * rail["drop"] / nominal
        # The log rounds its share to 0.01 points and its drop to three
        # digits, so a larger gap means the fields were misread.
        tolerance = 0.005 + 100.0 * rail["drop_step"] / 2 / nominal + 1e-9
        if abs(share - rail["percent"]) > tolerance:
            fail(f"{folder}/ir/{name}.log: {rail['drop']} V over {nominal} V is {share:.3f}%, the log says {rail['percent']}%")
        shares[level][name] = share

# SPLIT AND SUM
# A rail that one level has no log for fails at that level and in the sum.
for rail in sorted(set(shares["fec_engine"]) | set(shares["fec_top"])):
    for level, limit in LIMITS.items():
        judge(f"ir_drop_{level}_{rail}", shares[level].get(rail), "%", high=limit)
    parts = [shares[level].get(rail) for level in LIMITS]
    judge(f"ir_drop_sum_{rail}", None if None in parts else sum(parts), "%", high=TOTAL_LIMIT)
inform("ir_drop_source", " and ".join(f"{folder}/ir" for folder in sys.argv[1:3]))

finish()
