#!/usr/bin/env python3
# ==========================================================================
# power_breakdown.py : power, area and clock gating of a signed-off level
# ==========================================================================
"""Usage: power_breakdown.py LEVEL_DIR LEVEL OUT_DIR [--partition PAIR_DIR]"""

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

TOLERANCE = 0.005
IDLE_RATIO = 0.01
KIT_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                       "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef")
CLOCK_GATE = "sg13g2_slgcp_1"
PARTITION = "blw_pair"

EXPECTED_UNITS = {
    "blw_pair": ["u_input", "u_restorer", "u_canceller", "u_aligner", "u_monitor",
                 "SRAMs", "clock tree"],
    "blw_top": ["u_cmd_fifo", "u_cmd_exec", "u_reg_bank_*", "u_cfg_decoder", "u_pair_reset",
                "u_response_capture", "u_pair_gate_*", "u_power_ctrl", "port registers",
                "u_pair_*", "clock tree"],
}

GROUPS = ["clock network", "registers", "combinational", "macros"]
REPORT_GROUPS = {
    "clock network": "clock_power_mw",
    "registers": "sequential_power_mw",
    "combinational": "combinational_power_mw",
    "macros": "macro_power_mw",
}


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


def mw(watts):
    return watts * 1e3


# ==========================================================================
# Sign-off outputs
# ==========================================================================

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_instances(path):
    rows = {}
    with open(need(path)) as text:
        header = text.readline().rstrip("\n").split("\t")
        missing = [column for column in POWER_COLUMNS if column not in header]
        if missing:
            fail(f"{path}: missing column {', '.join(missing)}")
        index = [header.index(column) for column in POWER_COLUMNS]
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, {len(header)} expected: {line.strip()!r}")
            name, cell = fields[index[0]], fields[index[1]]
            try:
                internal, switching, leakage, total = (float(fields[column]) for column in index[2:])
            except ValueError:
                fail(f"{path}:{number}: unparsed power value: {line.strip()!r}")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-12:
                fail(f"{path}:{number}: total_w is not internal + switching + leakage")
            if name in rows:
                fail(f"{path}:{number}: instance {name} listed twice")
            rows[name] = (cell, internal, switching, leakage, total)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_clock_groups(path):
    groups = {}
    clocks = []
    finished = False
    with open(need(path)) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if not fields:
                continue
            if finished:
                fail(f"{path}:{number}: line after SCRIPT FINISHED: {line.strip()!r}")
            if fields[0] == "GROUP" and len(fields) == 3 and fields[1] in ("clock", "sequential"):
                groups[fields[2]] = fields[1]
            elif fields[0] == "CLOCK" and len(fields) == 4:
                try:
                    clocks.append((fields[1], float(fields[2]), int(fields[3])))
                except ValueError:
                    fail(f"{path}:{number}: unparsed CLOCK line: {line.strip()!r}")
            elif fields == ["SCRIPT", "FINISHED"]:
                finished = True
            else:
                fail(f"{path}:{number}: unparsed line: {line.strip()!r}")
    if not finished:
        fail(f"{path}: no SCRIPT FINISHED line, the classification is cut short")
    if not clocks:
        fail(f"{path}: no CLOCK line")
    sequential = sum(1 for group in groups.values() if group == "sequential")
    counted = sum(clock[2] for clock in clocks)
    if counted != sequential:
        fail(f"{path}: CLOCK lines count {counted} sinks, GROUP sequential lists {sequential}")
    return groups, clocks


REPORT_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                  "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                  "macro_power_mw", "cell_area_um2", "macro_area_um2", "core_area_um2",
                  "die_area_um2", "utilisation_pct", "workload_ns"]


def read_report(path):
    with open(need(path)) as text:
        try:
            report = json.load(text)
        except json.JSONDecodeError as error:
            fail(f"{path}: not JSON ({error})")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path}: no figures section")
    missing = [name for name in REPORT_FIGURES if name not in figures]
    if missing:
        fail(f"{path}: missing figure {', '.join(missing)}")
    return report, figures


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    trailer = []
    with open(need(path)) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            if trailer:
                trailer.append(line)
                continue
            match = ACTIVITY.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                try:
                    activity[name] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"{path}:{number}: unparsed activity value: {line!r}")
            elif line.startswith("foreach "):
                trailer.append(line)
            elif line.strip():
                fail(f"{path}:{number}: unparsed line: {line!r}")
    # The file ends with the loop that applies the table. Any other ending
    # is a format that this script does not know.
    if not trailer or "set_power_pin_activity" not in "\n".join(trailer):
        fail(f"{path}: no closing loop that applies the activity table")
    if not activity:
        fail(f"{path}: no activity entries")
    return activity


# ==========================================================================
# Kit and layout
# ==========================================================================

def read_lef(path):
    sizes, classes, pins = {}, {}, defaultdict(dict)
    macro = pin = None
    with open(need(path)) as text:
        for line in text:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO" and len(fields) > 1:
                macro, pin = fields[1], None
            elif macro is None:
                continue
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                macro = None
            elif fields[0] == "CLASS" and pin is None and macro not in classes:
                classes[macro] = " ".join(fields[1:]).rstrip(" ;")
            elif fields[0] == "SIZE":
                sizes[macro] = float(fields[1]) * float(fields[3])
            elif fields[0] == "PIN":
                pin = fields[1]
            elif fields[0] == "DIRECTION" and pin is not None:
                pins[macro][pin] = fields[1]
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
    if not sizes:
        fail(f"{path}: no MACRO with a SIZE")
    return sizes, classes, pins


def read_def_components(path):
    with open(need(path)) as text:
        content = text.read()
    head = re.search(r"^COMPONENTS (\d+) ;", content, re.M)
    if not head or "\nEND COMPONENTS" not in content:
        fail(f"{path}: no COMPONENTS section")
    body = content[head.end():content.index("\nEND COMPONENTS")]
    components = {}
    for number, entry in enumerate(body.split(";")):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"- (\S+) (\S+)", entry)
        if not match:
            fail(f"{path}: unparsed component entry {number}: {entry[:80]!r}")
        components[match.group(1).replace("\\", "")] = match.group(2)
    if len(components) != int(head.group(1)):
        fail(f"{path}: COMPONENTS says {head.group(1)}, {len(components)} found")
    return components


# ==========================================================================
# Netlist
# ==========================================================================

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")


class Netlist:
    """One flat module: ports, instances with their pin nets, and aliases."""

    def __init__(self, path):
        self.path = need(path)
        self.ports = {}
        self.instances = {}
        self.alias = {}
        with open(path) as text:
            self.text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text.read(), flags=re.S)
        self.tokens = [(match.start(), match.lastindex, match.group(match.lastindex))
                       for match in TOKEN.finditer(self.text)]
        self.position = 0
        self.parse()

    def error(self, message):
        offset = self.tokens[min(self.position, len(self.tokens) - 1)][0] if self.tokens else 0
        fail(f"{self.path}:{self.text.count(chr(10), 0, offset) + 1}: {message}")

    def peek(self):
        return self.tokens[self.position][2] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.error("unexpected end of file")
        token = self.tokens[self.position]
        if expected is not None and token[2] != expected:
            self.error(f"expected {expected!r}, found {token[2]!r}")
        self.position += 1
        return token

    def name(self):
        _, kind, value = self.take()
        if kind not in (1, 2):
            self.error(f"expected a name, found {value!r}")
        return value

    def number(self):
        _, kind, value = self.take()
        if kind != 4:
            self.error(f"expected a number, found {value!r}")
        return int(value)

    def bit_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.number()
        low = high
        if self.peek() == ":":
            self.take(":")
            low = self.number()
        self.take("]")
        return high, low

    def reference(self):
        _, kind, value = self.tokens[self.position]
        if kind == 3:
            self.position += 1
            return []
        if value == "{":
            self.take("{")
            nets = self.reference()
            while self.peek() == ",":
                self.take(",")
                nets += self.reference()
            self.take("}")
            return nets
        base = self.name()
        selected = self.bit_range()
        if selected is None:
            return [base]
        high, low = selected
        step = -1 if high >= low else 1
        return [f"{base}[{bit}]" for bit in range(high, low + step, step)]

    def parse(self):
        self.take("module")
        self.module = self.name()
        self.take("(")
        while self.peek() != ")":
            self.take()
        self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word is None:
                self.error("no endmodule")
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "inout"):
                self.take()
                selected = self.bit_range()
                while True:
                    base = self.name()
                    bits = [base] if selected is None else [
                        f"{base}[{bit}]" for bit in range(min(selected), max(selected) + 1)]
                    for bit in bits:
                        self.ports[bit] = word
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif word == "wire":
                while self.peek() != ";":
                    self.take()
                self.take(";")
            elif word == "assign":
                self.take()
                left = self.reference()
                self.take("=")
                right = self.reference()
                self.take(";")
                if len(left) != len(right):
                    self.error("assign of unequal widths")
                for target, source in zip(left, right):
                    self.alias[target] = source
            else:
                cell = self.name()
                instance = self.name()
                pins = {}
                self.take("(")
                while self.peek() == ".":
                    self.take(".")
                    pin = self.name()
                    self.take("(")
                    pins[pin] = self.reference() if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                if instance in self.instances:
                    self.error(f"instance {instance} declared twice")
                self.instances[instance] = (cell, pins)
        if self.peek() is not None:
            self.error("a flat netlist of one module is expected")
        if not self.instances:
            fail(f"{self.path}: no instances")
        del self.tokens, self.text

    def canonical(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 100:
                fail(f"{self.path}: assign loop at {net}")
        return net

    def connect(self, kit_pins):
        """Find the driver and the loads of every net."""
        self.driver = {}
        self.loads = defaultdict(list)
        self.macro_pins = defaultdict(list)
        for port, direction in self.ports.items():
            net = self.canonical(port)
            if direction == "input":
                self.driver[net] = ("port", port)
            elif direction == "output":
                self.loads[net].append(("port", port))
        for instance, (cell, pins) in self.instances.items():
            directions = kit_pins.get(cell)
            for pin, nets in pins.items():
                for net in nets:
                    net = self.canonical(net)
                    if directions is None:
                        self.macro_pins[net].append((instance, pin))
                    elif pin not in directions:
                        fail(f"{self.path}: {cell} has no pin {pin} (instance {instance})")
                    elif directions[pin] == "OUTPUT":
                        if net in self.driver:
                            fail(f"{self.path}: net {net} has two drivers")
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))
        # A macro pin on a net that something else drives is a load. On a net
        # with no other driver it is the macro's output.
        for net, pins in self.macro_pins.items():
            if net in self.driver:
                self.loads[net].extend(pins)
            elif len(pins) == 1:
                self.driver[net] = pins[0]
            else:
                self.loads[net].extend(pins[1:])
                self.driver[net] = pins[0]

    def outputs(self, instance, kit_pins):
        cell, pins = self.instances[instance]
        directions = kit_pins.get(cell, {})
        return [self.canonical(net) for pin, nets in pins.items()
                if directions.get(pin) == "OUTPUT" for net in nets]

    def inputs(self, instance, kit_pins):
        cell, pins = self.instances[instance]
        directions = kit_pins.get(cell, {})
        return [(pin, self.canonical(net)) for pin, nets in pins.items()
                if directions.get(pin) == "INPUT" for net in nets]


# ==========================================================================
# Level
# ==========================================================================

class Level:
    def __init__(self, folder, level, partition=None):
        self.folder = folder
        self.level = level
        self.power = read_instances(os.path.join(folder, "power", "instances.tsv"))
        self.groups, self.clocks = read_clock_groups(os.path.join(folder, "power", "clocks.log"))
        _, self.figures = read_report(os.path.join(folder, "report.json"))
        self.activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
        self.sizes, self.classes, self.kit_pins = read_lef(KIT_LEF)
        self.components = read_def_components(os.path.join(folder, "layout", "final.def"))
        self.netlist = Netlist(os.path.join(folder, "layout", "final.v"))
        self.netlist.connect(self.kit_pins)
        self.partition = partition
        self.check_names()

    def check_names(self):
        for instance in self.groups:
            if instance not in self.power:
                fail(f"clocks.log names {instance}, which instances.tsv lacks")
        for instance, (cell, _) in self.netlist.instances.items():
            if instance not in self.power:
                fail(f"final.v instance {instance} has no row in instances.tsv")
            if instance not in self.components:
                fail(f"final.v instance {instance} is not among the DEF's components")
            if cell not in self.sizes and self.groups.get(instance) != "sequential":
                fail(f"cell {cell} of {instance} is in neither the kit's LEF nor the macros of clocks.log")

    # ----------------------------------------------------------------------
    # Cell kinds
    # ----------------------------------------------------------------------
    def is_macro(self, cell):
        return cell not in self.sizes

    def kind(self, cell):
        kit_class = self.classes.get(cell, "")
        if "SPACER" in kit_class or "fill" in cell or "decap" in cell:
            return "fill"
        if "ANTENNA" in kit_class:
            return "antenna"
        if "WELLTAP" in kit_class or "_tap" in cell:
            return "tap"
        if cell in ("sg13g2_tielo", "sg13g2_tiehi"):
            return "tie"
        if self.is_macro(cell):
            return "macro"
        return "logic"

    def group(self, instance, cell):
        if self.is_macro(cell):
            return "macros"
        return {"clock": "clock network", "sequential": "registers"}.get(
            self.groups.get(instance), "combinational")

    def endpoint(self, instance):
        cell = self.netlist.instances[instance][0]
        return instance in self.groups or self.is_macro(cell)

    # ----------------------------------------------------------------------
    # Units
    # ----------------------------------------------------------------------
    @staticmethod
    def unit_by_name(instance):
        if not instance.startswith("u_"):
            return None
        unit = instance.split(".")[0]
        if re.search(r"_(reset_sync|reset_mux|clock_mux)$", unit):
            return "clock and reset muxes"
        return re.sub(r"_[a-d]$", "_*", unit)

    def endpoint_unit(self, key):
        if key[0] == "port":
            return "ports"
        instance = key[1]
        cell = self.netlist.instances[instance][0]
        if cell == PARTITION:
            return "partition pins"
        if instance.startswith("spare_"):
            return "spare islands"
        unit = self.unit_by_name(instance)
        if unit:
            return unit
        if self.groups.get(instance) == "clock":
            return "clock tree"
        return "port registers"

    def reach(self, instance):
        """Endpoints that the outputs of a cell reach through logic."""
        if instance in self.reached:
            found = self.reached[instance]
            if found is None:
                fail(f"combinational loop through {instance}")
            return found
        self.reached[instance] = None
        found = set()
        for net in self.netlist.outputs(instance, self.kit_pins):
            for load, pin in self.netlist.loads.get(net, []):
                if load == "port":
                    found.add(("port", pin))
                elif self.endpoint(load):
                    found.add(("cell", load))
                elif self.kind(self.netlist.instances[load][0]) == "logic":
                    found |= self.reach(load)
        found = frozenset(found)
        self.reached[instance] = found
        return found

    def attribute(self):
        sys.setrecursionlimit(100000)
        self.reached = {}
        self.unit = {}
        self.ties = Counter()
        self.spread = [0, 0.0]
        for instance, (cell, *_) in self.power.items():
            kind = self.kind(cell)
            if kind in ("fill", "antenna", "tap", "tie"):
                unit = "other"
            elif cell.startswith("RM_"):
                unit = "SRAMs"
            elif instance.startswith("spare_"):
                unit = "spare islands"
            elif self.unit_by_name(instance):
                unit = self.unit_by_name(instance)
            elif self.groups.get(instance) == "clock":
                unit = "clock tree"
            elif self.groups.get(instance) == "sequential":
                unit = "port registers"
            elif instance not in self.netlist.instances:
                fail(f"{instance} of instances.tsv is not in final.v")
            else:
                # An unnamed cell goes to the unit whose registers its output
                # reaches most. A tie goes to the first name and is counted.
                counts = Counter(self.endpoint_unit(key) for key in self.reach(instance))
                if not counts:
                    unit = "unreached"
                else:
                    most = max(counts.values())
                    leaders = sorted(unit for unit, count in counts.items() if count == most)
                    unit = leaders[0]
                    if len(leaders) > 1:
                        self.ties[" = ".join(leaders)] += 1
                    if len(counts) > 1:
                        self.spread[0] += 1
                        self.spread[1] += self.power[instance][4]
            self.unit[instance] = unit
        expected = EXPECTED_UNITS.get(self.level, [])
        absent = [unit for unit in expected if unit not in self.unit.values()]
        if absent:
            fail(f"no cells found for unit {', '.join(absent)} of {self.level}")

    # ----------------------------------------------------------------------
    # Power tables
    # ----------------------------------------------------------------------
    def partition_power(self):
        """Power of each partition instance, which the top's table leaves at 0."""
        instances = [name for name, row in self.power.items() if row[0] == PARTITION]
        self.partition_report = None
        if not instances:
            return {}
        if all(self.power[name][4] > 0 for name in instances):
            return {}
        if self.partition is None:
            fail(f"the {len(instances)} partitions carry no power in instances.tsv; "
                 f"give the partition's sign-off folder with --partition")
        _, figures = read_report(os.path.join(self.partition, "report.json"))
        self.partition_report = figures
        row = tuple(figures[name] / 1e3 for name in
                    ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw"))
        return {name: row for name in instances}

    def tabulate(self):
        substitute = self.partition_power()
        self.units = defaultdict(lambda: defaultdict(float))
        self.group_sums = defaultdict(lambda: defaultdict(float))
        self.own = defaultdict(float)
        area = self.cell_area()
        for instance, (cell, internal, switching, leakage, total) in self.power.items():
            for name, value in zip(("internal", "switching", "leakage", "total"),
                                   (internal, switching, leakage, total)):
                self.own[name] += value
            if instance in substitute:
                internal, switching, leakage, total = substitute[instance]
            group = self.group(instance, cell)
            unit = self.unit[instance]
            row = self.units[unit]
            row["cells"] += 1
            row["area"] += area.get(instance, 0.0)
            row[group] += total
            row["leakage"] += leakage
            row["total"] += total
            sums = self.group_sums[group]
            sums["cells"] += 1
            sums["internal"] += internal
            sums["switching"] += switching
            sums["leakage"] += leakage
            sums["total"] += total

    def check_groups(self):
        self.differences = {}
        lines = []
        for group, figure in REPORT_GROUPS.items():
            lines.append((group, mw(self.group_sums[group]["total"]), self.figures[figure]))
        for name, figure in (("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
                             ("leakage", "leakage_power_mw")):
            lines.append((f"{name} (own cells)", mw(self.own[name]), self.figures[figure]))
        lines.append(("total", mw(sum(sums["total"] for sums in self.group_sums.values())),
                      self.figures["power_mw"]))
        bad = []
        for name, measured, reported in lines:
            difference = (measured - reported) / reported if reported else (0.0 if measured == 0 else 1.0)
            self.differences[name] = (measured, reported, difference)
            if abs(difference) > TOLERANCE:
                bad.append(f"{name} {measured:.4f} mW against report.json {reported:.4f} mW "
                           f"({100 * difference:+.2f}%)")
        if bad:
            fail("group sums disagree with report.json by more than "
                 f"{100 * TOLERANCE:.1f}%: " + "; ".join(bad))

    # ----------------------------------------------------------------------
    # Clock tree by the sinks that it serves
    # ----------------------------------------------------------------------
    def clock_sinks(self, instance, seen):
        if instance in self.sink_cache:
            return self.sink_cache[instance]
        found = set()
        for net in self.netlist.outputs(instance, self.kit_pins):
            for load, _ in self.netlist.loads.get(net, []):
                if load == "port" or load in seen:
                    continue
                cell = self.netlist.instances[load][0]
                if self.unit.get(load) == "clock tree" and self.kind(cell) == "logic":
                    seen.add(load)
                    found |= self.clock_sinks(load, seen)
                elif self.kind(cell) in ("logic", "macro"):
                    found.add(load)
        found = frozenset(found)
        self.sink_cache[instance] = found
        return found

    def unit_of_sink(self, instance):
        # SRAM clock pins count for the canceller, which holds the macros
        unit = self.unit[instance]
        if unit == "SRAMs":
            return "u_canceller"
        return unit

    def clock_served(self):
        """Split each clock-tree cell's power evenly over the sinks below it."""
        self.sink_cache = {}
        self.clock_share = defaultdict(float)
        self.served = defaultdict(float)
        for instance, unit in self.unit.items():
            if unit != "clock tree":
                continue
            sinks = self.clock_sinks(instance, {instance})
            total = self.power[instance][4]
            if not sinks:
                self.served["no sink"] += total
                continue
            for sink in sinks:
                self.clock_share[sink] += total / len(sinks)
        for sink, share in self.clock_share.items():
            self.served[self.unit_of_sink(sink)] += share

    # ----------------------------------------------------------------------
    # Clock gating
    # ----------------------------------------------------------------------
    def clock_source(self, net):
        """Follow a clock net back through buffers and inverters."""
        for _ in range(200):
            driver = self.netlist.driver.get(net)
            if driver is None:
                return ("undriven", net)
            instance, pin = driver
            if instance == "port":
                return ("port", pin)
            cell = self.netlist.instances[instance][0]
            if cell == CLOCK_GATE:
                return ("gate", instance)
            if re.match(r"sg13g2_(buf|inv)_\d+$", cell):
                inputs = self.netlist.inputs(instance, self.kit_pins)
                if len(inputs) != 1:
                    fail(f"clock buffer {instance} has {len(inputs)} inputs")
                net = inputs[0][1]
                continue
            return ("cell", instance)
        fail(f"clock path from {net} longer than 200 cells")

    def gate_enable(self, gate):
        names = [f"{gate}.CLK", f"{gate}.GCLK"]
        missing = [name for name in names if name not in self.activity]
        if missing:
            fail(f"activity.tcl has no toggle rate for {', '.join(missing)}")
        clock_rate = self.activity[names[0]][0]
        if clock_rate <= 0:
            fail(f"clock pin {names[0]} does not toggle in activity.tcl")
        return self.activity[names[1]][0] / clock_rate

    def clock_gating(self):
        self.gated = Counter()
        self.roots = Counter()
        self.rate_mismatch = 0
        flops = 0
        spare_flops = 0
        gated_spare = 0
        for instance, group in self.groups.items():
            cell, pins = self.netlist.instances.get(instance, (None, None))
            if cell is None:
                fail(f"clocks.log names {instance}, which final.v lacks")
            if group != "sequential" or self.is_macro(cell):
                continue
            if "CLK" not in pins:
                fail(f"register {instance} ({cell}) has no CLK pin")
            flops += 1
            spare_flops += instance.startswith("spare_")
            source = self.clock_source(self.netlist.canonical(pins["CLK"][0]))
            if source[0] == "gate":
                self.gated[source[1]] += 1
                gated_spare += instance.startswith("spare_")
                gated_clock = self.activity.get(f"{source[1]}.GCLK", (0.0,))[0]
                own_clock = self.activity.get(f"{instance}.CLK", (None,))[0]
                if own_clock is None or abs(own_clock - gated_clock) > 0.01 * gated_clock:
                    self.rate_mismatch += 1
            else:
                self.roots[source] += 1
        self.macro_clocks = Counter()
        for instance, (cell, pins) in self.netlist.instances.items():
            if not self.is_macro(cell):
                continue
            for pin, nets in pins.items():
                net = self.netlist.canonical(nets[0]) if nets else None
                driver = self.netlist.driver.get(net)
                if driver and driver[0] != "port" and driver[0] != instance and \
                        self.groups.get(driver[0]) == "clock":
                    source = self.clock_source(net)
                    self.macro_clocks[(cell, source[0], source[1] if source[0] == "gate" else "")] += 1
        self.idle_registers()
        self.enables = {gate: self.gate_enable(gate) for gate, (cell, _) in
                        self.netlist.instances.items() if cell == CLOCK_GATE}
        gated = sum(self.gated.values())
        weighted = sum(self.enables[gate] * count for gate, count in self.gated.items())
        self.gating = {
            "flop_clock_pins": flops,
            "gated_flop_clock_pins": gated,
            "gated_fraction": gated / flops if flops else 0.0,
            "spare_flops": spare_flops,
            "gated_fraction_without_spares": (gated - gated_spare) / (flops - spare_flops)
            if flops > spare_flops else 0.0,
            "gated_flops_off_their_gate_rate": self.rate_mismatch,
            "clock_gates": len(self.enables),
            "gates_with_flops": len(self.gated),
            "average_enable_per_flop": weighted / gated if gated else None,
            "average_enable_per_gate": sum(self.enables.values()) / len(self.enables)
            if self.enables else None,
        }

    def idle_registers(self):
        """Registers whose Q changes on fewer than 1 in 100 of their clock edges."""
        self.idle = defaultdict(lambda: [0, 0.0, 0.0])
        for instance, group in self.groups.items():
            cell = self.power[instance][0]
            if group != "sequential" or self.is_macro(cell):
                continue
            names = [f"{instance}.CLK", f"{instance}.Q"]
            missing = [name for name in names if name not in self.activity]
            if missing:
                fail(f"activity.tcl has no toggle rate for {', '.join(missing)}")
            clock_rate, output_rate = self.activity[names[0]][0], self.activity[names[1]][0]
            if output_rate < IDLE_RATIO * clock_rate / 2:
                idle = self.idle[self.unit[instance]]
                idle[0] += 1
                idle[1] += self.power[instance][4]
                idle[2] += self.clock_share.get(instance, 0.0)

    # ----------------------------------------------------------------------
    # Area
    # ----------------------------------------------------------------------
    def cell_area(self):
        area = {}
        self.area_kinds = defaultdict(lambda: [0, 0.0])
        for instance, cell in self.components.items():
            kind = self.kind(cell)
            size = self.sizes.get(cell, 0.0)
            self.area_kinds[kind][0] += 1
            self.area_kinds[kind][1] += size
            area[instance] = size if kind in ("logic", "tie", "antenna") else 0.0
        counted = self.area_kinds["logic"][1] + self.area_kinds["tie"][1] + self.area_kinds["antenna"][1]
        reported = self.figures["cell_area_um2"]
        if abs(counted - reported) > TOLERANCE * reported:
            fail(f"cell area {counted:.1f} um2 (logic, ties and antenna cells) against "
                 f"report.json cell_area_um2 {reported:.1f}")
        delay = [(instance, cell) for instance, cell in self.components.items()
                 if cell.startswith("sg13g2_dlygate")]
        self.delay = {
            "count": len(delay),
            "area": sum(self.sizes[cell] for _, cell in delay),
            "power": sum(self.power[instance][4] for instance, _ in delay),
            "by_cell": Counter(cell for _, cell in delay),
        }
        hold = [instance for instance in self.netlist.instances
                if re.match(r"(shift_)?hold\d+$", instance)]
        self.hold = {
            "count": len(hold),
            "area": sum(self.sizes[self.components[instance]] for instance in hold),
            "power": sum(self.power[instance][4] for instance in hold),
        }
        return area


# ==========================================================================
# Output
# ==========================================================================

def rst_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = []
        for index, (text, width) in enumerate(zip(row, widths)):
            cells.append(str(text).ljust(width) if index == 0 else str(text).rjust(width))
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def unit_order(level, units):
    first = [unit for unit in EXPECTED_UNITS.get(level, []) if unit in units]
    rest = sorted(unit for unit in units if unit not in first and unit not in ("other", "unreached"))
    last = [unit for unit in ("other", "unreached") if unit in units]
    return first + rest + last


def write(level_data, out):
    level = level_data.level
    os.makedirs(out, exist_ok=True)
    total = sum(row["total"] for row in level_data.units.values())

    unit_rows = []
    tsv = ["table\trow\tcells\tarea_um2\tclock_mw\tregisters_mw\tcombinational_mw\tmacros_mw"
           "\tleakage_mw\ttotal_mw\tshare_pct"]
    for unit in unit_order(level, level_data.units):
        row = level_data.units[unit]
        values = [mw(row[group]) for group in GROUPS] + [mw(row["leakage"]), mw(row["total"])]
        tsv.append("\t".join(["unit", unit, str(int(row["cells"])), f"{row['area']:.1f}"]
                             + [f"{value:.4f}" for value in values]
                             + [f"{100 * row['total'] / total:.2f}"]))
        unit_rows.append([unit, f"{int(row['cells']):,}", f"{row['area']:,.0f}"]
                         + [f"{value:.3f}" for value in values[:4]]
                         + [f"{values[5]:.3f}", f"{100 * row['total'] / total:.1f}"])
    unit_rows.append(["total", f"{sum(int(r['cells']) for r in level_data.units.values()):,}",
                      f"{sum(r['area'] for r in level_data.units.values()):,.0f}"]
                     + [f"{mw(sum(r[g] for r in level_data.units.values())):.3f}" for g in GROUPS]
                     + [f"{mw(total):.3f}", "100.0"])

    group_rows = []
    for group in GROUPS:
        sums = level_data.group_sums[group]
        measured, reported, difference = level_data.differences[group]
        tsv.append("\t".join(["group", group, str(int(sums["cells"])), "", "", "", "", "",
                              f"{mw(sums['leakage']):.4f}", f"{mw(sums['total']):.4f}",
                              f"{100 * sums['total'] / total:.2f}"]))
        group_rows.append([group, f"{int(sums['cells']):,}", f"{mw(sums['internal']):.3f}",
                           f"{mw(sums['switching']):.3f}", f"{mw(sums['leakage']):.4f}",
                           f"{mw(sums['total']):.3f}", f"{reported:.3f}", f"{100 * difference:+.3f}%"])
    leakage = sum(sums["leakage"] for sums in level_data.group_sums.values())
    measured, reported, difference = level_data.differences["total"]
    group_rows.append(["total", f"{sum(int(s['cells']) for s in level_data.group_sums.values()):,}",
                       f"{mw(sum(s['internal'] for s in level_data.group_sums.values())):.3f}",
                       f"{mw(sum(s['switching'] for s in level_data.group_sums.values())):.3f}",
                       f"{mw(leakage):.4f}", f"{measured:.3f}", f"{reported:.3f}",
                       f"{100 * difference:+.3f}%"])
    tsv.append("\t".join(["group", "leakage", "", "", "", "", "", "", f"{mw(leakage):.4f}",
                          f"{mw(leakage):.4f}", f"{100 * leakage / total:.3f}"]))

    served_rows = []
    for unit in sorted(level_data.served, key=lambda name: -level_data.served[name]):
        value = level_data.served[unit]
        tsv.append("\t".join(["clock_served", unit, "", "", f"{mw(value):.4f}", "", "", "", "",
                              f"{mw(value):.4f}", ""]))
        served_rows.append([unit, f"{mw(value):.3f}"])

    idle_rows = []
    for unit in sorted(level_data.idle, key=lambda name: -sum(level_data.idle[name][1:])):
        count, power, share = level_data.idle[unit]
        tsv.append("\t".join(["idle_registers", unit, str(count), "", f"{mw(share):.4f}",
                              f"{mw(power):.4f}", "", "", "", f"{mw(power + share):.4f}", ""]))
        idle_rows.append([unit, f"{count:,}", f"{mw(power):.3f}", f"{mw(share):.3f}",
                          f"{mw(power + share):.3f}"])

    block_rows = []
    if level_data.partition_report:
        count = sum(1 for row in level_data.power.values() if row[0] == PARTITION)
        pair = level_data.partition_report
        for group, figure in REPORT_GROUPS.items():
            own = mw(level_data.group_sums[group]["total"]) if group != "macros" else 0.0
            value = own + count * pair[figure]
            tsv.append("\t".join(["block", group, "", "", "", "", "", "", "", f"{value:.4f}", ""]))
            block_rows.append([group, f"{own:.3f}", f"{count * pair[figure]:.3f}", f"{value:.3f}"])
        block_rows.append(["total", f"{mw(total) - count * pair['power_mw']:.3f}",
                           f"{count * pair['power_mw']:.3f}", f"{mw(total):.3f}"])

    with open(os.path.join(out, f"{level}.tsv"), "w") as handle:
        handle.write("\n".join(tsv) + "\n")

    gating = level_data.gating
    figures = dict(gating)
    figures.update({
        "power_mw": mw(total),
        "delay_cells": level_data.delay["count"],
        "delay_cell_area_um2": level_data.delay["area"],
        "delay_cell_power_mw": mw(level_data.delay["power"]),
        "hold_cells": level_data.hold["count"],
        "hold_cell_area_um2": level_data.hold["area"],
        "hold_cell_power_mw": mw(level_data.hold["power"]),
        "cells_reaching_several_units": level_data.spread[0],
        "power_of_cells_reaching_several_units_mw": mw(level_data.spread[1]),
    })
    for kind, (count, area) in sorted(level_data.area_kinds.items()):
        figures[f"{kind}_cells"] = count
        figures[f"{kind}_area_um2"] = area
    for gate, enable in sorted(level_data.enables.items()):
        figures[f"enable {gate}"] = enable
        figures[f"flops behind {gate}"] = level_data.gated.get(gate, 0)
    for (cell, kind, gate), count in sorted(level_data.macro_clocks.items()):
        figures[f"macro clock pins {cell} {kind} {gate}".rstrip()] = count
    for cell, count in sorted(level_data.delay["by_cell"].items()):
        figures[f"delay cells {cell}"] = count
    for (kind, source), count in sorted(level_data.roots.items()):
        figures[f"ungated flops from {kind} {source}"] = count
    for name, period, sinks in level_data.clocks:
        figures[f"clock {name} sinks"] = sinks
    for ties, count in sorted(level_data.ties.items()):
        figures[f"tie {ties}"] = count
    with open(os.path.join(out, f"{level}_figures.tsv"), "w") as handle:
        handle.write("figure\tvalue\n")
        for name, value in figures.items():
            text = "" if value is None else f"{value:.6g}" if isinstance(value, float) else str(value)
            handle.write(f"{name}\t{text}\n")

    title = f"Power of {level}"
    text = [title, "=" * len(title), "",
            f"Units of {level} (mW, typical corner, workload run).", "",
            rst_table(["Unit", "Cells", "Area um2", "Clock", "Registers", "Comb.", "Macros",
                       "Total", "Share %"], unit_rows), "",
            "Groups against the sign-off report (mW).", "",
            rst_table(["Group", "Cells", "Internal", "Switching", "Leakage", "Total", "Report",
                       "Difference"], group_rows), "",
            "Clock tree by the units of its sinks (mW).", "",
            rst_table(["Unit served", "Clock tree"], served_rows), ""]
    text += [f"Registers whose output changes on fewer than 1 in {round(1 / IDLE_RATIO)} of their "
             "clock edges (mW).", "",
             rst_table(["Unit", "Registers", "Own", "Clock tree", "Total"], idle_rows), ""]
    if block_rows:
        text += ["Block by group, the top's own cells and the partitions (mW).", "",
                 rst_table(["Group", "Top", "Partitions", "Block"], block_rows), ""]
    average = gating["average_enable_per_flop"]
    gate_rows = [["flop clock pins", f"{gating['flop_clock_pins']:,}"],
                 ["behind a clock gate", f"{gating['gated_flop_clock_pins']:,} "
                  f"({100 * gating['gated_fraction']:.1f}%)"],
                 ["the same without spare flops", f"{100 * gating['gated_fraction_without_spares']:.1f}%"],
                 ["clock gates", str(gating["clock_gates"])],
                 ["average enable per gated flop", "n/a" if average is None else f"{average:.3f}"],
                 ["average enable per gate", "n/a" if gating["average_enable_per_gate"] is None
                  else f"{gating['average_enable_per_gate']:.3f}"]]
    macro_pins = sum(level_data.macro_clocks.values())
    behind = sum(count for (_, kind, _), count in level_data.macro_clocks.items() if kind == "gate")
    gate_rows.append(["macro clock pins behind a gate", f"{behind} of {macro_pins}"])
    text += ["Clock gating.", "", rst_table(["Figure", "Value"], gate_rows), ""]
    kinds = level_data.area_kinds
    cells = [kinds["logic"][0] + kinds["tie"][0], kinds["logic"][1] + kinds["tie"][1]]
    area_rows = [
        ["cells (logic and ties)", f"{cells[0]:,}", f"{cells[1]:,.1f}"],
        ["of which delay cells", f"{level_data.delay['count']:,}", f"{level_data.delay['area']:,.1f}"],
        ["of which hold cells", f"{level_data.hold['count']:,}", f"{level_data.hold['area']:,.1f}"],
        ["antenna cells", f"{kinds['antenna'][0]:,}", f"{kinds['antenna'][1]:,.1f}"],
        ["tap cells", f"{kinds['tap'][0]:,}", f"{kinds['tap'][1]:,.1f}"],
        ["fillers", f"{kinds['fill'][0]:,}", f"{kinds['fill'][1]:,.1f}"],
        ["macros", f"{kinds['macro'][0]:,}", f"{level_data.figures['macro_area_um2']:,.1f}"],
        ["sign-off cell area", "", f"{level_data.figures['cell_area_um2']:,.1f}"],
    ]
    text += ["Cell area from the DEF's components and the kit's LEF sizes. The sign-off "
             "cell area counts cells and antenna cells, and the macros' area is the report's.", "",
             rst_table(["Kind", "Cells", "Area um2"], area_rows), ""]
    with open(os.path.join(out, f"{level}.rst"), "w") as handle:
        handle.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("level")
    parser.add_argument("out")
    parser.add_argument("--partition")
    arguments = parser.parse_args()
    try:
        level = Level(arguments.folder, arguments.level, arguments.partition)
        level.attribute()
        level.tabulate()
        level.check_groups()
        level.clock_served()
        level.clock_gating()
        write(level, arguments.out)
    except InputError as error:
        print(f"power_breakdown: FAIL {arguments.level}: {error}")
        return 1
    gating = level.gating
    for name, (measured, reported, difference) in level.differences.items():
        print(f"power_breakdown: {name:24s} {measured:10.4f} mW  report {reported:10.4f} mW  "
              f"{100 * difference:+.3f}%")
    print(f"power_breakdown: PASS {arguments.level}, {sum(level.group_sums[g]['total'] for g in GROUPS) * 1e3:.3f} mW, "
          f"{gating['gated_flop_clock_pins']} of {gating['flop_clock_pins']} flop clock pins gated, "
          f"{level.delay['count']} delay cells, tables in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
