import sys

# RESULT LINES
# The same lines as scripts/judge.tcl prints. A value of None fails.
missed = 0
judged = 0


def judge(figure, value, unit, low=None, high=None):
    global missed, judged
    judged += 1
    met = value is not None and (low is None or value >= low) and (high is None or value <= high)
    if low is None:
        target = f"at most {high}"
    elif high is None:
        target = f"at least {low}"
    else:
        target = f"{low} to {high}"
    if unit:
        target += f" {unit}"
    missed += not met
    if value is None:
        text = "none"
    elif isinstance(value, int):
        text = str(value)
    else:
        text = f"{value:.3f}"
    print(f"{'PASS' if met else 'FAIL':4}  {figure:36} {text:>12} {unit:3}  ({target})")


def inform(figure, text):
    print(f"INFO  {figure:36} {text}")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def finish():
    if not judged:
        fail("no figure was measured")
    sys.exit(1 if missed else 0)
