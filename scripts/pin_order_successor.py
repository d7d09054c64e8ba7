#!/usr/bin/env python3
# ==========================================================================
# pin_order_successor.py : partition pin order with the self-test pins
# ==========================================================================
"""Write release 1.8's partition pin order from release 1.1's file.

Every pin of release 1.1 keeps its edge, layer and place. The self-test
pins go on Metal2 at the north edge, one routing pitch apart, into the
widest gap among the register and status pins, and the north edge is
numbered again from west to east.

    pin_order_successor.py RELEASE_1_1.csv OUT.csv
"""
import csv
import math
import sys

NEW_PINS = (
    [("reg_mbist_start", "input"), ("sts_mbist_running", "output"), ("sts_mbist_done", "output")]
    + [(f"sts_mbist_fail[{bit}]", "output") for bit in range(2)]
    + [(f"sts_mbist_address[{bit}]", "output") for bit in range(8)]
    + [("sts_mbist_background", "output")]
    + [(f"sts_mbist_element[{bit}]", "output") for bit in range(3)]
)
PITCH = 0.96
TRACK = 0.48
REGION = (440.0, 700.0)
CLEARANCE = 1.92


def main(source, target):
    with open(source) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    north = [row for row in rows if row["edge"] == "north"]
    if not north:
        raise SystemExit("pin order successor: no north pins in " + source)
    names = {row["pin"] for row in rows}
    clash = [name for name, _ in NEW_PINS if name in names]
    if clash:
        raise SystemExit("pin order successor: already present: " + " ".join(clash))

    # Widest gap between north pins within the register and status span
    xs = sorted({float(row["x_um"]) for row in north if REGION[0] <= float(row["x_um"]) <= REGION[1]})
    gaps = sorted(((right - left, left, right) for left, right in zip(xs, xs[1:])), reverse=True)
    width, left, right = gaps[0]
    needed = (len(NEW_PINS) - 1) * PITCH + 2 * CLEARANCE
    if width < needed:
        raise SystemExit(f"pin order successor: widest gap {width:.2f} um, {needed:.2f} um needed")
    start = math.ceil((left + CLEARANCE + (width - needed) / 2.0) / TRACK - 1e-6) * TRACK
    y = north[0]["y_um"]
    for index, (name, direction) in enumerate(NEW_PINS):
        x = start + index * PITCH
        if x > right - CLEARANCE + 1e-6:
            raise SystemExit(f"pin order successor: {name} at {x:.2f} um runs past {right - CLEARANCE:.2f} um")
        rows.append({"edge": "north", "order": "0", "pin": name, "direction": direction,
                     "layer": "Metal2", "x_um": f"{x:.3f}", "y_um": y})

    # Renumber the north edge from west to east, keeping release 1.1's ties
    north = [row for row in rows if row["edge"] == "north"]
    north.sort(key=lambda row: (float(row["x_um"]), int(row["order"]) or 10**6))
    for order, row in enumerate(north, start=1):
        row["order"] = str(order)
    others = [row for row in rows if row["edge"] != "north"]

    with open(target, "w", newline="") as handle:
        handle.write("# Pin order of release 1.8's partition: release 1.1's pins with the self-test pins,"
                     " written by scripts/pin_order_successor.py\n")
        writer = csv.DictWriter(handle, fieldnames=["edge", "order", "pin", "direction", "layer", "x_um", "y_um"],
                                lineterminator="\n")
        writer.writeheader()
        writer.writerows(north + others)
    print(f"pin order successor: {len(NEW_PINS)} pins at x {start:.2f} to {start + (len(NEW_PINS) - 1) * PITCH:.2f} um")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    main(sys.argv[1], sys.argv[2])
