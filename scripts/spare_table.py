#!/usr/bin/env python3
# ==========================================================================
# spare_table.py : island table of a routed level from its DEF
# ==========================================================================
"""Print each spare island's name, clock, centre and cells as an RST table.

Usage: spare_table.py DEF CLOCK [USED_LIST]

With a list of used spares (the ECO's used_spares.txt), the table gives
the spares left in each island and the kinds that were used.
"""
import re
import sys
from collections import defaultdict

CLOCKS = {"dsp": "dsp_clk", "cfg": "cfg_clk", "ref": "ref_clk"}


def main(def_path, level_clock, used_path=None):
    with open(def_path) as handle:
        text = handle.read()
    used = {}
    if used_path:
        with open(used_path) as handle:
            for line in handle:
                if line.strip():
                    cell, kind = line.split()[:2]
                    used[cell] = kind
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text.split("\nCOMPONENTS ", 1)[1].split("\nEND COMPONENTS", 1)[0]
    islands = defaultdict(list)
    taken = defaultdict(list)
    for cell, name, x, y in re.findall(r"^ *- (spare_(\S+?)_[a-z0-9]+\d) \S+ .*?\( (\d+) (\d+) \)", components, re.M):
        islands[name].append((int(x) / units, int(y) / units))
        if cell in used:
            taken[name].append(used.pop(cell))
    if used:
        print(f"spare_table: used cells not in {def_path}: {' '.join(sorted(used))}")
        return 1
    if not islands:
        print(f"spare_table: no spare cells in {def_path}")
        return 1
    rows = []
    for name in sorted(islands):
        points = islands[name]
        prefix = re.match(r"[a-z]+", name).group(0)
        clock = CLOCKS.get(prefix, level_clock)
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        row = (name, clock, f"{x:.0f}", f"{y:.0f}", str(len(points) - len(taken[name])))
        if used_path:
            row += (", ".join(sorted(taken[name])) or "none",)
        rows.append(row)
    header = ("Island", "Clock", "x (um)", "y (um)", "Cells") + (("Used",) if used_path else ())
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:4]))
