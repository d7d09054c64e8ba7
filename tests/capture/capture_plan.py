#!/usr/bin/env python3
# ===========================================================================
# capture_plan.py : capture patterns and the reference's register map
# ===========================================================================

import argparse
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
import scan_chains as netlist  # noqa: E402

NetlistError = netlist.NetlistError

SRAM_OUTPUT = 1
OUTSIDE     = 2
UNDRIVEN    = 4
REASONS     = {SRAM_OUTPUT: "SRAM output", OUTSIDE: "register outside the chains", UNDRIVEN: "undriven net"}

CONTROL_PORTS = ("dsp_clk", "cfg_clk", "ref_clk", "scan_clk", "rst_n", "cfg_rst_n",
                 "scan_en", "scan_mode", "scan_in")

SPARE_FLOP = re.compile(r"^spare_\w+_dff\d+$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def reason_text(flags):
    return ", ".join(text for bit, text in REASONS.items() if flags & bit)


# ===========================================================================
# Cells
# ===========================================================================

class Design:
    """Modules of one or more netlists with the cell models behind them."""

    def __init__(self, netlists, libraries):
        self.modules     = netlist.read_netlist(netlists)
        self.library     = netlist.read_library(libraries)
        self.state       = read_state(libraries)
        self.connections = {}
        self.by_name     = {}
        self.partners    = {}

    def instance(self, module_name, name):
        if module_name not in self.by_name:
            self.by_name[module_name] = {instance.name: instance for instance in self.modules[module_name].instances}
        found = self.by_name[module_name].get(name)
        if found is None:
            raise NetlistError(f"no instance {name} in {module_name}")
        return found

    def ports(self, cell):
        return netlist.cell_ports(cell, self.library, self.modules)

    def connect(self, module_name):
        if module_name not in self.connections:
            self.connections[module_name] = netlist.Connections(self.modules[module_name], self.library,
                                                                self.modules)
        return self.connections[module_name]

    def clock_partners(self, module_name):
        """One register that is no spare for each clock net of a module."""
        if module_name not in self.partners:
            connections = self.connect(module_name)
            partners = {}
            for instance in sorted(self.modules[module_name].instances, key=lambda each: each.name):
                if SPARE_FLOP.match(plain(instance.name)) or self.kind(instance.cell) != "register":
                    continue
                clock = connections.pin(instance, "CLK")
                if clock is not None:
                    partners.setdefault(connections.find(clock), instance.name)
            self.partners[module_name] = partners
        return self.partners[module_name]

    def kind(self, cell):
        if cell in self.modules:
            return "module"
        if cell not in self.library:
            raise NetlistError(f"no model for cell {cell}")
        if not cell.startswith("sg13g2_"):
            return "macro"
        ports = self.library[cell]
        if "GCLK" in ports:
            return "gate"
        if self.state.get(cell):
            return "register"
        return "logic"

    def registers(self, module_name):
        """Instances of state-holding cells, with their paths below the module."""
        found = []
        for instance in self.modules[module_name].instances:
            kind = self.kind(instance.cell)
            if kind == "module":
                found += [(f"{instance.name}/{path}", inner) for path, inner in self.registers(instance.cell)]
            elif kind == "register":
                found.append((instance.name, instance))
        return found


def read_state(paths):
    """The variables that hold each cell model's state."""
    state = {}
    for path in paths:
        text = netlist.strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            names = []
            for declaration in re.finditer(r"\breg\b\s*(\[[^\]]*\])?\s*([^;]*);", match.group(2)):
                names += [name.strip() for name in declaration.group(2).split(",") if name.strip()]
            state[match.group(1)] = names
    return state


# ===========================================================================
# Chains
# ===========================================================================

def trace(design, module_name, output_bit, cache):
    """Walk back from a scan output to its scan input.

    Returns the flops from scan input to output, each with the parity of the
    inverters between its state and the output, the parity of the whole
    chain and the input that it starts from."""
    key = (module_name, output_bit)
    if key in cache:
        return cache[key]

    connections = design.connect(module_name)
    flops   = []
    invert  = 0
    net     = output_bit
    visited = set()
    while True:
        root = connections.find(net)
        if root in visited:
            raise NetlistError(f"{module_name}: {output_bit} loops at {net}")
        visited.add(root)
        driver = connections.driver(net)
        where  = f"{module_name}: {output_bit} at {len(flops)} flops"
        if driver is None or driver == "many":
            raise NetlistError(f"{where}: net {net} has {'no' if driver is None else 'several'} drivers")
        source, pin = driver
        if source == "port":
            break
        if source == "const":
            raise NetlistError(f"{where}: chain cut, net {net} is tied to {pin}")

        ports = design.ports(source.cell)
        if source.cell in design.modules:
            inner, inner_invert, inner_input = trace(design, source.cell, pin, cache)
            flops = [(f"{source.name}/{flop}", after ^ invert) for flop, after in inner] + flops
            invert ^= inner_invert
            net = netlist.instance_bit(source, ports, inner_input)
        elif netlist.is_scan_flop(ports) and pin in ("Q", "Q_N"):
            after = invert ^ (pin == "Q_N")
            flops.insert(0, (source.name, after))
            invert = after
            net = connections.pin(source, "SCD")
        elif len(ports) == 2 and "A" in ports and pin == "X":
            net = connections.pin(source, "A")
        elif len(ports) == 2 and "A" in ports and pin == "Y":
            invert ^= 1
            net = connections.pin(source, "A")
        else:
            raise NetlistError(f"{where}: net {net} is driven by {source.cell} {source.name} pin {pin}, "
                               "which is not on a scan path")
        if net is None:
            raise NetlistError(f"{where}: chain cut at {source.name}")

    result = (flops, invert, pin)
    cache[key] = result
    return result


def find_instance(design, module_name, path):
    """The module and instance that a path below a module names."""
    head, _, rest = path.partition("/")
    instance = design.instance(module_name, head)
    if rest:
        return find_instance(design, instance.cell, rest)
    return module_name, instance


def spare_data(design, module_name, instance):
    """Tie value of a spare flop's D and a register that shares its clock net."""
    connections = design.connect(module_name)
    data = connections.pin(instance, "D")
    driver = connections.driver(data) if data else None
    if not isinstance(driver, tuple) or driver[0] in ("port", "const"):
        raise NetlistError(f"spare flop {instance.name}: D is not driven by a tie cell")
    tie = driver[0].cell
    if tie not in ("sg13g2_tielo", "sg13g2_tiehi"):
        raise NetlistError(f"spare flop {instance.name}: D is driven by {tie}, not by a tie cell")

    clock = connections.find(connections.pin(instance, "CLK"))
    partners = design.clock_partners(module_name)
    if clock not in partners:
        raise NetlistError(f"spare flop {instance.name}: no register shares its clock net {clock}")
    return int(tie == "sg13g2_tiehi"), partners[clock]


# ===========================================================================
# Unknown sources in the reference
# ===========================================================================

class Cones:
    """What each net of the reference can take an unknown from.

    Within a module a net gives the kinds of source that it reaches, and the
    module's inputs that it reaches, which the caller resolves through the
    instance's connections."""

    def __init__(self, design, outside):
        self.design  = design
        self.outside = outside
        self.memo    = {}

    def net(self, module_name, bit):
        if bit is None or bit.startswith("const:"):
            return 0, frozenset()
        connections = self.design.connect(module_name)
        key = (module_name, connections.find(bit))
        if key in self.memo:
            if self.memo[key] is None:
                raise NetlistError(f"{module_name}: combinational loop through {bit}")
            return self.memo[key]
        self.memo[key] = None

        driver = connections.driver(bit)
        if driver is None or driver == "many":
            result = (UNDRIVEN, frozenset())
        elif driver[0] == "port":
            result = (0, frozenset([driver[1]]))
        elif driver[0] == "const":
            result = (0, frozenset())
        else:
            instance, pin = driver
            kind = self.design.kind(instance.cell)
            if kind == "module":
                inner, reached = self.net(instance.cell, pin)
                result = self.through(module_name, instance, inner, reached)
            elif kind == "macro":
                result = (SRAM_OUTPUT, frozenset())
            elif kind == "register":
                result = (OUTSIDE if (module_name, instance.name) in self.outside else 0, frozenset())
            else:
                result = self.inputs(module_name, instance)
        self.memo[key] = result
        return result

    def through(self, module_name, instance, flags, reached):
        """Inputs of a submodule resolved in the module that holds it."""
        ports = self.design.ports(instance.cell)
        result = set()
        for port_bit in reached:
            outer = netlist.instance_bit(instance, ports, port_bit)
            more, outer_reached = self.net(module_name, outer)
            flags |= more
            result |= outer_reached
        return flags, frozenset(result)

    def inputs(self, module_name, instance):
        ports = self.design.ports(instance.cell)
        flags, reached = 0, set()
        for pin, bits in instance.pins.items():
            if ports[pin][0] == "output":
                continue
            for bit in bits:
                more, more_reached = self.net(module_name, bit)
                flags |= more
                reached |= more_reached
        return flags, frozenset(reached)

    def register(self, top, path):
        """Sources of everything that a register's next state reads."""
        module_name, instance = find_instance(self.design, top, path)
        flags, reached = self.inputs(module_name, instance)
        if "/" in path:
            holder = path.rsplit("/", 1)[0]
            holder_module, holder_instance = find_instance(self.design, top, holder)
            flags, reached = self.through(holder_module, holder_instance, flags, reached)
        return flags


# ===========================================================================
# Reference testbench include
# ===========================================================================

def sv_path(path):
    """Hierarchical reference to a register of the reference instance."""
    parts = []
    for part in path.split("/"):
        parts.append(part + " " if part.startswith("\\") else part)
    return "reference." + ".".join(parts)


def write_reference(path, registers, design, top):
    lines = [f"// Generated by tests/capture/capture_plan.py from the synthesized netlists",
             f"localparam int REGISTERS = {len(registers)};",
             "",
             "wire [REGISTERS-1:0] data_pin;",
             "wire [REGISTERS-1:0] clock_pin;",
             "wire [REGISTERS-1:0] state_pin;",
             "wire [REGISTERS-1:0] inverse_pin;",
             ""]
    deposits = []
    for index, register in enumerate(registers):
        module_name, instance = find_instance(design, top, register["name"])
        ports = design.ports(instance.cell)
        for pin in ("D", "CLK", "Q"):
            if pin not in ports:
                raise NetlistError(f"register {register['name']} ({instance.cell}) has no pin {pin}")
        state = design.state[instance.cell]
        reference = sv_path(register["name"])
        lines.append(f"assign data_pin[{index}] = {reference}.D;")
        lines.append(f"assign clock_pin[{index}] = {reference}.CLK;")
        lines.append(f"assign state_pin[{index}] = {reference}.Q;")
        if "Q_N" in ports:
            lines.append(f"assign inverse_pin[{index}] = ~{reference}.Q_N;")
        else:
            lines.append(f"assign inverse_pin[{index}] = {reference}.Q;")
        deposits += [f"  {reference}.{variable} = bits[{index}];" for variable in state]
    lines += ["", "task automatic deposit(input logic [REGISTERS-1:0] bits);"] + deposits + ["endtask", ""]
    with open(path, "w") as output:
        output.write("\n".join(lines))


# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser(description="Plan the capture patterns and their reference.")
    parser.add_argument("--stitch", action="append", required=True, help="netlists of the stitched checkpoints")
    parser.add_argument("--synth", action="append", required=True, help="synthesized netlists")
    parser.add_argument("--library", action="append", required=True)
    parser.add_argument("--top", default="blw_top")
    parser.add_argument("--patterns", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        plan = make_plan(arguments)
    except (NetlistError, OSError) as error:
        print(f"capture_plan: FAIL: {error}")
        return 1

    print(f"capture_plan: {plan['chain_count']} chains, {len(plan['registers'])} registers and "
          f"{sum(1 for chain in plan['chains'] for bit in chain['bits'] if bit['kind'] == 'spare')} "
          f"spare flops, {len(plan['outside'])} registers outside the chains, "
          f"{plan['patterns']} patterns of {plan['shift_cycles']} shift cycles")
    for register in plan["outside"]:
        print(f"capture_plan: outside the chains: {register['name']}")
    return 0


def make_plan(arguments):
    stitched = Design(arguments.stitch, arguments.library)
    synthesized = Design(arguments.synth, arguments.library)
    top = arguments.top
    for design, what in ((stitched, "stitched"), (synthesized, "synthesized")):
        if top not in design.modules:
            raise NetlistError(f"no module {top} in the {what} netlists")

    # Chain order from the stitched netlists
    top_ports = stitched.modules[top].ports
    count = len(netlist.pin_bits(top_ports, "scan_out"))
    cache = {}
    chains = []
    for index in range(count):
        flops, total, start = trace(stitched, top, f"scan_out[{index}]", cache)
        if start != f"scan_in[{index}]":
            raise NetlistError(f"scan_out[{index}] starts at {start}, not at scan_in[{index}]")
        chains.append((flops, total))

    # Registers of the reference, and those on no chain
    reference = {plain_path(path): path for path, _ in synthesized.registers(top)}
    on_chain = set()
    registers = []
    plan_chains = []
    for index, (flops, total) in enumerate(chains):
        bits = []
        for position, (path, after) in enumerate(flops):
            leaf = plain(path.rsplit("/", 1)[-1])
            bit = {"name": path, "after": after, "before": total ^ after}
            if SPARE_FLOP.match(leaf):
                module_name, instance = find_instance(stitched, top, path)
                tie, partner = spare_data(stitched, module_name, instance)
                holder = path.rsplit("/", 1)[0] + "/" if "/" in path else ""
                bit.update(kind="spare", tie=tie, partner=holder + partner)
            else:
                key = plain_path(path)
                if key not in reference:
                    raise NetlistError(f"chain {index}, bit {position}: {path} is no register of the "
                                       "synthesized netlists")
                if key in on_chain:
                    raise NetlistError(f"{path} lies on two chains")
                on_chain.add(key)
                bit.update(kind="register", register=len(registers))
                registers.append({"name": reference[key], "chain": index, "bit": position})
            bits.append(bit)
        plan_chains.append({"length": len(bits), "total": total, "bits": bits})

    register_index = {plain_path(register["name"]): number for number, register in enumerate(registers)}
    for chain in plan_chains:
        for bit in chain["bits"]:
            if bit["kind"] == "spare":
                key = plain_path(bit["partner"])
                if key not in register_index:
                    raise NetlistError(f"spare flop {bit['name']}: its clock partner {bit['partner']} "
                                       "is on no chain")
                bit["partner"] = register_index[key]

    outside_paths = sorted(path for key, path in reference.items() if key not in on_chain)
    outside = set()
    for path in outside_paths:
        module_name, instance = find_instance(synthesized, top, path)
        outside.add((module_name, instance.name))

    # Sources of unknowns for every register
    cones = Cones(synthesized, outside)
    sys.setrecursionlimit(20000)
    for register in registers:
        register["flags"] = cones.register(top, register["name"])
    outside_list = [{"name": path, "flags": cones.register(top, path)} for path in outside_paths]

    # Data inputs of the top, held at random values
    data_inputs = []
    for name, (direction, msb, lsb, is_bus) in synthesized.modules[top].ports.items():
        if direction == "input" and name not in CONTROL_PORTS:
            data_inputs.append((name, abs(msb - lsb) + 1))
    input_bits = sum(width for _, width in data_inputs)

    # Loads and inputs, one more load than patterns to unload the last
    generator = random.Random(arguments.seed)
    loads_count = arguments.patterns + 1
    shift_cycles = max(chain["length"] for chain in plan_chains)
    loads = [["".join(str(generator.getrandbits(1)) for _ in range(chain["length"])) for chain in plan_chains]
             for _ in range(loads_count)]
    inputs = ["".join(str(generator.getrandbits(1)) for _ in range(input_bits)) for _ in range(loads_count)]

    os.makedirs(arguments.out, exist_ok=True)

    # Scan input of each chain per shift cycle, chain 0 rightmost. The bit
    # shifted in at cycle k ends at position shift_cycles - 1 - k.
    with open(os.path.join(arguments.out, "stream.mem"), "w") as stream:
        for load in loads:
            for cycle in range(shift_cycles):
                position = shift_cycles - 1 - cycle
                bits = []
                for chain, values in zip(plan_chains, load):
                    if position < chain["length"]:
                        bits.append(str(int(values[position]) ^ chain["bits"][position]["before"]))
                    else:
                        bits.append("0")
                stream.write("".join(reversed(bits)) + "\n")

    with open(os.path.join(arguments.out, "inputs.mem"), "w") as output:
        output.write("\n".join(inputs) + "\n")

    # Loads of the registers of the reference, register 0 rightmost
    with open(os.path.join(arguments.out, "loads.mem"), "w") as output:
        for load in loads[:arguments.patterns]:
            bits = [load[register["chain"]][register["bit"]] for register in registers]
            output.write("".join(reversed(bits)) + "\n")

    with open(os.path.join(arguments.out, "capture.svh"), "w") as header:
        header.write("// Generated by tests/capture/capture_plan.py\n")
        header.write(f"localparam int CHAIN_COUNT  = {count};\n")
        header.write(f"localparam int SHIFT_CYCLES = {shift_cycles};\n")
        header.write(f"localparam int PATTERNS     = {arguments.patterns};\n")
        header.write(f"localparam int INPUT_BITS   = {input_bits};\n")
        header.write(f"`define CAPTURE_DATA_INPUTS {{{', '.join(name for name, _ in data_inputs)}}}\n")

    write_reference(os.path.join(arguments.out, "reference.svh"), registers, synthesized, top)

    plan = {"seed": arguments.seed, "patterns": arguments.patterns, "shift_cycles": shift_cycles,
            "chain_count": count, "chains": plan_chains, "registers": registers, "outside": outside_list,
            "loads": loads, "data_inputs": data_inputs}
    with open(os.path.join(arguments.out, "plan.json"), "w") as output:
        json.dump(plan, output)
    return plan


def plain_path(path):
    return "/".join(plain(part) for part in path.split("/"))


if __name__ == "__main__":
    sys.exit(main())
