# ==========================================================================
# view_compare.py : partition view figures beside the partition's own
# ==========================================================================
"""Compare the figures of view_check.tcl's two sides for one corner.

Usage: view_compare.py FLAT VIEW TOLERANCE_NS
Exits 1 if a figure is missing on either side or differs by more than the
tolerance. The clock arrival is listed but not held to the tolerance, since
the view gives tree paths rather than each sink's arrival.
"""

import sys


def figures(path):
    found = {}
    with open(path) as text:
        for line in text:
            fields = line.split()
            if len(fields) < 3 or len(fields) % 2 == 0:
                sys.exit(f"view_compare: line not understood in {path}: {line.strip()}")
            for name, value in zip(fields[1::2], fields[2::2]):
                found[(fields[0], name)] = float(value)
    if not found:
        sys.exit(f"view_compare: no figures in {path}")
    return found


def main():
    flat_path, view_path, tolerance = sys.argv[1], sys.argv[2], float(sys.argv[3])
    flat, view = figures(flat_path), figures(view_path)
    failures = 0
    print(f"{'port':16} {'figure':22} {'partition':>10} {'view':>10} {'diff':>8}")
    for key in sorted(set(flat) | set(view)):
        port, name = key
        if key not in flat or key not in view:
            print(f"{port:16} {name:22} missing on one side")
            failures += 1
            continue
        diff = view[key] - flat[key]
        held = not name.startswith("clock_arrival")
        bad = held and abs(diff) > tolerance
        failures += bad
        mark = "FAIL" if bad else ("" if held else "listed")
        print(f"{port:16} {name:22} {flat[key]:10.3f} {view[key]:10.3f} {diff:8.3f} {mark}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} view check: {failures} figures off by more than {tolerance} ns")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
