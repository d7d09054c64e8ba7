# ==========================================================================
# power_sources.py : supply points of the top for sign-off
# ==========================================================================
"""Rewrite the [power] section of signoff/blw_top.layout.toml.

The chip's grid meets the top's TopMetal2 straps where they end at the
west and east edges of the die. Each strap that reaches an edge gets a
point 1 um inside it, on the strap's centre line.

Usage: power_sources.py TOP_DEF CONFIG
"""

import re
import sys

START = "# Supply points, written by scripts/power_sources.py from the top's grid"
LAYER = "TopMetal2"
INSET_UM = 1.0
EDGE_UM = 2.0


def straps(path):
    units = die = None
    net = None
    found = {}
    in_special = False
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(v) for pair in point.findall(line) for v in pair]
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                head = line.split()
                if head and head[0] == "-":
                    net = head[1]
                if LAYER in line and "STRIPE" in line and net in ("VDD", "VSS"):
                    (x1, y1), (x2, y2) = point.findall(line)[:2]
                    y2 = y1 if y2 == "*" else y2
                    x2 = x1 if x2 == "*" else x2
                    if y1 == y2:
                        found.setdefault(net, []).append((int(y1), int(x1), int(x2)))
    if units is None or die is None or not found:
        sys.exit(f"power_sources: no die or no {LAYER} straps of VDD and VSS in {path}")
    return units, die, found


def main():
    top_def, config = sys.argv[1:3]
    units, die, found = straps(top_def)
    west, east = die[0] / units, die[2] / units
    lines = [START, "[power]"]
    for net in ("VDD", "VSS"):
        points = []
        for y, x1, x2 in sorted(found[net]):
            low, high = min(x1, x2) / units, max(x1, x2) / units
            if low - west <= EDGE_UM:
                points.append(f'["{LAYER}", {west + INSET_UM:.1f}, {y / units:.1f}]')
            if east - high <= EDGE_UM:
                points.append(f'["{LAYER}", {east - INSET_UM:.1f}, {y / units:.1f}]')
        if not points:
            sys.exit(f"power_sources: no {net} strap reaches an edge")
        lines.append(f"sources.{net} = [")
        for index in range(0, len(points), 3):
            lines.append("    " + ", ".join(points[index:index + 3]) + ",")
        lines.append("]")
    with open(config) as text:
        kept = text.read()
    if START in kept:
        kept = kept[:kept.index(START)].rstrip() + "\n"
    with open(config, "w") as out:
        out.write(kept + "\n" + "\n".join(lines) + "\n")
    print(f"power_sources: {sum(len(v) for v in found.values())} straps into {config}")


if __name__ == "__main__":
    main()
