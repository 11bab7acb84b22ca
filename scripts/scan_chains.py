#!/usr/bin/env python3
"""Scan chains of a netlist."""

import argparse
import json
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d+\s*'\s*[sS]?[bBdDhHoO]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.X)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
CLOCK_GATE = re.compile(r"^ICG")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.driver = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def is_input(module, bit):
    return module.direction.get(bit.split("[")[0]) == "input"


def tokens(text):
    text = COMMENT.sub(" ", text)
    for match in TOKEN.finditer(text):
        yield match.lastgroup, match.group(match.lastgroup)


def constant_bits(text):
    text = re.sub(r"\s", "", text)
    if "'" not in text:
        value, width = int(text), 32
    else:
        width_text, rest = text.split("'")
        width = int(width_text)
        base = rest.lstrip("sS")[0].lower()
        digits = rest.lstrip("sS")[1:].replace("_", "")
        if base == "b" and re.search(r"[xXzZ?]", digits):
            return [f"'{digit.lower()}" for digit in digits.rjust(width, "0")[-width:]]
        value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    return [f"'{(value >> index) & 1}" for index in range(width - 1, -1, -1)]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError("netlist ends early")
        value = self.items[self.position][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected '{expected}', found '{value}'")
        self.position += 1
        return value

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        kind, value = self.items[self.position]
        self.position += 1
        if kind == "number":
            return constant_bits(value)
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{value}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{value}[{first}]"]
        return module.bits(value)

    def modules(self):
        modules = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(self.take())
            self.take("(")
            while self.peek() != ")":
                name = self.take()
                if name != ",":
                    module.ports.append(name)
            self.take(")")
            self.take(";")
            self.body(module)
            modules[module.name] = module
        return modules

    def body(self, module):
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                width = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if width:
                        module.ranges[name] = width
                    if word != "wire":
                        module.direction[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                for left, right in zip(target, source):
                    module.instances[f"assign {left}"] = instance = Instance("assign", f"assign {left}")
                    instance.pins = {"A": right, "Y": left}
            else:
                instance = Instance(word, self.take())
                self.take("(")
                while self.peek() != ")":
                    if self.take() == ",":
                        continue
                    pin = self.take()
                    self.take("(")
                    instance.pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances[instance.name] = instance


def cell_outputs(path):
    outputs = {}
    text = COMMENT.sub(" ", path.read_text())
    for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
        names = re.findall(r"^\s*output\s+(?:reg\s+)?([\w\s,]+);", match.group(0), re.M)
        outputs[match.group(1)] = {name.strip() for group in names for name in group.split(",")}
    return outputs


class Design:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.traced = {}
        for module in modules.values():
            self.connect(module)

    def output_pins(self, cell):
        if cell == "assign":
            return {"Y"}
        if cell in self.modules:
            sub = self.modules[cell]
            return {port for port in sub.ports if sub.direction.get(port) == "output"}
        return self.outputs.get(cell, set())

    # map every net bit to the output pin that drives it
    def connect(self, module):
        for instance in module.instances.values():
            outputs = self.output_pins(instance.cell)
            for pin, bits in instance.pins.items():
                if pin not in outputs or not bits:
                    continue
                names = self.modules[instance.cell].bits(pin) if instance.cell in self.modules else [pin]
                if len(names) != len(bits):
                    raise NetlistError(f"{module.name}: {instance.name}.{pin} has {len(bits)} bits, not {len(names)}")
                for name, bit in zip(names, bits):
                    if bit in module.driver:
                        other = module.driver[bit]
                        raise NetlistError(f"{module.name}: {bit} is driven by {other[0].name} and {instance.name}")
                    module.driver[bit] = (instance, name)

    def pin_bit(self, module, instance, name):
        if instance.cell in self.modules:
            names = self.modules[instance.cell].bits(name.split("[")[0])
            bits = instance.pins.get(name.split("[")[0], [])
            if len(bits) == len(names):
                return bits[names.index(name)]
            raise NetlistError(f"{module.name}: {instance.name}.{name} is not connected")
        bits = instance.pins.get(name, [])
        if len(bits) != 1:
            raise NetlistError(f"{module.name}: {instance.name}.{name} is not connected")
        return bits[0]

    # follow a net back through buffers and inverters
    def through_buffers(self, module, bit, clock=False):
        inverted = 0
        for _ in range(1000):
            if is_input(module, bit) or bit.startswith("'"):
                return bit, inverted, None
            if bit not in module.driver:
                return bit, inverted, None
            instance, pin = module.driver[bit]
            if instance.cell == "assign" or BUFFER.match(instance.cell):
                bit = self.pin_bit(module, instance, "A")
            elif INVERTER.match(instance.cell):
                inverted ^= 1
                bit = self.pin_bit(module, instance, "A")
            elif clock and CLOCK_GATE.match(instance.cell):
                bit = self.pin_bit(module, instance, "CLK")
            else:
                return bit, inverted, instance
        raise NetlistError(f"{module.name}: loop of buffers at {bit}")

    # the scan chain that ends in an output port, traced back to its input port
    def chain(self, module, port):
        key = (module.name, port)
        if key in self.traced:
            return self.traced[key]
        flops = []
        inverted = 0
        bit = port
        seen = set()
        while True:
            bit, parity, instance = self.through_buffers(module, bit)
            inverted ^= parity
            if instance is None:
                if not is_input(module, bit):
                    raise NetlistError(f"{module.name}: the chain of {port} ends at {bit}, which is no input port")
                break
            pin = module.driver[bit][1]
            if (instance.name, pin) in seen:
                raise NetlistError(f"{module.name}: the chain of {port} loops at {instance.name}")
            seen.add((instance.name, pin))
            if SCAN_FLOP.match(instance.cell) and pin == "QN":
                flops.append((instance.name,))
                inverted ^= 1
                bit = self.pin_bit(module, instance, "SI")
            elif instance.cell in self.modules:
                inner = self.chain(self.modules[instance.cell], pin)
                flops += [(instance.name,) + path for path in reversed(inner["flops"])]
                inverted ^= inner["inverted"]
                bit = self.pin_bit(module, instance, inner["source"])
            else:
                raise NetlistError(f"{module.name}: the chain of {port} passes {instance.cell} {instance.name}.{pin}")
        result = {"source": bit, "sink": port, "flops": list(reversed(flops)), "inverted": inverted}
        self.traced[key] = result
        return result

    # a flop's scan enable and clock, each traced to a port of the level
    def controls(self, module, path):
        parents = []
        current = module
        for step in path[:-1]:
            block = current.instances[step]
            parents.append((current, block))
            current = self.modules[block.cell]
        flop = current.instances[path[-1]]
        found = {}
        for pin, clock in (("SE", False), ("CLK", True)):
            scope = current
            bit, inverted, stop = self.through_buffers(scope, self.pin_bit(scope, flop, pin), clock)
            for parent, block in reversed(parents):
                if stop is not None or not is_input(scope, bit):
                    break
                bit, parity, stop = self.through_buffers(parent, self.pin_bit(parent, block, bit), clock)
                inverted ^= parity
                scope = parent
            if stop is not None:
                found[pin] = f"{stop.cell} {stop.name}"
            elif inverted:
                found[pin] = f"inverted {bit}"
            else:
                found[pin] = bit
        return found


def scan_flops(design, module):
    count = 0
    for instance in module.instances.values():
        if SCAN_FLOP.match(instance.cell):
            count += 1
        elif instance.cell in design.modules:
            count += scan_flops(design, design.modules[instance.cell])
    return count


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a netlist from its output port back "
                                     "to its input port, and count its flops and inversions.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True, type=Path, help="cell models, for the pin directions")
    parser.add_argument("--json", type=Path)
    parser.add_argument("--svh", type=Path)
    parser.add_argument("--expect", action="append", default=[], metavar="CHAINS:LENGTH:SENSE",
                        help="chains (such as 0-2,4) that must hold LENGTH flops and be 'plain' or 'inverting'")
    parser.add_argument("netlists", nargs="+", type=Path)
    args = parser.parse_args()

    # read the netlists
    modules = {}
    for path in args.netlists:
        if not path.exists():
            sys.exit(f"scan chains: {path} is missing")
        print(f"scan chains: reading {path}", flush=True)
        try:
            modules.update(Parser(path.read_text()).modules())
        except NetlistError as error:
            sys.exit(f"scan chains: {path}: {error}")
    if args.top not in modules:
        sys.exit(f"scan chains: no module {args.top}")
    top = modules[args.top]
    try:
        design = Design(modules, cell_outputs(args.cells))
    except NetlistError as error:
        sys.exit(f"scan chains: {error}")

    # trace each chain from its output port
    chains = []
    problems = []
    for name in ("scan_in", "scan_out", "scan_en"):
        if name not in top.direction:
            sys.exit(f"scan chains: {args.top} has no port {name}")
    vector = "scan_out" in top.ranges
    for index in range(len(top.bits("scan_out"))):
        port = f"scan_out[{index}]" if vector else "scan_out"
        try:
            chain = design.chain(top, port)
        except NetlistError as error:
            problems.append(str(error))
            continue
        expected = f"scan_in[{index}]" if vector else "scan_in"
        if chain["source"] != expected:
            problems.append(f"{port} is reached from {chain['source']}, not {expected}")
        clocks = {}
        for flop in chain["flops"]:
            try:
                found = design.controls(top, flop)
            except NetlistError as error:
                problems.append(str(error))
                continue
            if found["SE"] != "scan_en":
                problems.append(f"chain {index}: {'/'.join(flop)} takes its scan enable from {found['SE']}")
            clocks[found["CLK"]] = clocks.get(found["CLK"], 0) + 1
        chains.append({"index": index, "length": len(chain["flops"]), "inverted": chain["inverted"],
                       "clocks": clocks, "flops": ["/".join(flop) for flop in chain["flops"]]})
        clock_text = ", ".join(f"{count} on {name}" for name, count in clocks.items())
        print(f"scan chains: chain {index}: {len(chain['flops'])} flops ({clock_text}), "
              f"{'inverting' if chain['inverted'] else 'not inverting'}", flush=True)

    # every scan flop lies on one chain
    total = scan_flops(design, top)
    chained = sum(chain["length"] for chain in chains)
    print(f"scan chains: {chained} of {total} scan flops are on a chain")
    if chained != total:
        problems.append(f"{total - chained} scan flops are on no chain")
    for chain in chains:
        if len(chain["clocks"]) > 1:
            problems.append(f"chain {chain['index']} mixes clocks: {chain['clocks']}")

    # chains of one clock are cut evenly
    by_clock = {}
    for chain in chains:
        for clock in chain["clocks"]:
            by_clock.setdefault(clock, []).append(chain["length"])
    for clock, lengths in by_clock.items():
        if max(lengths) - min(lengths) > 1:
            problems.append(f"the chains on {clock} hold {min(lengths)} to {max(lengths)} flops, not within one")

    # lengths and sense as the integration notes give them
    for expectation in args.expect:
        try:
            indexes, length, sense = expectation.split(":")
            wanted = set()
            for part in indexes.split(","):
                first, _, last = part.partition("-")
                wanted.update(range(int(first), int(last or first) + 1))
            length = int(length)
        except ValueError:
            sys.exit(f"scan chains: cannot read --expect {expectation}")
        if sense not in ("plain", "inverting"):
            sys.exit(f"scan chains: sense {sense} is neither plain nor inverting")
        found = {chain["index"]: chain for chain in chains}
        for index in sorted(wanted):
            chain = found.get(index)
            if chain is None:
                problems.append(f"chain {index} is expected and missing")
            elif chain["length"] != length or chain["inverted"] != (sense == "inverting"):
                problems.append(f"chain {index} holds {chain['length']} flops, "
                                f"{'inverting' if chain['inverted'] else 'plain'}, "
                                f"where {length} flops, {sense}, are expected")
        print(f"scan chains: expected {len(wanted)} chains of {length} flops, {sense}")

    if args.json:
        args.json.parent.mkdir(parents=True, exist_ok=True)
        args.json.write_text(json.dumps({"top": args.top, "netlists": [str(path) for path in args.netlists],
                                         "scan_flops": total, "chains": chains}, indent=2) + "\n")
    if args.svh and args.svh.exists():
        args.svh.unlink()
    if args.svh and not problems:
        args.svh.parent.mkdir(parents=True, exist_ok=True)
        lengths = ", ".join(str(chain["length"]) for chain in chains)
        inverted = ", ".join(f"1'b{chain['inverted']}" for chain in chains)
        args.svh.write_text(
            f"// Generated by scripts/scan_chains.py from {', '.join(str(path) for path in args.netlists)}\n"
            f"localparam int SCAN_CHAINS = {len(chains)};\n"
            f"localparam int SCAN_LENGTH [SCAN_CHAINS] = '{{{lengths}}};\n"
            f"localparam bit SCAN_INVERTED [SCAN_CHAINS] = '{{{inverted}}};\n")

    for problem in problems:
        print(f"scan chains: error: {problem}")
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
