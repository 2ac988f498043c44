#!/usr/bin/env python3
"""Usage: bump_sources.py [--check] TOP_DEF CONFIG"""
import re
import sys

# BUMP PLAN
# Pads of 16 um on a 40 um grid for each rail, the VSS grid 10 um east and
# 20 um north of the VDD grid. Each pad stands on the strap of its rail that
# lies nearest its grid column, and feeds it at five points over its width.
PITCH = 40.0
PAD = 16.0
ORIGINS = {"VDD": (20.54, 30.0), "VSS": (30.54, 50.0)}
FEEDS = (-8.0, -4.0, 0.0, 4.0, 8.0)


def m9_straps(path):
    straps = {net: [] for net in ORIGINS}
    net = None
    units = 1000.0
    in_special = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                stripe = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
                if stripe and net in straps:
                    width, x0, y0, x1, y1 = (int(value) / units for value in stripe.groups())
                    if x0 != x1:
                        sys.exit(f"M9 stripe of {net} is not vertical: {line.strip()}")
                    straps[net].append((x0, min(y0, y1), max(y0, y1)))
    for name, found in straps.items():
        if not found:
            sys.exit(f"no M9 stripe of {name} in {path}")
    return straps


def nearest(straps, column):
    x, bottom, top = min(straps, key=lambda strap: abs(strap[0] - column))
    if abs(x - column) > PITCH / 4:
        return None
    return x, bottom, top


def sources(straps):
    lines = ["[power]"]
    for net, (x_origin, y_origin) in ORIGINS.items():
        points = []
        column = x_origin
        right = max(strap[0] for strap in straps[net])
        while column <= right + PITCH / 4:
            strap = nearest(straps[net], column)
            column += PITCH
            if strap is None:
                continue
            x, bottom, top = strap
            y = y_origin
            while y + PAD / 2 <= top:
                if y - PAD / 2 >= bottom:
                    points.extend((x, y + offset) for offset in FEEDS)
                y += PITCH
        if not points:
            sys.exit(f"no bump of {net} lies on its mesh")
        lines.append(f"sources.{net} = [")
        for index in range(0, len(points), len(FEEDS)):
            row = ", ".join(f'["M9", {x:.2f}, {y:.1f}]' for x, y in points[index:index + len(FEEDS)])
            lines.append(f"  {row},")
        lines.append("]")
    return "\n".join(lines) + "\n"


# CONFIGURATION
# The [power] table runs from its header to the first blank line.
def main():
    arguments = sys.argv[1:]
    check = arguments[:1] == ["--check"]
    if check:
        arguments = arguments[1:]
    if len(arguments) != 2:
        sys.exit(__doc__)
    layout, config = arguments
    text = open(config).read()
    start = text.find("\n[power]\n")
    if start < 0:
        sys.exit(f"no [power] table in {config}")
    start += 1
    end = text.find("\n\n", start)
    if end < 0:
        sys.exit(f"no blank line after the [power] table in {config}")
    end += 1
    table = sources(m9_straps(layout))
    if text[start:end] == table:
        print(f"{config}: bump sources match {layout}")
        return
    if check:
        sys.exit(f"{config}: bump sources differ from {layout}; run scripts/bump_sources.py {layout} {config}")
    with open(config, "w") as output:
        output.write(text[:start] + table + text[end:])
    print(f"{config}: bump sources rewritten from {layout}")


main()
