#!/usr/bin/env python3
# ===========================================================================
# capture_judge.py : unloaded capture bits against the reference
# ===========================================================================

import argparse
import collections
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import capture_plan  # noqa: E402

NetlistError = capture_plan.NetlistError

MAX_REPORTS = 30
SAMPLES     = ("loaded", "inverse", "data", "clock_low", "clock_high", "captured")


class CheckError(Exception):
    pass


def read_reference(path, patterns, registers):
    """Samples of each pattern, register 0 first."""
    reference = [dict() for _ in range(patterns)]
    pattern = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 2:
            raise CheckError(f"{path}:{number}: unparsed line")
        if words[0] == "pattern":
            pattern = int(words[1])
            if not 0 <= pattern < patterns:
                raise CheckError(f"{path}:{number}: pattern {pattern} out of range")
            continue
        if pattern is None or words[0] not in SAMPLES:
            raise CheckError(f"{path}:{number}: unparsed line")
        if len(words[1]) != registers:
            raise CheckError(f"{path}:{number}: {len(words[1])} bits for {registers} registers")
        reference[pattern][words[0]] = words[1][::-1].lower()
    for pattern, samples in enumerate(reference):
        missing = [name for name in SAMPLES if name not in samples]
        if missing:
            raise CheckError(f"{path}: pattern {pattern} lacks {', '.join(missing)}")
    return reference


def read_unload(path, lines_expected, chains):
    lines = [line.strip().lower() for line in open(path)]
    if len(lines) != lines_expected:
        raise CheckError(f"{path}: {len(lines)} shift cycles recorded, {lines_expected} expected")
    for number, line in enumerate(lines, 1):
        if len(line) != chains or any(bit not in "01xz" for bit in line):
            raise CheckError(f"{path}:{number}: unparsed line")
    return [line[::-1] for line in lines]


def check_netlist(plan, paths, libraries, top):
    """Every register of the netlist under test must have its place on a chain."""
    design = capture_plan.Design(paths, libraries)
    if top not in design.modules:
        raise CheckError(f"no module {top} in {' '.join(paths)}")
    found = {capture_plan.plain_path(path) for path, _ in design.registers(top)}
    planned = {capture_plan.plain_path(bit["name"]) for chain in plan["chains"] for bit in chain["bits"]}
    problems = []
    for path in sorted(found - planned)[:MAX_REPORTS]:
        problems.append(f"register {path} of the netlist is on no chain of the stitch, so the "
                        "reference cannot map it")
    for path in sorted(planned - found)[:MAX_REPORTS]:
        problems.append(f"chain register {path} is missing from the netlist")
    return len(found), problems


def expected_bit(plan, reference, pattern, chain_index, position):
    """Expected state of one chain bit after the capture, and the sources
    of an unknown. Raises on a reference that contradicts itself."""
    chain = plan["chains"][chain_index]
    bit = chain["bits"][position]
    load = plan["loads"][pattern][chain_index][position]
    samples = reference[pattern]

    if bit["kind"] == "spare":
        register = plan["registers"][bit["partner"]]
        pulse = samples["clock_high"][bit["partner"]]
        if pulse == "1":
            return str(bit["tie"]), 0
        if pulse == "0":
            return load, 0
        return "x", register["flags"]

    index = bit["register"]
    register = plan["registers"][index]
    where = f"chain {chain_index}, bit {position} ({register['name']}), pattern {pattern}"
    if samples["loaded"][index] != load or samples["inverse"][index] != load:
        raise CheckError(f"{where}: the reference holds {samples['loaded'][index]} after the deposit of {load}")
    if samples["clock_low"][index] != "0":
        raise CheckError(f"{where}: the reference's clock pin is {samples['clock_low'][index]} before the edge")
    pulse = samples["clock_high"][index]
    captured = samples["captured"][index]
    if pulse == "1":
        return captured, register["flags"]
    if pulse == "0":
        if captured != load:
            raise CheckError(f"{where}: the reference changed with its clock held low")
        return load, 0

    # An unknown clock may or may not take D
    data = samples["data"][index]
    return (load, 0) if data == load else ("x", register["flags"])


def main():
    parser = argparse.ArgumentParser(description="Judge the unloaded capture bits.")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--unload", required=True)
    parser.add_argument("--log", required=True, help="log of the simulation of the netlist under test")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--library", action="append", required=True)
    parser.add_argument("--top", default="blw_top")
    parser.add_argument("--report", required=True)
    parser.add_argument("--expect", help="bits that a planted fault must fail, one a line")
    arguments = parser.parse_args()

    try:
        failed = judge(arguments)
    except (CheckError, NetlistError, OSError, ValueError, KeyError) as error:
        print(f"capture: FAIL: {error}")
        return 1
    return 1 if failed else 0


def judge(arguments):
    plan = json.load(open(arguments.plan))
    patterns = plan["patterns"]
    cycles = plan["shift_cycles"]
    count = plan["chain_count"]

    log = open(arguments.log).read()
    if f"capture: {patterns + 1} loads of {cycles} shift cycles unloaded" not in log:
        raise CheckError(f"the simulation of the netlist ended early, see {arguments.log}")
    if "rror" in log:
        raise CheckError(f"the simulation of the netlist reported errors, see {arguments.log}")

    netlist_registers, problems = check_netlist(plan, arguments.netlist, arguments.library, arguments.top)
    reference = read_reference(arguments.reference, patterns, len(plan["registers"]))
    unload = read_unload(arguments.unload, (patterns + 1) * cycles, count)

    # Each bit of each capture, shifted out during the next load
    compared = [0] * count
    changed = [0] * count
    masked = [collections.Counter() for _ in range(count)]
    wrong = [0] * count
    unknown = [0] * count
    masked_registers = collections.defaultdict(int)
    failures = []
    for pattern in range(patterns):
        for chain_index, chain in enumerate(plan["chains"]):
            length = chain["length"]
            for cycle in range(length):
                position = length - 1 - cycle
                bit = chain["bits"][position]
                value, flags = expected_bit(plan, reference, pattern, chain_index, position)
                if value not in "01":
                    reason = capture_plan.reason_text(flags & (capture_plan.SRAM_OUTPUT | capture_plan.OUTSIDE))
                    if not reason or flags & capture_plan.UNDRIVEN:
                        failures.append(f"chain {chain_index}, bit {position} ({bit['name']}), pattern "
                                        f"{pattern}: unknown in the reference with no unknown source")
                        unknown[chain_index] += 1
                        continue
                    masked[chain_index][reason] += 1
                    masked_registers[(bit["name"], reason)] += 1
                    continue
                expected = str(int(value) ^ bit["after"])
                seen = unload[(pattern + 1) * cycles + cycle][chain_index]
                compared[chain_index] += 1
                if value != plan["loads"][pattern][chain_index][position]:
                    changed[chain_index] += 1
                if seen in "xz":
                    unknown[chain_index] += 1
                    failures.append(f"chain {chain_index}, bit {position} ({bit['name']}), pattern {pattern}: "
                                    f"unloaded {seen}, expected {expected}")
                elif seen != expected:
                    wrong[chain_index] += 1
                    failures.append(f"chain {chain_index}, bit {position} ({bit['name']}), pattern {pattern}: "
                                    f"unloaded {seen}, expected {expected}")

    # Partitions clocked in each pattern, from the register that shares
    # their spare flops' clock net
    pulsed = {}
    for chain in plan["chains"]:
        for bit in chain["bits"]:
            if bit["kind"] == "spare" and "/" in bit["name"]:
                holder = bit["name"].split("/")[0]
                pulsed[holder] = sum(reference[pattern]["clock_high"][bit["partner"]] == "1"
                                     for pattern in range(patterns))

    reasons = sorted({reason for counter in masked for reason in counter})
    total_masked = sum(sum(counter.values()) for counter in masked)
    flops = sum(chain["length"] for chain in plan["chains"])
    lines = [f"capture: {patterns} patterns of seed {plan['seed']} on {count} chains of {flops} flops, "
             f"{netlist_registers} registers in the netlist"]
    columns = ["compared", "changed"] + reasons + ["wrong", "unknown"]
    widths = [max(9, len(column)) for column in columns]
    lines.append(f"{'chain':>5} {'flops':>6} " + " ".join(f"{column:>{width}}" for column, width in zip(columns, widths)))

    def row(label, length, values):
        return f"{label:>5} {length:>6} " + " ".join(f"{value:>{width}}" for value, width in zip(values, widths))

    for chain_index, chain in enumerate(plan["chains"]):
        values = [compared[chain_index], changed[chain_index]] + [masked[chain_index][reason] for reason in reasons] \
            + [wrong[chain_index], unknown[chain_index]]
        lines.append(row(chain_index, chain["length"], values))
    values = [sum(compared), sum(changed)] + [sum(counter[reason] for counter in masked) for reason in reasons] \
        + [sum(wrong), sum(unknown)]
    lines.append(row("all", flops, values))
    for reason in reasons:
        names = {name for name, why in masked_registers if why == reason}
        bits = sum(times for (name, why), times in masked_registers.items() if why == reason)
        lines.append(f"capture: masked for {reason}: {len(names)} registers, {bits} bits")
    for holder, times in sorted(pulsed.items()):
        lines.append(f"capture: {holder} clocked in {times} of {patterns} captures")

    # Failures that a planted fault must cause
    if arguments.expect:
        wanted = [line.strip() for line in open(arguments.expect) if line.strip()]
        seen = sum(1 for line in wanted if any(failure.startswith(line) for failure in failures))
        lines.append(f"capture: {seen} of the {len(wanted)} failures expected of the fault seen")

    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n\n")
        report.write("Masked registers (register, reason, patterns masked)\n")
        for (name, reason), times in sorted(masked_registers.items()):
            report.write(f"  {name}  {reason}  {times}\n")
        report.write("\nFailures\n")
        for line in problems + failures:
            report.write(f"  {line}\n")

    for line in lines:
        print(line)
    for line in (problems + failures)[:MAX_REPORTS]:
        print(f"capture: FAIL {line}")
    if problems or failures:
        print(f"capture: FAIL, {len(problems)} mapping problems, {sum(wrong)} wrong and {sum(unknown)} unknown "
              f"bits, see {arguments.report}")
        return True
    print(f"capture: PASS, {patterns} patterns, {sum(compared)} bits compared and {total_masked} masked "
          f"on {count} chains")
    return False


if __name__ == "__main__":
    sys.exit(main())
