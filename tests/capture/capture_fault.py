#!/usr/bin/env python3
# ===========================================================================
# capture_fault.py : deliberate test bugs in a copy of a hand-off netlist
# ===========================================================================
# Deliberate test bug, for the capture check only. The victims are chosen
# from the plan and the reference, so that the bits named in the list must
# fail whatever else the fault changes.

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import capture_plan  # noqa: E402
import capture_judge  # noqa: E402

NetlistError = capture_plan.NetlistError
plain = capture_plan.plain


# ===========================================================================
# Netlist text
# ===========================================================================

def statement(text, name):
    """Start and end of one instance statement, found by its name."""
    matches = list(re.finditer(r"(?m)^\s*\S+\s+" + re.escape(name) + r"\s*\(", text))
    if len(matches) != 1:
        raise NetlistError(f"{len(matches)} instances named {name}")
    return matches[0].start(), text.index(");", matches[0].end()) + 2


def pin_net(text, name, pin):
    start, end = statement(text, name)
    found = re.findall(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if len(found) != 1:
        raise NetlistError(f"{name} has {len(found)} pins {pin}")
    return found[0]


def connect(text, name, pin, net):
    start, end = statement(text, name)
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda match: f".{pin}({net})", text[start:end])
    if count != 1:
        raise NetlistError(f"{name} has {count} pins {pin}")
    return text[:start] + body + text[end:]


# ===========================================================================
# Reference facts
# ===========================================================================

def fanin_registers(design, top, path):
    """Registers that a register's next state reads, through logic and
    across module boundaries."""
    module_name, instance = capture_plan.find_instance(design, top, path)
    prefix = path.rsplit("/", 1)[0] + "/" if "/" in path else ""
    found = set()
    seen = set()
    stack = [(module_name, prefix, bit) for pin, bits in instance.pins.items()
             if design.ports(instance.cell)[pin][0] != "output" for bit in bits]
    while stack:
        module_name, prefix, bit = stack.pop()
        if bit is None or bit.startswith("const:"):
            continue
        connections = design.connect(module_name)
        key = (prefix, connections.find(bit))
        if key in seen:
            continue
        seen.add(key)
        driver = connections.driver(bit)
        if not isinstance(driver, tuple) or driver[0] == "const":
            continue
        if driver[0] == "port":
            if prefix:
                holder_path = prefix[:-1]
                holder_module, holder = capture_plan.find_instance(design, top, holder_path)
                outer_prefix = holder_path.rsplit("/", 1)[0] + "/" if "/" in holder_path else ""
                outer = capture_plan.netlist.instance_bit(holder, design.ports(holder.cell), driver[1])
                stack.append((holder_module, outer_prefix, outer))
            continue
        source, pin = driver
        kind = design.kind(source.cell)
        if kind == "module":
            stack.append((source.cell, f"{prefix}{source.name}/", pin))
        elif kind == "register":
            found.add(capture_plan.plain_path(prefix + source.name))
        elif kind != "macro":
            ports = design.ports(source.cell)
            stack += [(module_name, prefix, each) for name, bits in source.pins.items()
                      if ports[name][0] != "output" for each in bits]
    return found


def clock_gate(design, module_name, instance):
    """The gate cell that drives a register's clock through buffers, if any."""
    connections = design.connect(module_name)
    net = connections.pin(instance, "CLK")
    while net is not None:
        driver = connections.driver(net)
        if not isinstance(driver, tuple) or driver[0] in ("port", "const"):
            return None
        source, pin = driver
        kind = design.kind(source.cell)
        ports = design.ports(source.cell)
        if kind == "gate":
            return source.name
        if kind == "logic" and len(ports) == 2 and "A" in ports and pin == "X":
            net = connections.pin(source, "A")
        else:
            return None
    return None


def expectations(plan, reference):
    """Expected value of every chain bit of every pattern, None if masked."""
    result = []
    for pattern in range(plan["patterns"]):
        chains = []
        for chain_index, chain in enumerate(plan["chains"]):
            values = []
            for position in range(chain["length"]):
                value, _ = capture_judge.expected_bit(plan, reference, pattern, chain_index, position)
                values.append(value if value in "01" else None)
            chains.append(values)
        result.append(chains)
    return result


# ===========================================================================
# Faults
# ===========================================================================

def swap(plan, reference, design, top, text):
    """Two neighbours of a chain of the top change places. Both are clocked
    in every pattern and read neither's state, so each unloads the other's
    capture where the two differ."""
    expected = expectations(plan, reference)
    for chain_index, chain in enumerate(plan["chains"]):
        bits = chain["bits"]
        if any("/" in bit["name"] for bit in bits):
            continue
        for position in range(1, chain["length"] - 2):
            first, second = bits[position], bits[position + 1]
            if first["kind"] != "register" or second["kind"] != "register":
                continue
            if first["after"] != second["after"]:
                continue
            pulses = [reference[pattern]["clock_high"][bit["register"]]
                      for pattern in range(plan["patterns"]) for bit in (first, second)]
            if set(pulses) != {"1"}:
                continue
            names = {capture_plan.plain_path(first["name"]), capture_plan.plain_path(second["name"])}
            if names & (fanin_registers(design, top, first["name"]) | fanin_registers(design, top, second["name"])):
                continue
            failing = []
            for pattern in range(plan["patterns"]):
                one, other = expected[pattern][chain_index][position], expected[pattern][chain_index][position + 1]
                if one is not None and other is not None and one != other:
                    failing += [(chain_index, position, first["name"], pattern),
                                (chain_index, position + 1, second["name"], pattern)]
            if not failing:
                continue

            # prev -> first -> second -> next becomes prev -> second -> first -> next
            after = bits[position + 2]["name"]
            into_first = pin_net(text, first["name"], "SCD")
            into_second = pin_net(text, second["name"], "SCD")
            into_after = pin_net(text, after, "SCD")
            text = connect(text, second["name"], "SCD", into_first)
            text = connect(text, first["name"], "SCD", into_after)
            text = connect(text, after, "SCD", into_second)
            note = (f"chain {chain_index}, bits {position} and {position + 1} ({first['name']} and "
                    f"{second['name']}) swapped")
            return text, note, failing
    raise NetlistError("no neighbours of a top chain suit the swap")


def clock(plan, reference, design, top, text):
    """One register of the partition takes its clock from the subtree of
    another gate. Where the two gates' loaded enables differ, it captures
    where it should hold or holds where it should capture."""
    expected = expectations(plan, reference)
    register_index = {register["name"]: number for number, register in enumerate(plan["registers"])}
    module_name = None
    behind = {}
    for register in plan["registers"]:
        if "/" not in register["name"]:
            continue
        holder, leaf = register["name"].split("/", 1)
        holder_module, instance = capture_plan.find_instance(design, top, register["name"])
        module_name = holder_module
        gate = clock_gate(design, holder_module, instance)
        if gate is not None:
            behind.setdefault(gate, {}).setdefault(leaf, {})[holder] = register
    if not behind:
        raise NetlistError("no register of the partition lies behind a gate")

    # Each candidate register against every other gate of its module
    best = None
    patterns = range(plan["patterns"])
    for gate, registers in sorted(behind.items()):
        for leaf, holders in sorted(registers.items()):
            for target, target_registers in sorted(behind.items()):
                if target == gate:
                    continue
                target_leaf = sorted(target_registers)[0]
                failing = []
                for holder, register in sorted(holders.items()):
                    target_register = target_registers[target_leaf].get(holder)
                    if target_register is None:
                        continue
                    index = register_index[register["name"]]
                    target_index = register_index[target_register["name"]]
                    for pattern in patterns:
                        samples = reference[pattern]
                        pulse, target_pulse = samples["clock_high"][index], samples["clock_high"][target_index]
                        load = plan["loads"][pattern][register["chain"]][register["bit"]]
                        data = samples["data"][index]
                        value = expected[pattern][register["chain"]][register["bit"]]
                        if value is None or {pulse, target_pulse} != {"0", "1"}:
                            continue
                        moved = data if target_pulse == "1" else load
                        if moved in "01" and moved != value:
                            failing.append((register["chain"], register["bit"], register["name"], pattern))
                score = ("u_aligner" in gate and "u_aligner" in target, len(failing))
                if failing and (best is None or score > best[0]):
                    best = (score, gate, leaf, target, target_leaf, failing)
    if best is None:
        raise NetlistError("no register and gate suit the clock fault")

    _, gate, leaf, target, target_leaf, failing = best
    net = pin_net(text, target_leaf, "CLK")
    text = connect(text, leaf, "CLK", net)
    note = f"{leaf} of {module_name} moved from gate {gate} to {net}, a clock of gate {target}"
    return text, note, failing


# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser(description="Spoil a copy of a hand-off netlist for the capture check.")
    parser.add_argument("fault", choices=("swap", "clock"))
    parser.add_argument("--plan", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--synth", action="append", required=True)
    parser.add_argument("--library", action="append", required=True)
    parser.add_argument("--netlist", required=True, help="the good netlist of the level spoiled")
    parser.add_argument("--top", default="blw_top")
    parser.add_argument("--output", required=True)
    parser.add_argument("--expected", required=True, help="list of the bits that must fail")
    arguments = parser.parse_args()

    try:
        plan = json.load(open(arguments.plan))
        reference = capture_judge.read_reference(arguments.reference, plan["patterns"], len(plan["registers"]))
        design = capture_plan.Design(arguments.synth, arguments.library)
        text = open(arguments.netlist).read()
        spoil = swap if arguments.fault == "swap" else clock
        text, note, failing = spoil(plan, reference, design, arguments.top, text)
    except (NetlistError, capture_judge.CheckError, OSError, ValueError) as error:
        print(f"capture_fault: FAIL: {error}")
        return 1

    with open(arguments.output, "w") as output:
        output.write(text)
    with open(arguments.expected, "w") as output:
        for chain, bit, name, pattern in failing:
            output.write(f"chain {chain}, bit {bit} ({name}), pattern {pattern}:\n")
    print(f"capture_fault: {note}, {len(failing)} bits must fail")
    return 0


if __name__ == "__main__":
    sys.exit(main())
