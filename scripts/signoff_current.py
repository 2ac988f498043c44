import hashlib
import json
import sys
from pathlib import Path

from judge import fail, finish, inform, judge

# BUILD INPUTS OF EACH SIGN-OFF RUN
# The measurements read the routed databases and the sign-off outputs side by
# side, so every build file that a run lists must still be the one it read.
if len(sys.argv) < 2:
    fail("usage: signoff_current.py SIGNOFF_OUT...")
for folder in sys.argv[1:]:
    report = Path(folder, "report.json")
    if not report.is_file():
        fail(f"{report} does not exist")
    try:
        run = json.loads(report.read_text())
        inputs = run["inputs"]
    except (ValueError, KeyError) as error:
        fail(f"{report} gives no inputs: {error}")
    built = {name: digest for name, digest in inputs.items() if name.startswith("build/")}
    if not built:
        fail(f"{report} lists no build file")
    stale = []
    for name, digest in sorted(built.items()):
        path = Path(name)
        if not path.is_file() or hashlib.sha256(path.read_bytes()).hexdigest() != digest:
            stale.append(name)
    judge(f"signoff_stale_inputs_{run.get('name', folder)}", len(stale), "", high=0)
    if stale:
        inform(f"signoff_stale_{run.get('name', folder)}", "changed since the run: " + ", ".join(stale))

finish()
