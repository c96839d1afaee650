#!/usr/bin/env python3
"""Scan chains of a netlist."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def statements(tokens):
    """Split tokens at semicolons, with endmodule a statement of its own."""
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            yield statement
            yield [token]
            statement = []
        else:
            statement.append(token)


def constant_bits(token):
    width, value = token.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise NetlistError(f"unknown constant {token}")
    number = int(digits, base)
    return [("const", (number >> bit) & 1) for bit in reversed(range(int(width)))]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bits of a declared net or port, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        return [(name, None)]


class Cell:
    """A leaf cell: the direction of each pin."""

    def __init__(self, directions, ranges):
        self.directions = directions
        self.ranges = ranges

    def bits(self, pin):
        if pin in self.ranges:
            msb, lsb = self.ranges[pin]
            step = -1 if msb >= lsb else 1
            return [(pin, index) for index in range(msb, lsb + step, step)]
        return [(pin, None)]


def parse_range(tokens, position):
    """Parse [msb:lsb] at position; return the range and the next position."""
    if position < len(tokens) and tokens[position] == "[":
        msb = int(tokens[position + 1])
        lsb = int(tokens[position + 3])
        return (msb, lsb), position + 5
    return None, position


def parse_expression(module, tokens):
    """Expand a connection or assignment expression to bits, most significant first."""
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("{", "}", ","):
            position += 1
        elif "'" in token:
            bits.extend(constant_bits(token))
            position += 1
        elif position + 1 < len(tokens) and tokens[position + 1] == "[":
            if tokens[position + 3] == ":":
                msb, lsb = int(tokens[position + 2]), int(tokens[position + 4])
                step = -1 if msb >= lsb else 1
                bits.extend((token, index) for index in range(msb, lsb + step, step))
                position += 6
            else:
                bits.append((token, int(tokens[position + 2])))
                position += 4
        else:
            bits.extend(module.bits(token))
            position += 1
    return bits


def parse_netlist(text, modules):
    module = None
    for statement in statements(tokens_of(text)):
        if not statement:
            continue
        keyword = statement[0]
        if keyword == "module":
            module = Module(statement[1])
            module.ports = [token for token in statement[2:] if token not in ("(", ")", ",")]
            modules[module.name] = module
        elif keyword == "endmodule":
            module = None
        elif module is None:
            continue
        elif keyword in DIRECTIONS + ("wire",):
            declared, position = parse_range(statement, 1)
            for name in statement[position:]:
                if name == ",":
                    continue
                if declared:
                    module.ranges[name] = declared
                if keyword != "wire":
                    module.directions[name] = keyword
        elif keyword == "assign":
            equals = statement.index("=")
            left = parse_expression(module, statement[1:equals])
            right = parse_expression(module, statement[equals + 1:])
            if len(left) != len(right):
                raise NetlistError(f"{module.name}: assignment of {len(right)} bits to {len(left)}")
            module.assigns.extend(zip(left, right))
        else:
            master, name = keyword, statement[1]
            if statement[2] != "(":
                raise NetlistError(f"{module.name}: cannot read the statement at {master} {name}")
            pins = {}
            position = 3
            while position < len(statement) - 1:
                if statement[position] == ".":
                    pin = statement[position + 1]
                    depth, end = 0, position + 2
                    while True:
                        if statement[end] == "(":
                            depth += 1
                        elif statement[end] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        end += 1
                    pins[pin] = statement[position + 3:end]
                    position = end + 1
                else:
                    position += 1
            module.instances.append((master, name, pins))
    return modules


def parse_cells(text, cells):
    """Pin directions of the cell models, non-ANSI or ANSI headers alike."""
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
        name, body = match.group(1), re.sub(r"//[^\n]*", " ", match.group(2))
        directions, ranges = {}, {}
        for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?((?:(?!\b(?:input|output|inout)\b)[^;])*)",
                                       body):
            for word in re.split(r"[,\s)]+", declaration.group(5)):
                if word in DIRECTIONS:
                    break
                if re.fullmatch(r"[A-Za-z_]\w*", word):
                    directions[word] = declaration.group(1)
                    if declaration.group(2):
                        ranges[word] = (int(declaration.group(3)), int(declaration.group(4)))
        cells[name] = Cell(directions, ranges)


class Design:
    """Drivers and chain walks of one module, with the modules below it."""

    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.views = {}

    def view(self, name):
        if name not in self.views:
            self.views[name] = ModuleView(self, self.modules[name])
        return self.views[name]


class ModuleView:
    def __init__(self, design, module):
        self.design = design
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            self.union(left, right)
        self.drivers = {}
        self.instances = {}
        for port in module.ports:
            if module.directions.get(port) == "input":
                for bit in module.bits(port):
                    self.drive(bit, ("port", bit))
        for left, right in module.assigns:
            if right[0] == "const":
                self.drive(left, ("const", right[1]))
        for master, name, pins in module.instances:
            self.instances[name] = (master, pins)
            for pin, expression in pins.items():
                for pin_bit, bit in self.pin_bits(master, pin, expression):
                    if self.direction(master, pin) == "output" and bit[0] != "const":
                        self.drive(bit, ("pin", name, pin_bit))
        self.chains = {}

    def find(self, bit):
        while self.alias.get(bit, bit) != bit:
            bit = self.alias[bit]
        return bit

    def union(self, left, right):
        if left[0] == "const" or right[0] == "const":
            return
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right

    def drive(self, bit, driver):
        bit = self.find(bit)
        if bit in self.drivers and self.drivers[bit] != driver:
            raise NetlistError(f"{self.module.name}: {bit_name(bit)} has two drivers")
        self.drivers[bit] = driver

    def direction(self, master, pin):
        if master in self.design.cells:
            direction = self.design.cells[master].directions.get(pin)
        elif master in self.design.modules:
            direction = self.design.modules[master].directions.get(pin)
        else:
            raise NetlistError(f"{self.module.name}: no model of {master}")
        if direction is None:
            raise NetlistError(f"{self.module.name}: {master} has no pin {pin}")
        return direction

    def pin_bits(self, master, pin, expression):
        """Pairs of (pin bit, net bit) of one connection."""
        bits = parse_expression(self.module, expression)
        if master in self.design.modules:
            pin_bits = self.design.modules[master].bits(pin)
        else:
            pin_bits = self.design.cells[master].bits(pin)
        if len(bits) != len(pin_bits):
            raise NetlistError(f"{self.module.name}: {len(bits)} bits on pin {master}.{pin} of {len(pin_bits)}")
        return list(zip(pin_bits, bits))

    def net_of(self, instance, pin_bit):
        master, pins = self.instances[instance]
        for bit_of_pin, bit in self.pin_bits(master, pin_bit[0], pins[pin_bit[0]]):
            if bit_of_pin == pin_bit:
                return bit
        raise NetlistError(f"{self.module.name}: {instance} has no pin {bit_name(pin_bit)}")

    def driver(self, bit):
        if bit[0] == "const":
            return ("const", bit[1])
        driver = self.drivers.get(self.find(bit))
        if driver is None:
            raise NetlistError(f"{self.module.name}: {bit_name(bit)} has no driver")
        return driver

    def chain(self, output_bit):
        """Walk a chain back from an output port bit to the input port bit that feeds it."""
        if output_bit in self.chains:
            return self.chains[output_bit]
        flops, inversions, latches = [], 0, 0
        bit = output_bit
        for _ in range(1000000):
            driver = self.driver(bit)
            if driver[0] == "port":
                result = {"input": driver[1], "flops": flops, "inversions": inversions, "latches": latches}
                self.chains[output_bit] = result
                return result
            if driver[0] == "const":
                raise NetlistError(f"{self.module.name}: chain to {bit_name(output_bit)} is tied to {driver[1]}")
            _, instance, pin_bit = driver
            master, _ = self.instances[instance]
            kind = cell_kind(master)
            if master in self.design.modules:
                below = self.design.view(master).chain(pin_bit)
                flops.extend((instance, flop) for flop in below["flops"])
                inversions += below["inversions"]
                latches += below["latches"]
                bit = self.net_of(instance, below["input"])
            elif kind == "scan_flop" and pin_bit[0] == "QN":
                flops.append(instance)
                inversions += 1
                bit = self.net_of(instance, ("SI", None))
            elif kind == "latch" and pin_bit[0] == "Q":
                latches += 1
                bit = self.net_of(instance, ("D", None))
            elif kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                bit = self.net_of(instance, ("A", None))
            else:
                raise NetlistError(f"{self.module.name}: chain to {bit_name(output_bit)} runs through "
                                   f"{master} {instance} pin {pin_bit[0]}")
        raise NetlistError(f"{self.module.name}: chain to {bit_name(output_bit)} loops")

    def clock_port(self, bit):
        """Input port that drives a clock net, through buffers, inverters and clock gates."""
        while True:
            driver = self.driver(bit)
            if driver[0] == "port":
                return driver[1]
            if driver[0] == "const":
                raise NetlistError(f"{self.module.name}: a clock net is tied to {driver[1]}")
            _, source, pin_bit = driver
            master, _ = self.instances[source]
            kind = cell_kind(master)
            if kind in ("buffer", "inverter"):
                bit = self.net_of(source, ("A", None))
            elif kind == "clock_gate":
                bit = self.net_of(source, ("CLK", None))
            else:
                raise NetlistError(f"{self.module.name}: a clock net comes from {master} {source}")

    def flop_clock(self, flop):
        """Input port that clocks a scan flop, here or in a module below."""
        if isinstance(flop, tuple):
            instance, inner = flop
            master, _ = self.instances[instance]
            inner_port = self.design.view(master).flop_clock(inner)
            return self.clock_port(self.net_of(instance, inner_port))
        return self.clock_port(self.net_of(flop, ("CLK", None)))

    def scan_flops(self):
        return [name for master, name, _ in self.module.instances if cell_kind(master) == "scan_flop"]


def cell_kind(master):
    base = re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)
    if re.match(r"SDF[HL]x", base):
        return "scan_flop"
    if re.match(r"D[HL]Lx", base):
        return "latch"
    if re.match(r"ICGx", base):
        return "clock_gate"
    if re.match(r"(INV|CKINV)", base):
        return "inverter"
    if re.match(r"(BUF|HB)", base):
        return "buffer"
    return "other"


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cells", action="append", default=[])
    parser.add_argument("--chains", type=int, required=True, help="number of chains")
    parser.add_argument("--clock", action="append", default=[],
                        help="CHAIN=PORT, the clock of a chain where it is not the first clock port")
    parser.add_argument("--clocks", default="clk", help="clock ports, the default clock first")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    modules, cells = {}, {}
    for path in arguments.cells:
        with open(path) as handle:
            parse_cells(handle.read(), cells)
    for path in arguments.netlist:
        with open(path) as handle:
            parse_netlist(handle.read(), modules)
    for name in modules:
        cells.pop(name, None)
    if arguments.top not in modules:
        raise NetlistError(f"no module {arguments.top} in the netlists")
    design = Design(modules, cells)
    top = design.view(arguments.top)

    clocks = arguments.clocks.split()
    planned = {chain: clocks[0] for chain in range(arguments.chains)}
    for entry in arguments.clock:
        chain, port = entry.split("=")
        planned[int(chain)] = port

    # Walk each chain back from its output
    print(f"scan chains of {arguments.top}: {', '.join(arguments.netlist)}")
    failures = 0
    rows = []
    on_chains = {}
    for chain in range(arguments.chains):
        found = top.chain(("scan_out", chain))
        if found["input"] != ("scan_in", chain):
            print(f"FAIL chain {chain}: scan_out[{chain}] is fed from {bit_name(found['input'])}")
            failures += 1
        length = len(found["flops"])
        parity = found["inversions"] % 2

        # Find the clock of every element on the chain
        sources = set()
        for flop in found["flops"]:
            sources.add(bit_name(top.flop_clock(flop)))
            on_chains[flop] = on_chains.get(flop, 0) + 1
        if len(sources) != 1:
            print(f"FAIL chain {chain}: clocked by {sorted(sources)}")
            failures += 1
        source = sorted(sources)[0] if sources else "none"
        if source != planned[chain]:
            print(f"FAIL chain {chain}: clocked by {source}, planned {planned[chain]}")
            failures += 1
        print(f"chain {chain}: {length} scan flops, {found['latches']} latches, "
              f"{'inverting' if parity else 'not inverting'}, clock {source}")
        rows.append(f"{chain} {length} {parity} {clocks.index(source) if source in clocks else -1}")

    # Every scan flop must sit on exactly one chain
    everything = set(top.scan_flops())
    for master, name, _ in top.module.instances:
        if master in modules:
            everything.update((name, flop) for flop in design.view(master).scan_flops())
    missing = everything - set(on_chains)
    repeated = [flop for flop, count in on_chains.items() if count > 1]
    print(f"{len(everything)} scan flops, {len(on_chains)} on chains")
    for flop in sorted(missing, key=str)[:20]:
        print(f"FAIL scan flop {flop} is on no chain")
    for flop in repeated[:20]:
        print(f"FAIL scan flop {flop} is on more than one chain")
    failures += len(missing) + len(repeated)

    if failures:
        print(f"scan chains: FAIL, {failures} faults")
        return 1
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print(f"scan chains: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        print(f"scan chains: FAIL, {error}")
        sys.exit(1)
