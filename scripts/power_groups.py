#!/usr/bin/env python3
"""Power of a level by group, from sign-off's instance power."""

# Sign-off's power run gives each instance's power but no groups. The clock
# group here is what the clock ports reach through buffers, inverters and
# clock gates in the routed netlist; a register, macro or block that a clock
# reaches ends the trace. A hardened block counts with its own run's groups.

import argparse
import csv
import json
import re
import sys
from collections import defaultdict

GROUPS = ["macro", "clock", "sequential", "combinational"]
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},\s]+)\s*\)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
PASSING = {"A": "Y", "CLK": "GCLK"}


def fail(message):
    print(f"power-groups: FAIL {message}")
    sys.exit(1)


def read_netlist(path):
    """Each instance's cell and single-net pins, and each net's loads."""
    with open(path) as stream:
        text = stream.read()
    cells = {}
    pins = {}
    loads = defaultdict(list)
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = name.strip().lstrip("\\")
        cells[name] = cell
        pins[name] = {}
        for pin, net in PIN.findall(body):
            net = net.strip().lstrip("\\")
            pins[name][pin] = net
            loads[net].append((name, pin))
    if not cells:
        fail(f"{path} holds no instances")
    return cells, pins, loads


def clock_instances(cells, pins, loads, ports):
    """Buffers, inverters and clock gates that the clock ports reach."""
    found = set()
    queue = list(ports)
    seen = set(queue)
    while queue:
        net = queue.pop()
        for name, pin in loads.get(net, []):
            cell = cells[name]
            passes = (pin == "A" and re.match(r"^(BUF|INV|HB|CKINV)", cell)) or (pin == "CLK" and cell.startswith("ICG"))
            if not passes:
                continue
            found.add(name)
            output = pins[name].get(PASSING[pin])
            if output and output not in seen:
                seen.add(output)
                queue.append(output)
    return found


def group_power(power, cells, clocks, blocks):
    """Milliwatts of each group, with blocks at their own groups."""
    totals = dict.fromkeys(GROUPS, 0.0)
    own = dict.fromkeys(GROUPS, 0.0)
    counts = defaultdict(int)
    with open(power, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if reader.fieldnames is None or not {"instance", "cell", "total_w"} <= set(reader.fieldnames):
            fail(f"{power} has no instance, cell and total_w columns")
        for row in reader:
            name = row["instance"].replace("\\", "")
            cell = row["cell"]
            if cell in blocks:
                counts[cell] += 1
                for group in GROUPS:
                    totals[group] += blocks[cell][group]
                continue
            watts = float(row["total_w"]) * 1000.0
            if name not in cells:
                if watts != 0.0:
                    fail(f"{name} of {power} draws power but is not in the netlist")
                continue
            if cell.startswith("fakeram"):
                group = "macro"
            elif name in clocks:
                group = "clock"
            elif SEQUENTIAL.match(cell):
                group = "sequential"
            else:
                group = "combinational"
            totals[group] += watts
            own[group] += watts
    return totals, own, dict(counts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist of the level")
    parser.add_argument("--power", required=True, help="instances.tsv of the level's sign-off power run")
    parser.add_argument("--clock", action="append", required=True, help="clock port")
    parser.add_argument("--block", action="append", default=[], help="CELL=JSON: a block's groups from this script")
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True, help="JSON of the groups")
    arguments = parser.parse_args()

    blocks = {}
    for pair in arguments.block:
        cell, _, path = pair.partition("=")
        with open(path) as stream:
            blocks[cell] = json.load(stream)["groups_mw"]

    print(f"power-groups: reading {arguments.netlist}")
    cells, pins, loads = read_netlist(arguments.netlist)
    print(f"power-groups: {len(cells)} instances")
    clocks = clock_instances(cells, pins, loads, arguments.clock)
    if not clocks:
        fail(f"no clock buffer found from {', '.join(arguments.clock)}")
    totals, own, counts = group_power(arguments.power, cells, clocks, blocks)
    for cell in blocks:
        if counts.get(cell, 0) == 0:
            fail(f"no instance of {cell} in {arguments.power}")

    summary = {"level": arguments.level, "clock_instances": len(clocks), "blocks": counts,
               "groups_mw": {group: round(totals[group], 3) for group in GROUPS},
               "total_mw": round(sum(totals.values()), 3),
               "own_groups_mw": {group: round(own[group], 3) for group in GROUPS},
               "own_mw": round(sum(own.values()), 3)}
    with open(arguments.out, "w") as stream:
        json.dump(summary, stream, indent=2)
    line = ", ".join(f"{group} {totals[group]:.2f}" for group in GROUPS)
    if counts:
        own_line = ", ".join(f"{group} {own[group]:.2f}" for group in GROUPS)
        print(f"power-groups: {arguments.level} own cells {summary['own_mw']:.2f} mW: {own_line} mW")
    print(f"power-groups: {arguments.level} {summary['total_mw']:.2f} mW: {line} mW "
          f"({len(clocks)} clock instances{''.join(f', {n} x {c}' for c, n in counts.items())})")


if __name__ == "__main__":
    main()
