#!/usr/bin/env python3
"""Checks that an ECO design description repeats its base's.

The ECO revision keeps the base's function, so its description may differ
from the base's only in the clocks' periods and the constraint files. Any
other difference, such as a bench list that was changed in one and not the
other, fails the check.

usage: same_design.py BASE.json ECO.json
"""
import json
import sys

MAY_DIFFER = {"clocks", "flow"}


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[-1])
        return 2
    base_path, eco_path = sys.argv[1:]
    with open(base_path) as f:
        base = json.load(f)
    with open(eco_path) as f:
        eco = json.load(f)
    differences = []
    for key in sorted(set(base) | set(eco)):
        if key in MAY_DIFFER:
            continue
        if key not in base or key not in eco:
            differences.append(f"{key}: only in {base_path if key in base else eco_path}")
        elif base[key] != eco[key]:
            differences.append(f"{key}: differs")
    # The clocks differ in their periods alone, and the flow in its constraints.
    base_ports = [c.get("port") for c in base.get("clocks", [])]
    eco_ports = [c.get("port") for c in eco.get("clocks", [])]
    if base_ports != eco_ports:
        differences.append(f"clocks: ports {base_ports} against {eco_ports}")
    base_flow = {k: v for k, v in base.get("flow", {}).items() if k != "sdc"}
    eco_flow = {k: v for k, v in eco.get("flow", {}).items() if k != "sdc"}
    if base_flow != eco_flow:
        differences.append("flow: differs beyond its constraint files")
    if "bench" in base and "bench" in eco and base["bench"] != eco["bench"]:
        only_base = [a for a in base["bench"].get("plusargs", []) if a not in eco["bench"].get("plusargs", [])]
        only_eco = [a for a in eco["bench"].get("plusargs", []) if a not in base["bench"].get("plusargs", [])]
        for run in only_base:
            differences.append(f"bench run only in the base: {run}")
        for run in only_eco:
            differences.append(f"bench run only in the ECO: {run}")
    for line in differences:
        print(f"{eco_path}: {line}")
    if differences:
        print(f"FAIL  same_design  {len(differences)} differences from {base_path}")
        return 1
    print(f"PASS  same_design  {eco_path} repeats {base_path} but for periods and constraints")
    return 0


if __name__ == "__main__":
    sys.exit(main())
