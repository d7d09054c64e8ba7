#!/usr/bin/env python3
# ===========================================================================
# scan_spoil.py : deliberate test bugs in a copy of a scan netlist
# ===========================================================================
# Deliberate test bug, for the scan shift check only. Each fault must make
# that check fail:
#   cut    the middle flop of chain 1 takes its scan input from a tie-low
#   hold   the middle flop of chain 2 has its scan enable tied low, so it
#          captures its functional input while the chain shifts
#   reset  the pair reset muxes select the reset registers in scan mode,
#          which brings back finding R4 of the Listowel-BLW design review

import argparse
import re
import sys


def chain_flops(report, chain):
    flops = []
    current = None
    for line in open(report):
        if line.startswith("chain "):
            current = int(line.split()[1])
        elif current == chain:
            flops.append(line.strip())
    if not flops:
        sys.exit(f"scan_spoil: chain {chain} not in {report}")
    return flops


def tie_pin(text, instance, pin):
    """Ties one pin of one instance to 0."""
    start = re.search(re.escape(instance) + r"\s+\(", text)
    if start is None:
        sys.exit(f"scan_spoil: no instance {instance}")
    end = text.index(");", start.end())
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}(1'b0)", text[start.end():end])
    if count != 1:
        sys.exit(f"scan_spoil: {instance} has {count} pins {pin}")
    return text[:start.end()] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Spoil a copy of a scan netlist.")
    parser.add_argument("fault", choices=("cut", "hold", "reset"))
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain report of the good netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    if arguments.fault == "reset":
        for pair in "abcd":
            text = tie_pin(text, f"\\u_pair_reset.u_pair_reset_mux_{pair}.u_cell", "S")
        print("scan_spoil: pair reset muxes select the reset registers")
    else:
        chain = 1 if arguments.fault == "cut" else 2
        flops = chain_flops(arguments.chains, chain)
        flop = flops[len(flops) // 2]
        if "/" in flop:
            sys.exit(f"scan_spoil: {flop} lies in a submodule, spoil that netlist")
        pin = "SCD" if arguments.fault == "cut" else "SCE"
        text = tie_pin(text, flop, pin)
        print(f"scan_spoil: {pin} of {flop}, flop {len(flops) // 2} of chain {chain}, tied low")

    with open(arguments.output, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
