#!/usr/bin/env python3
"""Functional ECO patch: the changed registers' cones of a new netlist, grafted onto a routed one."""

import argparse
import gzip
import glob
import math
import os
import random
import re
import subprocess
import sys
import tempfile
from multiprocessing import Pool

WIDTH = 4096
GROUPS = 8
SAT_SECONDS = 60


# Cell functions from the Liberty files
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                char = text[index]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            cell = {"outputs": {}, "sequential": False}
            if re.search(r"\n\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", body):
                cell["sequential"] = True
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                depth = 1
                position = pin_start
                while depth and position < len(body):
                    if body[position] == "{":
                        depth += 1
                    elif body[position] == "}":
                        depth -= 1
                    position += 1
                pin_body = body[pin_start:position]
                if not re.search(r"\n\s*direction\s*:\s*\"?output", pin_body):
                    continue
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                cell["outputs"][pin.group(1)] = function.group(1) if function else None
            cells[name] = cell
    return cells


# Turn a Liberty function into a Python expression over pin values
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()']|\S", text)
    out = []
    pins = []
    for token in tokens:
        if token == "!":
            out.append("~")
        elif token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        elif token in "^()":
            out.append(token)
        elif token == "'":
            raise ValueError(f"postfix inversion in {text!r}")
        elif token in ("0", "1"):
            out.append("ZERO" if token == "0" else "ONES")
        else:
            if token not in pins:
                pins.append(token)
            out.append(f"v[{token!r}]")
    expression = " ".join(out)
    return pins, compile(expression, text, "eval")


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        current = None
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "I":
                    current = {"name": fields[1], "master": fields[2],
                               "x": int(fields[3]), "y": int(fields[4]), "pins": {}, "dirs": {}}
                    self.cells[fields[1]] = current
                elif fields[0] == "P":
                    current["pins"][fields[1]] = fields[3]
                    current["dirs"][fields[1]] = fields[2]
                elif fields[0] == "T":
                    self.ports[fields[1]] = (fields[2], fields[3])
                else:
                    raise SystemExit(f"eco: unparsed line in {path}: {line!r}")
        self.driver = {}
        self.loads = {}
        for cell in self.cells.values():
            for pin, net in cell["pins"].items():
                if net == "-":
                    continue
                if cell["dirs"][pin] == "OUTPUT":
                    self.driver[net] = (cell["name"], pin)
                else:
                    self.loads.setdefault(net, []).append((cell["name"], pin))
        for port, (direction, net) in self.ports.items():
            if direction == "INPUT":
                self.driver[net] = ("port", port)


def register_name(name):
    """A register's name without the suffix that synthesis gives its kind."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Simulator:
    """Signatures of every net, with registers, ports and macro outputs as inputs."""

    def __init__(self, netlist, library, variables):
        self.netlist = netlist
        self.library = library
        self.variables = variables
        self.cache = {}
        self.compiled = {}

    def source(self, net):
        """The input variable behind a net, or None for a gate output."""
        driver = self.netlist.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco: net {net} has no driver")
        name, pin = driver
        if name == "port":
            return "port:" + pin
        cell = self.netlist.cells[name]
        info = self.library.get(cell["master"])
        if info is None or info["sequential"] or info["outputs"].get(pin) is None:
            if info is not None and info["sequential"]:
                return "reg:" + register_name(name) + "/" + pin
            return "cell:" + name + "/" + pin
        return None

    def gate(self, net):
        name, pin = self.netlist.driver[net]
        cell = self.netlist.cells[name]
        key = (cell["master"], pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.library[cell["master"]]["outputs"][pin])
        return cell, self.compiled[key]

    def value(self, net, assign, cache, mask):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in cache:
                stack.pop()
                continue
            variable = self.source(top)
            if variable is not None:
                cache[top] = assign(variable)
                stack.pop()
                continue
            cell, (pins, _) = self.gate(top)
            missing = [cell["pins"][p] for p in pins if cell["pins"][p] not in cache]
            if missing:
                stack.extend(missing)
                continue
            _, code = self.gate(top)[1]
            values = {p: cache[cell["pins"][p]] for p in pins}
            cache[top] = eval(code, {"ZERO": 0, "ONES": mask, "v": values}) & mask
            stack.pop()
        return cache[net]

    def signature(self, net):
        return self.value(net, self.variables.get, self.cache, (1 << WIDTH) - 1)

    def support(self, net):
        found = set()
        stack = [net]
        seen = set()
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            variable = self.source(top)
            if variable is not None:
                found.add(variable)
                continue
            cell, (pins, _) = self.gate(top)
            stack.extend(cell["pins"][p] for p in pins)
        return found


class Variables(dict):
    """Random values for every input variable, biased by group."""

    def __init__(self, seed):
        super().__init__()
        self.random = random.Random(seed)
        self.biases = [1, 1, 1, 1, 2, -2, 5, -5]

    def get(self, name):
        if name not in self:
            value = 0
            size = WIDTH // GROUPS
            for group, bias in enumerate(self.biases):
                word = self.random.getrandbits(size)
                for _ in range(abs(bias) - 1):
                    other = self.random.getrandbits(size)
                    word = word & other if bias > 0 else word | other
                value |= word << (group * size)
            self[name] = value
        return self[name]


class Prover:
    """Prove two nets equal, or complementary, with a SAT solver on their cones."""

    def __init__(self, sim_a, sim_b):
        self.sims = (sim_a, sim_b)
        self.tables = {}

    def table(self, sim, cell, pin):
        key = (cell["master"], pin)
        if key not in self.tables:
            pins, code = sim.compiled[key]
            size = 1 << len(pins)
            values = {}
            for index, name in enumerate(pins):
                values[name] = sum(1 << row for row in range(size) if row >> index & 1)
            result = eval(code, {"ZERO": 0, "ONES": (1 << size) - 1, "v": values}) & ((1 << size) - 1)
            self.tables[key] = (pins, result)
        return self.tables[key]

    def encode(self, side, net, literals, clauses, counter):
        sim = self.sims[side]
        stack = [net]
        while stack:
            top = stack[-1]
            key = (side, top)
            if key in literals:
                stack.pop()
                continue
            variable = sim.source(top)
            if variable is not None:
                shared = ("var", variable)
                if shared not in literals:
                    counter[0] += 1
                    literals[shared] = counter[0]
                literals[key] = literals[shared]
                stack.pop()
                continue
            cell, _ = sim.gate(top)
            pins, table = self.table(sim, cell, sim.netlist.driver[top][1])
            missing = [cell["pins"][p] for p in pins if (side, cell["pins"][p]) not in literals]
            if missing:
                stack.extend(missing)
                continue
            counter[0] += 1
            output = counter[0]
            inputs = [literals[(side, cell["pins"][p])] for p in pins]
            for row in range(1 << len(pins)):
                clause = [-lit if row >> index & 1 else lit for index, lit in enumerate(inputs)]
                clause.append(output if table >> row & 1 else -output)
                clauses.append(clause)
            literals[key] = output
            stack.pop()
        return literals[(side, net)]

    def solve(self, literals, clauses, counter):
        """True if the clauses are unsatisfiable, False if not, None if undecided."""
        with tempfile.NamedTemporaryFile("w", suffix=".cnf", delete=False) as handle:
            handle.write(f"p cnf {counter[0]} {len(clauses)}\n")
            handle.write("".join(" ".join(map(str, c)) + " 0\n" for c in clauses))
            path = handle.name
        try:
            result = subprocess.run(["z3", "-dimacs", f"-T:{SAT_SECONDS}", path],
                                    capture_output=True, text=True)
        finally:
            os.remove(path)
        first = result.stdout.split("\n", 1)[0].strip()
        if first == "s UNSATISFIABLE":
            return True
        if first == "s SATISFIABLE":
            return False
        return None

    def equal(self, net_a, net_b, invert=False):
        """True if proved, False if a difference was found, None if undecided."""
        literals = {}
        clauses = []
        counter = [0]
        a = self.encode(0, net_a, literals, clauses, counter)
        b = self.encode(1, net_b, literals, clauses, counter)
        if invert:
            b = -b
        clauses += [[a, b], [-a, -b]]
        return self.solve(literals, clauses, counter)

    def equal_or_and(self, net_a, variable, invert, net_terms, net_rest):
        """Prove net_a of the first netlist equal to rest | (variable & terms) of the second."""
        literals = {}
        clauses = []
        counter = [0]
        a = self.encode(0, net_a, literals, clauses, counter)
        terms = [(-1 if inverse else 1) * self.encode(1, net, literals, clauses, counter)
                 for net, inverse in net_terms]
        rest = self.encode(1, net_rest, literals, clauses, counter)
        if ("var", variable) not in literals:
            return False
        select = -literals[("var", variable)] if invert else literals[("var", variable)]
        counter[0] += 2
        both, result = counter[0] - 1, counter[0]
        factors = [select] + terms
        clauses += [[-both, factor] for factor in factors]
        clauses += [[both] + [-factor for factor in factors],
                    [-result, rest, both], [result, -rest], [result, -both]]
        clauses += [[a, result], [-a, -result]]
        return self.solve(literals, clauses, counter)


PROVER = None


def prove_pair(pair):
    return PROVER.equal(*pair)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files or folders")
    parser.add_argument("--anchor", action="append", default=[],
                        help="NEW_REGISTER=OLD_REGISTER: a new register stands beside an old one")
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--patch", required=True, help="Tcl patch to write")
    parser.add_argument("--report", required=True, help="report to write")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    paths = []
    for item in args.liberty:
        if os.path.isdir(item):
            paths += sorted(glob.glob(os.path.join(item, "*_SS_*.lib*")))
        else:
            paths.append(item)
    library = read_liberty(paths)
    print(f"eco: {len(library)} cells read from {len(paths)} Liberty files", flush=True)

    old = Netlist(args.old)
    new = Netlist(args.new)
    variables = Variables(args.seed)
    sim_old = Simulator(old, library, variables)
    sim_new = Simulator(new, library, variables)
    report = []

    def say(text):
        print("eco: " + text, flush=True)
        report.append(text)

    # Registers of both netlists by name, with their data nets
    def registers(netlist):
        found = {}
        for cell in netlist.cells.values():
            info = library.get(cell["master"])
            if info and info["sequential"] and "D" in cell["pins"]:
                found[register_name(cell["name"])] = cell
        return found

    old_registers = registers(old)
    new_registers = registers(new)
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    say(f"{len(old_registers)} registers in the routed netlist, {len(new_registers)} in the new one")
    if removed:
        raise SystemExit("eco: registers removed by the change: " + " ".join(removed))

    # Index every old net by signature, and the anchors of new registers
    old_by_signature = {}
    for net in old.driver:
        if net in old.ports and old.ports[net][0] == "OUTPUT":
            continue
        old_by_signature.setdefault(sim_old.signature(net), []).append(net)
    anchors = dict(item.split("=", 1) for item in args.anchor)
    for name in added:
        if name not in anchors or anchors[name] not in old_registers:
            raise SystemExit(f"eco: new register {name} has no anchor among the old registers")

    global PROVER
    PROVER = Prover(sim_new, sim_old)

    # Compare every kept register's data input, every output and macro input
    # Nets that differ on a random input differ; the rest are proved equal.
    pairs = []
    for name in sorted(set(new_registers) & set(old_registers)):
        pairs.append(("register", name, new_registers[name]["pins"]["D"], old_registers[name]["pins"]["D"]))
    for port, (direction, net) in new.ports.items():
        if direction != "OUTPUT" or port.startswith("scan_out"):
            continue
        if port not in old.ports:
            raise SystemExit(f"eco: port {port} is new")
        pairs.append(("output", port, net, old.ports[port][1]))
    for cell in new.cells.values():
        if cell["master"] in library:
            continue
        old_cell = old.cells.get(cell["name"])
        if old_cell is None:
            raise SystemExit(f"eco: macro {cell['name']} is new")
        for pin, net in cell["pins"].items():
            if cell["dirs"][pin] == "INPUT" and net != "-":
                pairs.append(("macro input", f"{cell['name']}/{pin}", net, old_cell["pins"].get(pin, "-")))
    changed = []
    to_prove = []
    for kind, name, net_new, net_old in pairs:
        if net_old == "-":
            raise SystemExit(f"eco: {kind} {name} is not connected in the routed netlist")
        if sim_new.signature(net_new) != sim_old.signature(net_old):
            if kind != "register":
                raise SystemExit(f"eco: {kind} {name} changes, which this patch does not handle")
            changed.append(name)
        else:
            to_prove.append((kind, name, net_new, net_old))
    say(f"{len(pairs)} points compared, {len(changed)} differ on random inputs, {len(to_prove)} to prove")
    with Pool(args.threads) as pool:
        results = pool.map(prove_pair, [(p[2], p[3]) for p in to_prove], chunksize=16)
    for (kind, name, _, _), result in zip(to_prove, results):
        if result is True:
            continue
        if kind != "register":
            raise SystemExit(f"eco: {kind} {name} {'changes' if result is False else 'was not proved'}")
        say(f"register {name} {'differs on a rare input' if result is False else 'was not proved, so is grafted'}")
        changed.append(name)
    changed.sort()

    def equal(net_new, net_old, invert=False):
        return PROVER.equal(net_new, net_old, invert) is True

    say(f"{len(changed)} registers change their data input: " + " ".join(changed))
    say(f"{len(added)} registers are new: " + " ".join(added))

    # Graft each changed cone, reusing every old net that carries the same function
    commands = []
    new_cells = []
    mapped = {}
    reused = []
    counter = [0]

    # A new cell, named by number, drives a net of its name and _y
    def add_cell(master, inputs, output_pin, why):
        counter[0] += 1
        name = f"{args.prefix}{counter[0]}"
        output = f"{name}_y"
        commands.append(f"eco_net {output}")
        connections = " ".join(f"{pin} {net}" for pin, net in inputs.items())
        commands.append(f"eco_cell {name} {master} {{{connections} {output_pin} {output}}}")
        new_cells.append((name, master, why))
        return output

    def location(cell):
        return cell["x"], cell["y"]

    # The first few nets by distance of their driver, nearest first
    def distance(net, anchor):
        name, _ = old.driver[net]
        if name == "port":
            return math.inf
        cell = old.cells[name]
        return abs(cell["x"] - anchor[0]) + abs(cell["y"] - anchor[1])

    def closest(nets, anchor, count=8):
        return sorted(nets, key=lambda net: (distance(net, anchor), net))[:count]

    def graft(net, anchor):
        if net in mapped:
            return mapped[net]
        variable = sim_new.source(net)
        if variable is not None:
            name, pin = new.driver[net]
            if name == "port":
                result = old.ports[pin][1]
            elif variable.startswith("reg:"):
                register = register_name(name)
                if register in added:
                    result = f"{args.prefix}q_{register.replace('/', '_')}"
                else:
                    result = old_registers[register]["pins"][pin]
            else:
                old_cell = old.cells.get(name)
                if old_cell is None or old_cell["pins"].get(pin, "-") == "-":
                    raise SystemExit(f"eco: {name}/{pin} has no counterpart in the routed netlist")
                result = old_cell["pins"][pin]
            mapped[net] = result
            return result
        signature = sim_new.signature(net)
        mask = (1 << WIDTH) - 1
        candidates = [n for n in closest(old_by_signature.get(signature, []), anchor) if equal(net, n)][:1]
        if candidates:
            result = candidates[0]
            reused.append((net, result))
            mapped[net] = result
            return result
        inverse = [n for n in closest(old_by_signature.get(signature ^ mask, []), anchor)
                   if equal(net, n, invert=True)][:1]
        cell, (pins, _) = sim_new.gate(net)
        if inverse and len(pins) > 1:
            source = inverse[0]
            result = add_cell("INVx1_ASAP7_75t_R", {"A": source}, "Y", f"inverse of {source}")
            reused.append((net, "~" + source))
            mapped[net] = result
            return result
        if len(pins) == 1 and sim_new.source(cell["pins"][pins[0]]) in added_outputs \
                and library[cell["master"]]["outputs"][new.driver[net][1]].strip() == f"!{pins[0]}":
            mapped[net] = value_of(sim_new.source(cell["pins"][pins[0]]))
            return mapped[net]
        inputs = {pin: graft(cell["pins"][pin], anchor) for pin in pins}
        result = add_cell(cell["master"], inputs, new.driver[net][1], f"copy of {cell['name']}")
        mapped[net] = result
        return result

    # A register whose new input is its old one, or'ed with a new register's
    # value under a condition that an old net already carries, takes one AO21
    mask = (1 << WIDTH) - 1
    added_outputs = {f"reg:{name}/QN": f"{args.prefix}q_{name.replace('/', '_')}" for name in added}
    for output in added_outputs.values():
        commands.append(f"eco_net {output}")
    inverted = {}

    def value_of(name):
        if name not in added_outputs:
            return None
        if name not in inverted:
            inverted[name] = add_cell("INVx1_ASAP7_75t_R", {"A": added_outputs[name]}, "Y",
                                      f"value of {name[4:-3]}")
        return inverted[name]

    def side_inputs(net, variable):
        found = []
        seen = set()
        stack = [net]
        while stack:
            top = stack.pop()
            if top in seen or sim_new.source(top) is not None:
                continue
            seen.add(top)
            cell, (pins, _) = sim_new.gate(top)
            for pin in pins:
                input_net = cell["pins"][pin]
                if variable in sim_new.support(input_net):
                    stack.append(input_net)
                else:
                    found.append(input_net)
        return list(dict.fromkeys(found))

    def rectify(name, register):
        anchor = location(register)
        net_new = new_registers[name]["pins"]["D"]
        net_old = register["pins"]["D"]
        variables_new = [v for v in sim_new.support(net_new) if v in added_outputs]
        if len(variables_new) != 1:
            return None
        variable = variables_new[0]
        signatures = []
        for forced in (0, mask):
            assign = lambda v, forced=forced: forced if v == variable else variables.get(v)
            signatures.append(sim_new.value(net_new, assign, {}, mask))
        old_signature = sim_old.signature(net_old)
        # the register's value is the complement of its QN
        for invert, (when_on, when_off) in ((True, (signatures[0], signatures[1])),
                                            (False, (signatures[1], signatures[0]))):
            if when_off != old_signature:
                continue
            needed = when_on & ~old_signature
            # Conditions from the new cone: the inputs beside the new value on
            # its way to the register, where the routed netlist has them too
            # (as nets or their complements), and which cover what it adds
            covering = []
            for side in side_inputs(net_new, variable):
                signature = sim_new.signature(side)
                for inverse, value in ((False, signature), (True, signature ^ mask)):
                    if value & needed != needed:
                        continue
                    for net in closest(old_by_signature.get(signature, []), anchor, 2):
                        covering.append((net, inverse, value))
            covering.sort(key=lambda item: (item[1], bin(item[2]).count("1"), item[0]))
            covering = list(dict.fromkeys(covering))[:40]
            trials = [[item] for item in covering if item[2] & ~when_on == 0][:8]
            pairs = [(a, b) for index, a in enumerate(covering) for b in covering[index + 1:]
                     if a[2] & b[2] & ~when_on == 0]
            pairs.sort(key=lambda pair: (pair[0][1] + pair[1][1], bin(pair[0][2] & pair[1][2]).count("1")))
            trials += [list(pair) for pair in pairs[:200]]
            found = None
            for trial in trials:
                if PROVER.equal_or_and(net_new, variable, invert, [(net, inv) for net, inv, _ in trial],
                                       net_old) is True:
                    found = trial
                    break
            if found is None:
                continue
            terms = []
            for net, inverse, _ in found:
                if inverse:
                    terms.append(add_cell("INVx1_ASAP7_75t_R", {"A": net}, "Y", f"inverse of {net}"))
                else:
                    terms.append(net)
            found = terms
            select = value_of(variable) if invert else added_outputs[variable]
            why = f"old input of {register['name']}, or the new register's value where {' and '.join(found)}"
            if len(found) == 1:
                return add_cell("AO21x1_ASAP7_75t_R", {"A1": select, "A2": found[0], "B": net_old}, "Y", why)
            return add_cell("AO31x2_ASAP7_75t_R", {"A1": select, "A2": found[0], "A3": found[1], "B": net_old},
                            "Y", why)
        return None

    for name in changed:
        register = old_registers[name]
        data = rectify(name, register)
        if data is None:
            data = graft(new_registers[name]["pins"]["D"], location(register))
        commands.append(f"eco_reconnect {{{register['name']}}} D {data}")
        say(f"{register['name']}/D now {data} (was {register['pins']['D']})")
    for name in added:
        anchor = old_registers[anchors[name]]
        data = graft(new_registers[name]["pins"]["D"], location(anchor))
        output = added_outputs[f"reg:{name}/QN"]
        commands.append(f"eco_register {{{new_registers[name]['name']}}} {{{anchor['name']}}} {data} {output}")
        say(f"new register {new_registers[name]['name']} beside {anchor['name']}, D {data}, QN {output}")

    say(f"{len(new_cells)} logic cells added:")
    for name, master, why in new_cells:
        say(f"  {name} {master} ({why})")
    say(f"{len(reused)} nets of the routed netlist reused:")
    for net, result in reused:
        say(f"  {net} -> {result}")

    with open(args.patch, "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py; do not edit\n")
        handle.write("\n".join(commands) + "\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
