#!/usr/bin/env python3
# ==========================================================================
# pin_order_compare.py : signal pin order of a level against a release
# ==========================================================================
"""Compare the signal pins of two pin-order files edge by edge.

Supply strap ends follow the outline and are left out; every signal pin
must keep its edge, its place in the order along that edge, its direction
and its layer. Coordinates may differ.
"""
import csv
import sys


def signal_pins(path):
    with open(path) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    if not rows:
        raise ValueError(f"{path} holds no pins")
    edges = {}
    for row in rows:
        if row["direction"] == "inout":
            continue
        edges.setdefault(row["edge"], []).append((int(row["order"]), row["pin"], row["direction"], row["layer"]))
    return {edge: [pin[1:] for pin in sorted(pins)] for edge, pins in edges.items()}


def main(reference_path, new_path, label):
    try:
        reference = signal_pins(reference_path)
        new = signal_pins(new_path)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL pin order {label}: {error}")
        return 1
    failures = 0
    for edge in sorted(set(reference) | set(new)):
        before = reference.get(edge, [])
        after = new.get(edge, [])
        if before == after:
            print(f"PASS pin order {label}: {edge} edge, {len(after)} signal pins as in the release")
            continue
        failures += 1
        first = next((index for index, (old, now) in enumerate(zip(before, after)) if old != now),
                     min(len(before), len(after)))
        shown_before = before[first] if first < len(before) else "none"
        shown_after = after[first] if first < len(after) else "none"
        print(f"FAIL pin order {label}: {edge} edge, {len(before)} pins in the release and {len(after)} now; "
              f"place {first + 1} was {shown_before}, is {shown_after}")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print("FAIL pin order: usage pin_order_compare.py RELEASE_CSV NEW_CSV LABEL")
        sys.exit(1)
    sys.exit(main(*sys.argv[1:]))
