#!/usr/bin/env python3
"""Fan-in cones that a functional change brings into a routed top."""

import argparse
import hashlib
import re
import subprocess
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
TRANSPARENT = re.compile(r"^BUF")
LAYOUT_TRANSPARENT = re.compile(r"^(BUF|HB)")
SCAN_PINS = ("SI", "SE", "scan_in")
LOCKUP = re.compile(r"^DLL")
SCAN_TWIN = re.compile(r"^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$")
ECO_PREFIX = "eco1_"


class NetlistError(Exception):
    pass


def cell_family(master):
    """Function of a cell without its drive strength and threshold."""
    match = re.match(r"^([A-Z0-9]+?)x[p0-9]+[a-z]*_ASAP7", master)
    return match.group(1) if match else master


def read_directions(lef_files):
    """Pin directions of every cell and block, from their abstracts."""
    directions = defaultdict(dict)
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


class Netlist:
    """A flat gate-level netlist, one bit per net name."""

    def __init__(self, path, directions, scan_free=False):
        self.path = path
        self.directions = directions
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}
        self.parse(open(path).read())
        if scan_free:
            self.remove_scan()
        self.connect()

    # Leave out the scan connections, the lockup latches and the scan outputs, which a routed
    # netlist has and a synthesized one does not
    def remove_scan(self):
        for name in [name for name, (master, _) in self.instances.items() if LOCKUP.match(master)]:
            del self.instances[name]
        for master, pins in self.instances.values():
            for pin in [pin for pin in pins if pin in SCAN_PINS]:
                del pins[pin]
        for name in [name for name in self.ports if name.startswith("scan_out")]:
            del self.ports[name]

    # Parse the module
    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        statement = []
        for token in tokens:
            if token == ";":
                self.statement(statement)
                statement = []
            elif token == "endmodule":
                statement = []
            else:
                statement.append(token)

    def statement(self, tokens):
        if not tokens or tokens[0] == "module":
            return
        keyword = tokens[0]
        if keyword in ("input", "output", "inout", "wire"):
            position = 1
            bits = None
            if tokens[position] == "[":
                msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
                bits = (msb, lsb)
                position += 5
            for name in tokens[position:]:
                if name == ",":
                    continue
                name = self.plain(name)
                if bits:
                    self.ranges[name] = bits
                if keyword != "wire":
                    self.ports[name] = keyword
            return
        if keyword == "assign":
            equal = tokens.index("=")
            left = self.expression(tokens[1:equal])
            right = self.expression(tokens[equal + 1:])
            if len(left) != len(right):
                raise NetlistError(f"{self.path}: assign of unequal widths")
            for target, source in zip(left, right):
                self.aliases[target] = source
            return
        master = keyword
        name = self.plain(tokens[1])
        if tokens[2] != "(":
            raise NetlistError(f"{self.path}: cannot read statement at {name}")
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise NetlistError(f"{self.path}: positional pins at {name}")
            pin = tokens[position + 1]
            depth = 0
            start = position + 3
            end = start
            while True:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            pins[pin] = self.expression(tokens[start:end])
            position = end + 1
        self.instances[name] = (master, pins)

    @staticmethod
    def plain(name):
        return name[1:] if name.startswith("\\") else name

    def expression(self, tokens):
        """Bits of an expression, most significant first."""
        if not tokens:
            return []
        if tokens[0] == "{":
            bits = []
            part = []
            for token in tokens[1:-1]:
                if token == ",":
                    bits += self.expression(part)
                    part = []
                else:
                    part.append(token)
            return bits + self.expression(part)
        if "'" in tokens[0]:
            width, value = tokens[0].split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        name = self.plain(tokens[0])
        if len(tokens) >= 4 and tokens[1] == "[":
            if len(tokens) >= 6 and tokens[3] == ":":
                msb, lsb = int(tokens[2]), int(tokens[4])
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            return [f"{name}[{tokens[2]}]"]
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    # Connect drivers and loads, bit by bit
    def resolve(self, bit):
        seen = 0
        while bit in self.aliases:
            bit = self.aliases[bit]
            seen += 1
            if seen > 100:
                raise NetlistError(f"{self.path}: assign loop at {bit}")
        return bit

    def direction(self, master, pin):
        pins = self.directions.get(master)
        if pins is None:
            raise NetlistError(f"{self.path}: no abstract for {master}")
        if pin in pins:
            return pins[pin]
        for name, direction in pins.items():
            if name.startswith(pin + "["):
                return direction
        raise NetlistError(f"{self.path}: {master} has no pin {pin}")

    def pin_bits(self, master, pin, bits):
        if len(bits) == 1:
            return [(pin, bits[0])]
        return [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]

    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = {}
        self.outputs = {}
        for name, kind in self.ports.items():
            for bit in self.expression([name]):
                if kind == "input":
                    self.driver[bit] = ("port", bit)
        for name, (master, pins) in self.instances.items():
            inputs = {}
            outputs = {}
            for pin, bits in pins.items():
                direction = self.direction(master, pin)
                for pin_bit, bit in self.pin_bits(master, pin, bits):
                    bit = self.resolve(bit)
                    if direction == "output":
                        if bit in self.driver:
                            raise NetlistError(f"{self.path}: {bit} has two drivers")
                        self.driver[bit] = (name, pin_bit)
                        outputs[pin_bit] = bit
                    else:
                        self.loads[bit].append((name, pin_bit))
                        inputs[pin_bit] = bit
            self.inputs[name] = inputs
            self.outputs[name] = outputs
        for name, kind in self.ports.items():
            if kind == "output":
                for bit in self.expression([name]):
                    self.loads[self.resolve(bit)].append(("port", bit))

    def master(self, name):
        return self.instances[name][0]

    def is_gate(self, name):
        master = self.master(name)
        return master in self.directions and not SEQUENTIAL.match(master) and "vault_partition" != master \
            and not master.startswith("fakeram")

    def net_of(self, name, pin):
        return self.outputs[name].get(pin) or self.inputs[name].get(pin)


def read_functions(liberty_files):
    """Boolean function of each output pin of the combinational cells, from their Liberty."""
    import gzip
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[(cell, pin)] = match.group(1)
    return functions


class Vectors:
    """Values of every net under one set of random patterns at the registers, blocks and ports.

    Two nets with the same values compute the same function with high likelihood. Every use of
    that is proved afterwards by the equivalence checks of the ECO's netlist.
    """

    def __init__(self, netlist, functions, patterns):
        self.netlist = netlist
        self.functions = functions
        self.mask = (1 << patterns) - 1
        self.patterns = patterns
        self.memo = {}
        self.compiled = {}

    def leaf(self, *parts):
        seed = hashlib.sha256("|".join(parts).encode()).digest()
        value = 0
        block = 0
        while value.bit_length() < self.patterns:
            value = (value << 256) | int.from_bytes(hashlib.sha256(seed + block.to_bytes(4, "big")).digest(), "big")
            block += 1
        return value & self.mask

    def evaluate(self, master, pin, inputs):
        key = (master, pin)
        if key not in self.compiled:
            text = self.functions.get(key)
            if text is None:
                raise NetlistError(f"no function for {master}/{pin}")
            names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text)))
            body = text.replace("!", "~").replace("*", "&").replace("+", "|")
            body = re.sub(r"\b1\b", "-1", body)
            self.compiled[key] = (names, eval(f"lambda {', '.join(names) or '_unused=0'}: {body}"))
        names, function = self.compiled[key]
        return function(*[inputs[name] for name in names]) & self.mask

    def of(self, bit):
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            driver = self.netlist.driver.get(top)
            if driver is None:
                if top.startswith("1'b"):
                    self.memo[top] = self.mask if top.endswith("1") else 0
                    stack.pop()
                    continue
                raise NetlistError(f"{self.netlist.path}: {top} has no driver")
            name, pin = driver
            if name == "port" or not self.netlist.is_gate(name):
                self.memo[top] = self.leaf(name, pin)
                stack.pop()
                continue
            inputs = self.netlist.inputs[name]
            waiting = [source for source in inputs.values() if source not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            values = {input_pin: self.memo[source] for input_pin, source in inputs.items()}
            self.memo[top] = self.evaluate(self.netlist.master(name), pin, values)
            stack.pop()
        return self.memo[bit]

    def informative(self, value):
        ones = bin(value).count("1")
        return 32 <= ones <= self.patterns - 32


class Structure:
    """Structural signature of every net: the cells up to registers, blocks and ports."""

    def __init__(self, netlist, transparent=TRANSPARENT):
        self.netlist = netlist
        self.transparent = transparent
        self.memo = {}

    def of(self, bit):
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            driver = self.netlist.driver[top]
            name, pin = driver
            if name == "port" or not self.netlist.is_gate(name):
                self.memo[top] = f"{name}/{pin}"
                stack.pop()
                continue
            inputs = self.netlist.inputs[name]
            waiting = [source for source in inputs.values() if source not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            family = cell_family(self.netlist.master(name))
            if self.transparent.match(family) and len(inputs) == 1:
                self.memo[top] = self.memo[next(iter(inputs.values()))]
            else:
                parts = [family, pin] + [f"{p}={self.memo[inputs[p]]}" for p in sorted(inputs)]
                self.memo[top] = hashlib.sha1("|".join(parts).encode()).hexdigest()
            stack.pop()
        return self.memo[bit]


class Prover:
    """Proves nets of the two netlists equal, over the same registers, blocks and ports, with an
    SMT solver. A net pair that is not proved within the time limit counts as different."""

    def __init__(self, functions, timeout_ms):
        self.functions = functions
        self.timeout_ms = timeout_ms
        self.lines = ["(set-option :produce-models false)", f"(set-option :timeout {timeout_ms})"]
        self.symbols = {}
        self.leaves = {}
        self.unknown = 0

    def leaf(self, key):
        if key not in self.leaves:
            symbol = f"l{len(self.leaves)}"
            self.leaves[key] = symbol
            self.lines.append(f"(declare-const {symbol} Bool)")
        return self.leaves[key]

    def expression(self, master, pin, inputs):
        text = self.functions.get((master, pin))
        if text is None:
            raise NetlistError(f"no function for {master}/{pin}")
        terms = []
        for term in text.split("+"):
            literals = []
            for literal in term.replace("(", " ").replace(")", " ").split("*"):
                literal = literal.strip()
                if literal in ("1", "0"):
                    literals.append("true" if literal == "1" else "false")
                elif literal.startswith("!"):
                    literals.append(f"(not {inputs[literal[1:].strip()]})")
                else:
                    literals.append(inputs[literal])
            terms.append(literals[0] if len(literals) == 1 else f"(and {' '.join(literals)})")
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    def define(self, netlist, tag, bit):
        stack = [bit]
        while stack:
            top = stack[-1]
            key = (tag, top)
            if key in self.symbols:
                stack.pop()
                continue
            driver = netlist.driver[top]
            name, pin = driver
            if name == "port" or not netlist.is_gate(name):
                self.symbols[key] = self.leaf((name, pin))
                stack.pop()
                continue
            inputs = netlist.inputs[name]
            waiting = [source for source in inputs.values() if (tag, source) not in self.symbols]
            if waiting:
                stack.extend(waiting)
                continue
            symbol = f"{tag}{len(self.symbols)}"
            values = {input_pin: self.symbols[(tag, source)] for input_pin, source in inputs.items()}
            self.lines.append(f"(define-fun {symbol} () Bool {self.expression(netlist.master(name), pin, values)})")
            self.symbols[key] = symbol
            stack.pop()
        return self.symbols[(tag, bit)]

    def equal(self, old, new, pairs):
        """For each (old bit, new bit), whether the two are proved equal."""
        if not pairs:
            return []
        queries = []
        for old_bit, new_bit in pairs:
            left = self.define(old, "o", old_bit)
            right = self.define(new, "n", new_bit)
            queries.append(f"(push)(assert (not (= {left} {right})))(check-sat)(pop)")
        text = "\n".join(self.lines + queries) + "\n"
        result = subprocess.run(["z3", "-in", "-smt2"], input=text, capture_output=True, text=True)
        answers = [line.strip() for line in result.stdout.splitlines() if line.strip() in ("sat", "unsat", "unknown")]
        if len(answers) != len(pairs):
            raise NetlistError(f"the SMT solver answered {len(answers)} of {len(pairs)} queries: {result.stderr[:400]}")
        self.unknown += answers.count("unknown")
        return [answer == "unsat" for answer in answers]


def sinks(netlist):
    """Inputs of registers, clock gates and blocks, and output ports, with their nets."""
    found = {}
    for name, inputs in netlist.inputs.items():
        if netlist.is_gate(name):
            continue
        for pin, bit in inputs.items():
            found[(name, pin)] = bit
    for name, kind in netlist.ports.items():
        if kind == "output":
            for bit in netlist.expression([name]):
                found[("port", bit)] = netlist.resolve(bit)
    return found


def scan_master(master, name, exclude):
    match = SCAN_TWIN.match(master)
    if not match or any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in exclude):
        return master, False
    edge, size, suffix = match.groups()
    return f"SDF{edge}x{size}_{suffix}", True


def tcl_word(text):
    return "{" + text + "}"


def database_name(text):
    """Name of a new object as the database holds those that synthesis named, brackets escaped."""
    return text.replace("[", "\\[").replace("]", "\\]")


def build_cones(patched, layout, values, by_value, refused, changed, new_sinks, new_registers, scan_exclude):
    """New cells and connections for the changed and new registers."""
    cells = {}
    connections = []
    references = {}
    new_nets = []
    reused = {}

    def reference(bit):
        if bit in references:
            return references[bit]
        driver = patched.driver.get(bit)
        if driver is None:
            raise NetlistError(f"{bit} of the patched netlist has no driver")
        name, pin = driver
        old = by_value.get(values.of(bit)) if bit not in refused else None
        if name == "port":
            result = ("port", bit)
        elif not patched.is_gate(name):
            if name in layout.instances:
                result = ("pin", name, pin)
            else:
                result = ("net", ECO_PREFIX + bit)
        elif old:
            result = old[0]
            reused[bit] = (old[1], result)
        else:
            result = ("net", ECO_PREFIX + bit)
        references[bit] = result
        if result[0] == "net" and name not in cells:
            build(name)
        return result

    def build(name):
        master = patched.master(name)
        cells[name] = (ECO_PREFIX + name, master)
        for pin, bit in patched.outputs[name].items():
            new_nets.append(ECO_PREFIX + bit)
            connections.append((ECO_PREFIX + name, pin, ("net", ECO_PREFIX + bit)))
        for pin, bit in patched.inputs[name].items():
            connections.append((ECO_PREFIX + name, pin, reference(bit)))

    # Add the new registers, as scan flops where the flow scans them
    flops = []
    for name in new_registers:
        master, scanned = scan_master(patched.master(name), name, scan_exclude)
        cells[name] = (name, master)
        for pin, bit in patched.outputs[name].items():
            new_nets.append(ECO_PREFIX + bit)
            references[bit] = ("net", ECO_PREFIX + bit)
            connections.append((name, pin, ("net", ECO_PREFIX + bit)))
        clock_bit = patched.inputs[name].get("CLK")
        siblings = [other for other, inputs in patched.inputs.items()
                    if other in layout.instances and inputs.get("CLK") == clock_bit and other != name]
        if not siblings:
            raise NetlistError(f"no released register shares the clock of {name}")
        prefix = name.split(".")[0]
        siblings.sort(key=lambda other: (not other.startswith(prefix + "."), other))
        flops.append((name, scanned, siblings[:64]))
    for name in new_registers:
        for pin, bit in patched.inputs[name].items():
            if pin != "CLK":
                connections.append((name, pin, reference(bit)))
    for name, pin in changed:
        connections.append((name, pin, reference(new_sinks[(name, pin)])))
    return cells, connections, new_nets, flops, reused


def main():
    global ECO_PREFIX
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released-synth", required=True)
    parser.add_argument("--patched-synth", required=True)
    parser.add_argument("--released-netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=16384)
    parser.add_argument("--timeout-ms", type=int, default=20000)
    parser.add_argument("--scan-exclude", nargs="*", default=[])
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--frozen-start", required=True)
    parser.add_argument("--frozen-reason", default="change order 1 is an ECO on the routed top of release 1.0. The "
                        "cells excepted are those that the changed registers' released input cones leave without a load, "
                        "and the ECO removes them")
    parser.add_argument("--prefix", default=ECO_PREFIX, help="name prefix of the new cells and nets")
    parser.add_argument("--released-is-layout", action="store_true",
                        help="compare the patched synthesis with the routed netlist itself, scan connections left out")
    arguments = parser.parse_args()
    ECO_PREFIX = arguments.prefix

    # Read the three netlists
    directions = read_directions(arguments.lef)
    scan_free = arguments.released_is_layout
    released = Netlist(arguments.released_synth, directions, scan_free)
    patched = Netlist(arguments.patched_synth, directions, scan_free)
    layout = Netlist(arguments.released_netlist, directions)
    print(f"cones: {len(released.instances)} cells released, {len(patched.instances)} patched, "
          f"{len(layout.instances)} in the routed top")
    functions = read_functions(arguments.liberty)
    old_values = Vectors(released, functions, arguments.patterns)
    new_values = Vectors(patched, functions, arguments.patterns)

    # Compare the sinks of both syntheses
    #
    # Equal structure proves a sink unchanged, and different random values prove it changed.
    # The rest, logic that synthesis merely rebuilt, goes to the solver.
    old_sinks = sinks(released)
    new_sinks = sinks(patched)
    for key in old_sinks:
        if key[0] != "port" and key not in new_sinks and key[0] in patched.instances:
            raise NetlistError(f"pin {key} of the release is gone from the patched netlist")
    removed_registers = [name for name in released.instances if not released.is_gate(name) and name not in patched.instances]
    if removed_registers:
        raise NetlistError(f"registers removed by the patch: {removed_registers[:10]}")
    transparent = LAYOUT_TRANSPARENT if scan_free else TRANSPARENT
    old_structure = Structure(released, transparent)
    new_structure = Structure(patched, transparent)
    prover = Prover(functions, arguments.timeout_ms)
    changed = []
    added = []
    suspects = []
    for key, bit in sorted(new_sinks.items()):
        if key[0] != "port" and key[0] not in released.instances:
            added.append(key)
            continue
        if key not in old_sinks:
            raise NetlistError(f"sink {key} is new on a released cell")
        if new_structure.of(bit) == old_structure.of(old_sinks[key]):
            continue
        if new_values.of(bit) != old_values.of(old_sinks[key]):
            changed.append(key)
        else:
            suspects.append(key)
    print(f"cones: {len(changed)} sinks differ in simulation, {len(suspects)} rebuilt by synthesis go to the solver")
    proved = prover.equal(released, patched, [(old_sinks[key], new_sinks[key]) for key in suspects])
    undecided = [key for key, equal in zip(suspects, proved) if not equal]
    print(f"cones: the solver proved {len(suspects) - len(undecided)} equal, {len(undecided)} not, "
          f"{prover.unknown} of them undecided in {arguments.timeout_ms} ms")
    changed = sorted(changed + undecided)
    for key in changed:
        if key[0] == "port" or patched.master(key[0]) == "vault_partition":
            raise NetlistError(f"the patch changes {key}, which this ECO does not handle")
        if key[1] == "CLK":
            raise NetlistError(f"the patch changes the clock of {key[0]}")
        if key[0] not in layout.instances:
            raise NetlistError(f"{key[0]} is not in the routed top")
    new_registers = sorted({key[0] for key in added})
    print(f"cones: {len(changed)} register inputs changed, {len(new_registers)} registers added")

    # Index the released nets by their values, for reuse of their drivers in the layout
    by_value = {}
    for bit, driver in released.driver.items():
        value = old_values.of(bit)
        if not old_values.informative(value):
            continue
        if driver[0] == "port":
            by_value.setdefault(value, (("port", bit), bit))
        elif driver[0] in layout.instances and layout.outputs[driver[0]].get(driver[1]):
            by_value.setdefault(value, (("pin", driver[0], driver[1]), bit))

    # Build the patched cones, reusing each released net that the solver proves equal
    refused = set()
    while True:
        cells, connections, new_nets, flops, reused = build_cones(
            patched, layout, new_values, by_value, refused, changed, new_sinks, new_registers, arguments.scan_exclude)
        pairs = sorted(reused.items())
        proved = prover.equal(released, patched, [(old_bit, new_bit) for new_bit, (old_bit, _) in pairs])
        failed = {new_bit for (new_bit, _), equal in zip(pairs, proved) if not equal}
        print(f"cones: {len(pairs)} released nets to reuse, {len(failed)} not proved equal")
        if not failed:
            break
        refused |= failed

    # Sweep what the changed register inputs leave without a load in the routed top
    load_count = {bit: len(loads) for bit, loads in layout.loads.items()}
    for name, pin in changed:
        load_count[layout.net_of(name, pin)] -= 1
    for connection in connections:
        kind = connection[2]
        if kind[0] == "pin":
            bit = layout.outputs[kind[1]][kind[2]]
            load_count[bit] = load_count.get(bit, 0) + 1
    removed = []
    pending = [layout.net_of(name, pin) for name, pin in changed]
    while pending:
        bit = pending.pop()
        if load_count.get(bit, 0) > 0:
            continue
        driver = layout.driver.get(bit)
        if driver is None or driver[0] == "port" or not layout.is_gate(driver[0]) or driver[0] in removed:
            continue
        if any(load_count.get(other, 0) > 0 for other in layout.outputs[driver[0]].values()):
            continue
        removed.append(driver[0])
        for source in layout.inputs[driver[0]].values():
            load_count[source] -= 1
            pending.append(source)

    # Write the plan
    new_cell_names = {new_name for new_name, _ in cells.values()}
    with open(arguments.plan, "w") as plan:
        plan.write("# Generated by flow/accordion_rsp/eco_cones.py from the released and patched netlists\n")
        plan.write("set eco_changed_pins {\n")
        for name, pin in changed:
            plan.write(f"  {{{tcl_word(name)} {pin}}}\n")
        plan.write("}\nset eco_removed_cells {\n")
        for name in sorted(removed):
            plan.write(f"  {tcl_word(name)}\n")
        plan.write("}\nset eco_new_nets {\n")
        for net in new_nets:
            plan.write(f"  {tcl_word(database_name(net))}\n")
        plan.write("}\nset eco_new_cells {\n")
        for name, (new_name, master) in sorted(cells.items()):
            plan.write(f"  {{{tcl_word(database_name(new_name))} {master}}}\n")
        plan.write("}\nset eco_connections {\n")
        for inst, pin, kind in connections:
            if kind[0] == "net":
                kind = ("net", database_name(kind[1]))
            if inst in new_cell_names:
                inst = database_name(inst)
            target = " ".join(tcl_word(part) for part in kind)
            plan.write(f"  {{{tcl_word(inst)} {tcl_word(pin)} {target}}}\n")
        plan.write("}\nset eco_flops {\n")
        for name, scanned, siblings in flops:
            plan.write(f"  {{{tcl_word(database_name(name))} {int(scanned)} {{{' '.join(tcl_word(s) for s in siblings)}}}}}\n")
        plan.write("}\n")

    # Write the sign-off's frozen table, which excepts exactly the removed cells
    with open(arguments.frozen, "w") as frozen:
        frozen.write("# Generated by flow/accordion_rsp/eco_cones.py from the released and patched netlists\n\n")
        frozen.write("# The released top is the start of the ECO\n[frozen]\n")
        frozen.write(f'start = "{arguments.frozen_start}"\n')
        frozen.write('keep = ["ports", "pins", "pin_order", "outline", "placement"]\n')
        frozen.write("except = [\n")
        for name in sorted(removed):
            frozen.write(f'  "{name}",\n')
        frozen.write("]\n")
        frozen.write(f'reason = "{arguments.frozen_reason}"\n')

    # Report the change
    gates = [name for name in cells if name not in new_registers]
    with open(arguments.report, "w") as report:
        report.write("# Cones of the patch, by flow/accordion_rsp/eco_cones.py\n")
        report.write(f"changed register inputs: {len(changed)} ({len(undecided)} rebuilt by synthesis and not proved equal, "
                     f"{prover.unknown} undecided by the solver)\n")
        report.write(f"registers added: {len(new_registers)}\n")
        report.write(f"gates added: {len(gates)}\n")
        report.write(f"released gates reused: {len(reused)}\n")
        report.write(f"cells removed: {len(removed)}\n")
        report.write(f"nets added: {len(new_nets)}\n")
        touched = {kind for _, _, kind in connections if kind[0] != "net"}
        report.write(f"released nets that the cones load: {len(touched)}\n")
        report.write(f"nets that the change touches: {len(new_nets) + len(touched) + len(changed)}\n")
        for name, pin in changed:
            report.write(f"changed {name}/{pin}\n")
        for name in new_registers:
            report.write(f"added {name}\n")
        for name in sorted(removed):
            report.write(f"removed {name} {layout.master(name)}\n")
    print(f"cones: {len(new_registers)} registers and {len(gates)} gates to add, "
          f"{len(reused)} released gates reused, {len(removed)} cells to remove")


if __name__ == "__main__":
    sys.setrecursionlimit(20000)
    try:
        main()
    except NetlistError as error:
        print(f"cones: error: {error}", file=sys.stderr)
        sys.exit(1)
