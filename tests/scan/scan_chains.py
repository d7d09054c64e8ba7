#!/usr/bin/env python3
# ===========================================================================
# scan_chains.py : trace every scan chain of a netlist
# ===========================================================================

import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.=:\#])
""", re.VERBOSE)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name      = name
        self.ports     = {}
        self.vectors   = {}
        self.instances = []
        self.assigns   = []


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


# ===========================================================================
# Reading
# ===========================================================================

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise NetlistError(f"unparsed text '{gap.strip()[:40]}'")
        tokens.append(match.group(0))
        position = match.end()
    if text[position:].strip():
        raise NetlistError(f"unparsed text '{text[position:].strip()[:40]}'")
    return tokens


def read_library(paths):
    """Port directions and widths of each cell, from its model."""
    cells = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            ports = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:wire|reg)?\s*(\[\s*\d+\s*:\s*\d+\s*\])?([^;]*);",
                                           match.group(2)):
                direction, bus, names = declaration.groups()
                if "(" in names:
                    continue
                msb, lsb = (0, 0) if bus is None else map(int, re.findall(r"\d+", bus))
                for name in re.split(r"\s*,\s*", names.strip()):
                    if name:
                        ports[name] = (direction, msb, lsb, bus is not None)
            cells[match.group(1)] = ports
    return cells


class Parser:
    def __init__(self, tokens):
        self.tokens   = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def integer(self):
        token = self.take()
        if not token.isdigit():
            raise NetlistError(f"expected a number, found '{token}'")
        return int(token)

    def range(self):
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return msb, lsb

    def expression(self):
        """The bits of an expression, most significant first."""
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        if token[0].isdigit() or token[0] == "'":
            self.take()
            size = token.partition("'")[0] if "'" in token else ""
            return [f"const:{token}"] * (int(size) if size else 1)
        name = self.take()
        if self.peek() == "[":
            self.take()
            high = self.integer()
            if self.peek() == ":":
                self.take()
                low = self.integer()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return [name]


def expand(module, bits):
    """Whole vectors named without a select become their bits."""
    result = []
    for bit in bits:
        if bit in module.vectors:
            msb, lsb = module.vectors[bit]
            step = -1 if msb >= lsb else 1
            result += [f"{bit}[{index}]" for index in range(msb, lsb + step, step)]
        else:
            result.append(bit)
    return result


def pin_bits(ports, pin):
    direction, msb, lsb, is_bus = ports[pin]
    if not is_bus:
        return [pin]
    step = -1 if msb >= lsb else 1
    return [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlist(paths):
    modules = {}
    for path in paths:
        try:
            parser = Parser(tokenize(strip_comments(open(path).read())))
            while parser.peek() is not None:
                parser.take("module")
                module = Module(parser.take())
                parser.skip_to(";")
                read_module(parser, module)
                modules[module.name] = module
        except NetlistError as error:
            raise NetlistError(f"{path}: {error}")
    return modules


def read_module(parser, module):
    while True:
        keyword = parser.take()
        if keyword == "endmodule":
            return
        if keyword in ("input", "output", "inout", "wire"):
            bus = parser.range() if parser.peek() == "[" else None
            while True:
                name = parser.take()
                if bus:
                    module.vectors[name] = bus
                if keyword != "wire":
                    msb, lsb = bus if bus else (0, 0)
                    module.ports[name] = (keyword, msb, lsb, bus is not None)
                if parser.take() == ";":
                    break
        elif keyword == "assign":
            left = expand(module, parser.expression())
            parser.take("=")
            right = expand(module, parser.expression())
            parser.take(";")
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
            module.assigns += list(zip(left, right))
        else:
            instance = Instance(keyword, parser.take())
            parser.take("(")
            while parser.peek() != ")":
                parser.take(".")
                pin = parser.take()
                parser.take("(")
                bits = expand(module, parser.expression()) if parser.peek() != ")" else []
                parser.take(")")
                instance.pins[pin] = bits
                if parser.peek() == ",":
                    parser.take()
            parser.take(")")
            parser.take(";")
            module.instances.append(instance)


# ===========================================================================
# Connectivity
# ===========================================================================

class Connections:
    def __init__(self, module, library, modules):
        self.module  = module
        self.parent  = {}
        self.drivers = {}

        # Nets joined by assignments first, then their drivers
        for left, right in module.assigns:
            if not right.startswith("const:"):
                self.join(left, right)
        for left, right in module.assigns:
            if right.startswith("const:"):
                self.drivers.setdefault(self.find(left), []).append(("const", right))

        for name, (direction, *_ ) in module.ports.items():
            if direction == "input":
                for bit in pin_bits(module.ports, name):
                    self.drivers.setdefault(self.find(bit), []).append(("port", bit))

        for instance in module.instances:
            ports = cell_ports(instance.cell, library, modules)
            for pin, bits in instance.pins.items():
                if pin not in ports:
                    raise NetlistError(f"{instance.cell} has no pin {pin} ({instance.name})")
                names = pin_bits(ports, pin)
                if len(names) != len(bits):
                    raise NetlistError(f"{instance.name}.{pin}: {len(bits)} bits for {len(names)}")
                if ports[pin][0] != "output":
                    continue
                for name, bit in zip(names, bits):
                    if not bit.startswith("const:"):
                        self.drivers.setdefault(self.find(bit), []).append((instance, name))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, left, right):
        first, second = self.find(left), self.find(right)
        if first != second:
            self.parent[first] = second

    def driver(self, bit):
        found = self.drivers.get(self.find(bit), [])
        if len(found) != 1:
            return None if not found else "many"
        return found[0]

    def pin(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits or bits[0].startswith("const:"):
            return None
        return bits[0]


def cell_ports(cell, library, modules):
    if cell in modules:
        return modules[cell].ports
    if cell in library:
        return library[cell]
    raise NetlistError(f"no model for cell {cell}")


def instance_bit(instance, ports, pin_bit):
    """The net on one bit of an instance's pin."""
    pin = pin_bit.split("[")[0]
    bits = instance.pins.get(pin)
    if not bits:
        return None
    bit = bits[pin_bits(ports, pin).index(pin_bit)]
    return None if bit.startswith("const:") else bit


def is_scan_flop(ports):
    return "SCD" in ports and "Q" in ports


def is_plain_flop(ports):
    return "CLK" in ports and "Q" in ports and "SCD" not in ports


# ===========================================================================
# Tracing
# ===========================================================================

def trace(modules, library, module_name, output_bit, cache):
    """Walk back from a scan output to its scan input.

    Returns the flops of the chain from scan input to output, whether the
    chain inverts, and the input bit that it starts from."""
    key = (module_name, output_bit)
    if key in cache:
        return cache[key]

    module = modules[module_name]
    if ("connections", module_name) not in cache:
        cache[("connections", module_name)] = Connections(module, library, modules)
    connections = cache[("connections", module_name)]
    flops    = []
    invert   = False
    net      = output_bit
    visited  = set()
    while True:
        root = connections.find(net)
        if root in visited:
            raise NetlistError(f"{module_name}: {output_bit} loops at {net}")
        visited.add(root)
        driver = connections.driver(net)
        where  = f"{module_name}: {output_bit} at {len(flops)} flops"
        if driver is None:
            raise NetlistError(f"{where}: net {net} has no driver")
        if driver == "many":
            raise NetlistError(f"{where}: net {net} has several drivers")
        source, pin = driver
        if source == "port":
            break
        if source == "const":
            raise NetlistError(f"{where}: chain cut, net {net} is tied to {pin}")

        ports = cell_ports(source.cell, library, modules)
        if source.cell in modules:
            inner_flops, inner_invert, inner_input = trace(modules, library, source.cell, pin, cache)
            flops  = [f"{source.name}/{flop}" for flop in inner_flops] + flops
            invert ^= inner_invert
            net = instance_bit(source, ports, inner_input)
        elif is_scan_flop(ports) and pin in ("Q", "Q_N"):
            flops.insert(0, source.name)
            invert ^= pin == "Q_N"
            net = connections.pin(source, "SCD")
        elif len(ports) == 2 and "A" in ports and pin == "X":
            net = connections.pin(source, "A")
        elif len(ports) == 2 and "A" in ports and pin == "Y":
            invert = not invert
            net = connections.pin(source, "A")
        else:
            raise NetlistError(f"{where}: net {net} is driven by {source.cell} {source.name} pin {pin}, "
                               f"which is not on a scan path")
        if net is None:
            raise NetlistError(f"{where}: chain cut at {source.name}, its input is unconnected or tied")

    result = (flops, invert, pin)
    cache[key] = result
    return result


def count_flops(modules, library, module_name):
    """Scan and plain flops of a module, with those of its submodules."""
    scan, plain = [], []
    for instance in modules[module_name].instances:
        if instance.cell in modules:
            inner_scan, inner_plain = count_flops(modules, library, instance.cell)
            scan  += [f"{instance.name}/{flop}" for flop in inner_scan]
            plain += [f"{instance.name}/{flop}" for flop in inner_plain]
            continue
        ports = cell_ports(instance.cell, library, modules)
        if is_scan_flop(ports):
            scan.append(instance.name)
        elif is_plain_flop(ports):
            plain.append(instance.name)
    return scan, plain


# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--library", action="append", required=True)
    parser.add_argument("--header", required=True, help="SystemVerilog include with the chain figures")
    parser.add_argument("--report", required=True, help="flops of each chain, in shift order")
    arguments = parser.parse_args()

    try:
        library = read_library(arguments.library)
        modules = read_netlist(arguments.netlist)
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top} in the netlist")
        top = modules[arguments.top]
        for port in ("scan_in", "scan_out"):
            if port not in top.ports:
                raise NetlistError(f"{arguments.top} has no port {port}")
        count = len(pin_bits(top.ports, "scan_out"))
        if len(pin_bits(top.ports, "scan_in")) != count:
            raise NetlistError("scan_in and scan_out differ in width")

        cache  = {}
        chains = []
        for index in range(count):
            flops, invert, start = trace(modules, library, arguments.top, f"scan_out[{index}]", cache)
            if start != f"scan_in[{index}]":
                raise NetlistError(f"scan_out[{index}] starts at {start}, not at scan_in[{index}]")
            if not flops:
                raise NetlistError(f"scan_out[{index}] holds no flop")
            chains.append((flops, invert))

        # Every scan flop on exactly one chain, and no plain flop
        scan, plain = count_flops(modules, library, arguments.top)
        stitched = [flop for flops, _ in chains for flop in flops]
        if len(stitched) != len(set(stitched)):
            raise NetlistError("a flop lies on more than one chain")
        missing = sorted(set(scan) - set(stitched))
        if missing:
            raise NetlistError(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
        if plain:
            raise NetlistError(f"{len(plain)} flops without scan, such as {plain[0]}")
    except (NetlistError, OSError) as error:
        print(f"scan_chains: FAIL: {error}")
        return 1

    with open(arguments.header, "w") as header:
        header.write(f"// Generated by tests/scan/scan_chains.py from {' '.join(arguments.netlist)}\n")
        header.write(f"localparam int CHAIN_COUNT = {count};\n")
        header.write("localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{"
                     + ", ".join(str(len(flops)) for flops, _ in chains) + "};\n")
        header.write("localparam bit CHAIN_INVERT [CHAIN_COUNT] = '{"
                     + ", ".join(str(int(invert)) for _, invert in chains) + "};\n")

    with open(arguments.report, "w") as report:
        for index, (flops, invert) in enumerate(chains):
            report.write(f"chain {index} {len(flops)} {int(invert)}\n")
            for flop in flops:
                report.write(f"  {flop}\n")

    for index, (flops, invert) in enumerate(chains):
        print(f"scan_chains: chain {index:2d}: {len(flops):5d} flops{', inverting' if invert else ''}, "
              f"{flops[0]} to {flops[-1]}")
    print(f"scan_chains: {len(stitched)} scan flops on {count} chains, none left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
