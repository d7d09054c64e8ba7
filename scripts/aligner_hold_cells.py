#!/usr/bin/env python3
# ==========================================================================
# aligner_hold_cells.py : delay cells between the aligner's stages
# ==========================================================================
"""Usage: aligner_hold_cells.py PAIR_DIR OUT_DIR"""

import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_breakdown as breakdown  # noqa: E402

STAGE = re.compile(r"u_aligner\.stage\[(\d+)\]\[(\d+)\]\$")


class Pair:
    def __init__(self, folder):
        self.power = breakdown.read_instances(os.path.join(folder, "power", "instances.tsv"))
        self.groups, _ = breakdown.read_clock_groups(os.path.join(folder, "power", "clocks.log"))
        self.sizes, self.classes, self.kit_pins = breakdown.read_lef(breakdown.KIT_LEF)
        self.netlist = breakdown.Netlist(os.path.join(folder, "layout", "final.v"))
        self.netlist.connect(self.kit_pins)
        for instance in self.netlist.instances:
            if instance not in self.power:
                breakdown.fail(f"final.v instance {instance} has no row in instances.tsv")

    def cell(self, instance):
        return self.netlist.instances[instance][0]

    def endpoint(self, instance):
        return instance in self.groups or self.cell(instance) not in self.sizes

    def passes(self, instance):
        cell = self.cell(instance)
        return not self.endpoint(instance) and "ANTENNA" not in self.classes.get(cell, "")

    def pin_net(self, instance, pin):
        nets = self.netlist.instances[instance][1].get(pin)
        if not nets:
            breakdown.fail(f"{instance} has no {pin} connection")
        return self.netlist.canonical(nets[0])

    def forward(self, net):
        """Cells and register pins that a net reaches through logic."""
        cells, pins = set(), set()
        frontier = [net]
        while frontier:
            net = frontier.pop()
            for load, pin in self.netlist.loads.get(net, []):
                if load == "port":
                    pins.add(("port", pin))
                elif self.endpoint(load):
                    pins.add((load, pin))
                elif self.passes(load) and load not in cells:
                    cells.add(load)
                    frontier.extend(self.netlist.outputs(load, self.kit_pins))
        return cells, pins

    def backward(self, net):
        """Cells that drive a net through logic, and the registers behind them."""
        cells, sources = set(), set()
        frontier = [net]
        while frontier:
            net = frontier.pop()
            driver = self.netlist.driver.get(net)
            if driver is None:
                continue
            instance, pin = driver
            if instance == "port" or self.endpoint(instance):
                sources.add((instance, pin))
            elif instance not in cells:
                cells.add(instance)
                frontier.extend(net for _, net in self.netlist.inputs(instance, self.kit_pins))
        return cells, sources

    def kind(self, instance):
        cell = self.cell(instance)
        if cell.startswith("sg13g2_dlygate"):
            return "delay"
        if re.match(r"sg13g2_buf_\d+$", cell):
            return "clock buffer" if self.groups.get(instance) == "clock" else "buffer"
        if re.match(r"sg13g2_inv_\d+$", cell):
            return "inverter"
        return "logic"


def origin(instance):
    match = re.match(r"([a-z_]+?)_?\d+$", instance)
    return match.group(1) if match else "named"


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip())
        return 2
    folder, out = sys.argv[1:3]
    try:
        pair = Pair(folder)

        # Stage registers
        stages = {}
        for instance in pair.netlist.instances:
            match = STAGE.match(instance)
            if match:
                stages[(int(match.group(1)), int(match.group(2)))] = instance
        if not stages:
            breakdown.fail("no u_aligner.stage[i][b] registers in final.v")
        depth = max(stage for stage, _ in stages) + 1
        width = max(bit for _, bit in stages) + 1
        if len(stages) != depth * width:
            breakdown.fail(f"{len(stages)} stage registers, not a full {depth} x {width} array")
        aligner = set(stages.values())

        # Stage-to-stage paths
        stage_cells = set()
        cells_per_path = Counter()
        scan_enable_reached = 0
        for stage in range(depth - 1):
            for bit in range(width):
                source, target = stages[(stage, bit)], stages[(stage + 1, bit)]
                reached_cells, reached_pins = pair.forward(pair.pin_net(source, "Q"))
                if (target, "D") not in reached_pins:
                    breakdown.fail(f"{source} Q does not reach {target} D")
                scan_enable_reached += sum(1 for _, pin in reached_pins if pin == "SCE")
                behind, _ = pair.backward(pair.pin_net(target, "D"))
                on_path = reached_cells & behind
                stage_cells |= on_path
                cells_per_path[len(on_path)] += 1

        # Scan links into or out of a stage register
        scan_cells = set()
        links = Counter()
        for instance in pair.netlist.instances:
            if pair.groups.get(instance) != "sequential" or "SCD" not in pair.netlist.instances[instance][1]:
                continue
            behind, sources = pair.backward(pair.pin_net(instance, "SCD"))
            registers = [(source, pin) for source, pin in sources if source != "port" and pin in ("Q", "Q_N")]
            ends = (instance in aligner) + any(source in aligner for source, _ in registers)
            if not ends:
                continue
            links["into or out of the aligner"] += 1
            if instance in aligner and registers and all(source in aligner for source, _ in registers):
                links["both ends in the aligner"] += 1
            for source, pin in registers:
                reached_cells, _ = pair.forward(pair.pin_net(source, pin))
                scan_cells |= reached_cells & behind
    except breakdown.InputError as error:
        print(f"aligner_hold_cells: FAIL {error}")
        return 1

    # Tables
    paths = (depth - 1) * width
    sets = {
        "stage paths": stage_cells,
        "stage paths only": stage_cells - scan_cells,
        "stage and scan paths": stage_cells & scan_cells,
        "scan paths only": scan_cells - stage_cells,
    }
    os.makedirs(out, exist_ok=True)
    rows = []
    tsv = ["paths\tkind\tcell\tcount\tarea_um2\tpower_mw"]
    for name, cells in sets.items():
        grouped = defaultdict(list)
        for instance in cells:
            grouped[(pair.kind(instance), pair.cell(instance))].append(instance)
        for (kind, cell), members in sorted(grouped.items()):
            area = sum(pair.sizes[cell] for _ in members)
            power = sum(pair.power[instance][4] for instance in members) * 1e3
            tsv.append(f"{name}\t{kind}\t{cell}\t{len(members)}\t{area:.2f}\t{power:.5f}")
        repair = [instance for instance in cells if pair.kind(instance) in ("delay", "buffer")]
        rest = [instance for instance in cells if pair.kind(instance) not in ("delay", "buffer")]
        rows.append([name,
                     f"{sum(1 for i in repair if pair.kind(i) == 'delay'):,}",
                     f"{sum(1 for i in repair if pair.kind(i) == 'buffer'):,}",
                     f"{len(repair):,}",
                     f"{sum(pair.sizes[pair.cell(i)] for i in repair):,.1f}",
                     f"{sum(pair.power[i][4] for i in repair) * 1e3:.3f}",
                     f"{len(rest):,}"])
    with open(os.path.join(out, "aligner_hold_cells.tsv"), "w") as handle:
        handle.write("\n".join(tsv) + "\n")

    with_cells = paths - cells_per_path[0]
    origins = Counter(origin(instance) for instance in stage_cells)
    text = ["Delay cells of the aligner", "==========================", "",
            f"{depth} stages of {width} bits, {paths:,} stage-to-stage paths, "
            f"{with_cells:,} of them with cells between Q and D "
            f"(most on one path: {max(cells_per_path)}).", "",
            breakdown.rst_table(["Paths", "Delay", "Buffer", "Repair cells", "Area um2", "Power mW",
                                 "Other cells"], rows), "",
            f"Scan links into or out of a stage register: {links['into or out of the aligner']:,}, "
            f"{links['both ends in the aligner']:,} of them between two stage registers. "
            f"Stage outputs that reach a scan enable pin: {scan_enable_reached}.", "",
            "Stage-path cells by origin: " + ", ".join(f"{name} {count}" for name, count in origins.most_common()),
            ""]
    with open(os.path.join(out, "aligner_hold_cells.rst"), "w") as handle:
        handle.write("\n".join(text))
    print("\n".join(text))
    first = rows[0]
    print(f"aligner_hold_cells: PASS {paths} stage paths, {first[3]} delay and repair cells on them, "
          f"{first[4]} um2, {first[5]} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
