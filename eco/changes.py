import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", re.M)
LOCATION = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def physical_masters(lef_files):
    """Masters whose pins are all supplies, such as fillers and taps."""
    physical = set()
    for path in lef_files:
        with open(path) as lef:
            text = lef.read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            uses = re.findall(r"^\s*PIN\s+\S+(.*?)^\s*END\s+\S+", macro.group(2), re.S | re.M)
            signals = [pin for pin in uses if not re.search(r"\bUSE\s+(POWER|GROUND)\b", pin)]
            if not signals:
                physical.add(macro.group(1))
    return physical


def components(path, physical):
    with open(path) as defined:
        text = defined.read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not design or not section:
        sys.exit(f"FAIL  {path} has no DESIGN line or no COMPONENTS section")
    cells = {}
    entries = COMPONENT.findall(section.group(2))
    if len(entries) != int(section.group(1)):
        sys.exit(f"FAIL  {path} lists {section.group(1)} components but holds {len(entries)} readable ones")
    for name, master, rest in entries:
        if master in physical:
            continue
        place = LOCATION.search(rest)
        if not place:
            sys.exit(f"FAIL  component {name} in {path} is not placed")
        cells[name] = (master, place.group(2, 3, 4))
    return design.group(1), cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--limit", type=float, default=3.0)
    parser.add_argument("--list")
    args = parser.parse_args()

    physical = physical_masters(args.lef)
    if not physical:
        sys.exit("FAIL  the LEF files name no filler or tap")
    base_design, base = components(args.base, physical)
    eco_design, eco = components(args.eco, physical)
    for path, design in ((args.base, base_design), (args.eco, eco_design)):
        if design != args.level:
            sys.exit(f"FAIL  {path} holds {design}, not {args.level}")
    if not base:
        sys.exit(f"FAIL  {args.base} holds no instance")

    # An instance counts once, however many of these apply to it.
    changes = {}
    for name, (master, place) in eco.items():
        if name not in base:
            changes.setdefault(name, []).append("added")
            continue
        base_master, base_place = base[name]
        if master != base_master:
            changes.setdefault(name, []).append("resized")
        if place != base_place:
            changes.setdefault(name, []).append("moved")
    removed = [name for name in base if name not in eco]
    for name in removed:
        changes.setdefault(name, []).append("removed")

    counts = {kind: sum(kind in kinds for kinds in changes.values())
              for kind in ("added", "resized", "moved", "removed")}
    share = 100.0 * len(changes) / len(base)
    if args.list:
        with open(args.list, "w") as listing:
            for name in sorted(changes):
                listing.write(f"{name} {','.join(changes[name])}\n")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict:<4}  {'eco_changed_share_' + args.level:<36} {share:12.2f} %    (at most {args.limit:g} %)")
    print(f"INFO  {'eco_changes_' + args.level:<36} {len(changes)} of {len(base)} instances: "
          + ", ".join(f"{count} {kind}" for kind, count in counts.items()))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
