#!/usr/bin/env python3
"""Static drop of the whole engine, solved flat across the top and its shards."""

# The top's own analyses see a shard only through its abstract. Here every
# shard's grid, cells and macros go into one flat DEF with the top's, so that
# the solver sees the whole path from the bumps to each cell. Signal nets are
# left out. Each instance draws what its own level's sign-off power run gave
# it, and all eight shards draw the shard run's figures. The shards' pin
# shapes are not copied, because their own M7 straps cover them.
#
# doc/images/rse_engine_VDD_ir.png and rse_engine_VSS_ir.png are copies of
# the maps that the ir-flat-rse_top target draws from this script's output.

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import time
import tomllib

from ir_spread import OHMS, tcl_list

# x' = a x + b y, y' = c x + d y for each DEF orientation
ORIENTS = {
    "N": (1, 0, 0, 1), "W": (0, -1, 1, 0), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FW": (0, -1, -1, 0), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0),
}
NAMES = {matrix: name for name, matrix in ORIENTS.items()}
SECTIONS = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS")
WIRE_STARTS = ("ROUTED", "FIXED", "COVER", "SHIELD", "RECT", "POLYGON", "VIA")
PHYSICAL = re.compile(r"(FILLER|DECAP|TAP)", re.I)
GROUNDS = ("VSS",)


def fail(message):
    print(f"ir-flat: FAIL {message}")
    sys.exit(1)


def compose(outer, inner):
    a, b, c, d = outer
    e, f, g, h = inner
    return (a * e + b * g, a * f + b * h, c * e + d * g, c * f + d * h)


def apply(matrix, x, y):
    a, b, c, d = matrix
    return a * x + b * y, c * x + d * y


class Placement:
    """A level's place in the flat die: orientation, then offset."""

    def __init__(self, matrix=ORIENTS["N"], dx=0, dy=0):
        self.matrix, self.dx, self.dy = matrix, dx, dy

    def point(self, x, y):
        x, y = apply(self.matrix, x, y)
        return x + self.dx, y + self.dy

    def box(self, llx, lly, urx, ury):
        xa, ya = self.point(llx, lly)
        xb, yb = self.point(urx, ury)
        return min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb)


class Design:
    """The parts of a routed DEF that the grid solver needs."""

    def __init__(self, path, rails):
        self.path = path
        self.rails = rails
        self.units = None
        self.die = None
        self.vias = {}
        self.components = []
        self.pins = {}
        self.wiring = {}
        self.read()

    def read(self):
        section = None
        words = []
        number = 0
        try:
            stream = open(self.path)
        except OSError as error:
            fail(f"cannot read {self.path}: {error}")
        try:
            with stream:
                for number, line in enumerate(stream, 1):
                    head = line.split(None, 2)
                    if not head:
                        continue
                    if section is None:
                        if head[0] == "UNITS":
                            self.units = int(line.split()[3])
                        elif head[0] == "DIEAREA":
                            numbers = [int(word) for word in line.split() if re.fullmatch(r"-?\d+", word)]
                            self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                        elif head[0] in SECTIONS:
                            section, words = head[0], []
                        continue
                    if head[0] == "END" and len(head) > 1 and head[1].strip() == section:
                        if words:
                            fail(f"{self.path}: {section} ends inside a statement at line {number}")
                        section = None
                        continue
                    for word in line.split():
                        if word == ";":
                            getattr(self, "take_" + section.lower())(words)
                            words = []
                        else:
                            words.append(word)
        except (ValueError, IndexError) as error:
            fail(f"{self.path}: line {number} cannot be read ({error})")
        if section is not None:
            fail(f"{self.path} ends inside {section}")
        if self.units is None or self.die is None:
            fail(f"{self.path} has no UNITS or DIEAREA")
        for rail in self.rails:
            if not self.wiring.get(rail):
                fail(f"{self.path} has no wiring on the special net {rail}")
        if not self.components:
            fail(f"{self.path} has no components")

    def take_vias(self, words):
        if words[0] != "-":
            fail(f"{self.path}: a via definition does not begin with '-': {' '.join(words[:6])}")
        self.vias[words[1]] = words[2:]

    def take_components(self, words):
        if words[0] != "-" or len(words) < 3:
            fail(f"{self.path}: a component cannot be read: {' '.join(words[:8])}")
        name, cell = words[1], words[2]
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                if orient not in ORIENTS:
                    fail(f"{self.path}: {name} has the orientation {orient}")
                self.components.append((name, cell, word, x, y, orient))
                return
        fail(f"{self.path}: {name} is not placed")

    def take_pins(self, words):
        if "NET" not in words:
            return
        net = words[words.index("NET") + 1]
        if net not in self.rails:
            return
        ports = [[[], None]]
        index = 0
        while index < len(words):
            word = words[index]
            following = words[index + 1] if index + 1 < len(words) else None
            if word == "+" and following == "PORT":
                if ports[-1][0]:
                    ports.append([[], None])
                index += 2
            elif word == "+" and following == "LAYER":
                layer = words[index + 2]
                index += 3
                while words[index] != "(":
                    index += 1
                llx, lly, urx, ury = (int(words[index + 1]), int(words[index + 2]), int(words[index + 5]), int(words[index + 6]))
                ports[-1][0].append((layer, llx, lly, urx, ury))
                index += 8
            elif word == "+" and following in ("POLYGON", "VIA"):
                fail(f"{self.path}: the supply pin of {net} has a {following}, which is not read")
            elif word == "+" and following in ("PLACED", "FIXED", "COVER"):
                ports[-1][1] = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
                index += 7
            else:
                index += 1
        for shapes, place in ports:
            if shapes and place is None:
                fail(f"{self.path}: a port of the supply pin of {net} is not placed")
            if shapes:
                self.pins.setdefault(net, []).append((shapes, place))

    def take_specialnets(self, words):
        net = words[1]
        if net not in self.rails:
            return
        for index in range(2, len(words) - 1):
            if words[index] == "+" and words[index + 1] in WIRE_STARTS:
                self.wiring.setdefault(net, []).extend(words[index:])
                return

    def pin_rects(self, net):
        """The supply pin's shapes in the die's coordinates."""
        rects = []
        for shapes, (x, y, orient) in self.pins.get(net, []):
            place = Placement(ORIENTS[orient], x, y)
            for layer, *box in shapes:
                rects.append((layer, *place.box(*box)))
        return rects


def via_rects(definition, name, path):
    """The shapes of a via definition, each (layer, llx, lly, urx, ury)."""
    rects = []
    if "VIARULE" in definition:
        values = {}
        for index, word in enumerate(definition):
            if word == "+" and index + 1 < len(definition):
                values[definition[index + 1]] = definition[index + 2:index + 8]
        for key in ("PATTERN",):
            if key in values:
                fail(f"{path}: via {name} has a {key}, which is not read")
        width, height = (int(value) for value in values["CUTSIZE"][:2])
        bottom, cut, top = values["LAYERS"][:3]
        space_x, space_y = (int(value) for value in values["CUTSPACING"][:2])
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in values["ENCLOSURE"][:4])
        rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"])[:2])
        origin_x, origin_y = (int(value) for value in values.get("ORIGIN", ["0", "0"])[:2])
        shift = [int(value) for value in values.get("OFFSET", ["0"] * 4)[:4]]
        span_x = columns * width + (columns - 1) * space_x
        span_y = rows * height + (rows - 1) * space_y
        left, low = origin_x - span_x // 2, origin_y - span_y // 2
        for row in range(rows):
            for column in range(columns):
                x = left + column * (width + space_x)
                y = low + row * (height + space_y)
                rects.append((cut, x, y, x + width, y + height))
        for layer, (grow_x, grow_y), (move_x, move_y) in (
                (bottom, (bottom_x, bottom_y), shift[0:2]), (top, (top_x, top_y), shift[2:4])):
            rects.append((layer, left - grow_x + move_x, low - grow_y + move_y,
                          left + span_x + grow_x + move_x, low + span_y + grow_y + move_y))
        return rects
    index = 0
    while index < len(definition):
        if definition[index] == "+" and definition[index + 1] == "RECT":
            layer = definition[index + 2]
            index += 3
            if definition[index] == "+" and definition[index + 1] == "MASK":
                index += 3
            rects.append((layer, int(definition[index + 1]), int(definition[index + 2]),
                          int(definition[index + 5]), int(definition[index + 6])))
            index += 8
        elif definition[index] == "+" and definition[index + 1] == "POLYGON":
            fail(f"{path}: via {name} has a polygon, which is not read")
        else:
            index += 1
    if not rects:
        fail(f"{path}: via {name} has no shapes that can be read")
    return rects


class Vias:
    """The flat DEF's via definitions: the top's, and the shards' in each orientation."""

    def __init__(self, top):
        self.definitions = dict(top.vias)
        self.names = {}

    def name(self, design, via, matrix):
        key = (design.path, via, matrix)
        if key in self.names:
            return self.names[key]
        if via not in design.vias:
            if matrix != ORIENTS["N"]:
                fail(f"{design.path}: via {via} is not defined in the DEF and cannot be turned")
            self.names[key] = via
            return via
        definition = design.vias[via]
        if matrix != ORIENTS["N"]:
            definition = []
            for layer, *box in via_rects(design.vias[via], via, design.path):
                llx, lly, urx, ury = Placement(matrix).box(*box)
                definition += ["+", "RECT", layer, "(", str(llx), str(lly), ")", "(", str(urx), str(ury), ")"]
        flat = via if matrix == ORIENTS["N"] else f"{via}_{NAMES[matrix]}"
        while flat in self.definitions and self.definitions[flat] != definition:
            flat += "_shard"
        self.definitions[flat] = definition
        self.names[key] = flat
        return flat

    def write(self, stream):
        stream.write(f"VIAS {len(self.definitions)} ;\n")
        for name, definition in self.definitions.items():
            stream.write(f"    - {name} {' '.join(definition)} ;\n")
        stream.write("END VIAS\n")


def place_wiring(words, design, place, vias):
    """The special wiring of a level, moved to its place in the flat die."""
    out = []
    last = (0, 0)
    index = 0
    while index < len(words):
        word = words[index]
        if word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = (x, y)
            x, y = place.point(x, y)
            out += ["(", str(x), str(y), *values[2:3], ")"]
            index = end + 1
            if index < len(words) and words[index] not in ("(", ")", "+", "NEW", "MASK", "DO"):
                via = words[index]
                matrix = place.matrix
                index += 1
                if index < len(words) and words[index] in ORIENTS:
                    matrix = compose(matrix, ORIENTS[words[index]])
                    index += 1
                out.append(vias.name(design, via, matrix))
            continue
        if word in ("DO", "MASK") and place.matrix != ORIENTS["N"]:
            fail(f"{design.path}: special wiring with {word} cannot be turned")
        if word == "NEW":
            last = (0, 0)
        elif word == "+" and words[index + 1] == "VIA":
            via = words[index + 2]
            matrix = place.matrix
            skip = 3
            if words[index + 3] in ORIENTS:
                matrix = compose(matrix, ORIENTS[words[index + 3]])
                skip = 4
            out += ["+", "VIA", vias.name(design, via, matrix)]
            index += skip
            continue
        elif word == "+" and words[index + 1] == "RECT":
            if words[index + 3] != "(":
                fail(f"{design.path}: a rectangle in special wiring cannot be read: {' '.join(words[index:index + 6])}")
            box = place.box(*(int(words[index + offset]) for offset in (4, 5, 8, 9)))
            out += ["+", "RECT", words[index + 2], "(", str(box[0]), str(box[1]), ")", "(", str(box[2]), str(box[3]), ")"]
            index += 11
            continue
        elif word == "+" and words[index + 1] == "POLYGON":
            fail(f"{design.path}: special wiring has a polygon, which is not read")
        elif word == "+" and words[index + 1] in ("USE", "WEIGHT", "SOURCE", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE"):
            index += 3
            continue
        elif word == "+" and words[index + 1] == "PROPERTY":
            fail(f"{design.path}: special net properties are not read")
        out.append(word)
        index += 1
    return out


def write_wiring(stream, words):
    line = []
    for index, word in enumerate(words):
        if line and (word == "NEW" or (word == "+" and index + 1 < len(words) and words[index + 1] in WIRE_STARTS)):
            stream.write("      " + " ".join(line) + "\n")
            line = []
        line.append(word)
    if line:
        stream.write("      " + " ".join(line) + "\n")


def read_sizes(lefs):
    """Each macro's size in microns from the LEFs."""
    sizes = {}
    macro = None
    for path in lefs:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_power(path):
    """{instance: (cell, watts)} from a sign-off power run's instances.tsv."""
    power = {}
    try:
        stream = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if reader.fieldnames is None or not {"instance", "cell", "total_w"} <= set(reader.fieldnames):
            fail(f"{path} has no instance, cell and total_w columns")
        for row in reader:
            try:
                power[row["instance"].replace("\\", "")] = (row["cell"], float(row["total_w"]))
            except (TypeError, ValueError):
                fail(f"{path} has a line that cannot be read: {row}")
    if not power:
        fail(f"{path} holds no instances")
    return power


def flatten(arguments, rails, sizes, out):
    """Write the flat DEF; return {instance: (cell, level)} and the shard placements."""
    print(f"ir-flat: reading {arguments.def_file}")
    top = Design(arguments.def_file, rails)
    print(f"ir-flat: reading {arguments.block_def}")
    block = Design(arguments.block_def, rails)
    if top.units != block.units:
        fail(f"the top's DEF has {top.units} units a micron and the shard's {block.units}")
    scale = top.units

    shards = [component for component in top.components if component[1] == arguments.block]
    if not shards:
        fail(f"{arguments.def_file} holds no instance of {arguments.block}")
    places = {}
    for name, _, _, x, y, orient in shards:
        matrix = ORIENTS[orient]
        llx, lly, _, _ = Placement(matrix).box(*block.die)
        places[name.replace("\\", "")] = Placement(matrix, x - llx, y - lly)
    print(f"ir-flat: {len(shards)} shards: {', '.join(sorted(places))}")

    # Place the components
    vias = Vias(top)
    instances = {}
    lines = []
    for name, cell, status, x, y, orient in top.components:
        if cell == arguments.block:
            continue
        if cell not in sizes:
            fail(f"{arguments.def_file}: {name} is a {cell}, which no LEF given defines")
        instances[name.replace("\\", "")] = (cell, "top")
        lines.append(f"    - {name} {cell} + {status} ( {x} {y} ) {orient} ;\n")
    for shard, place in sorted(places.items()):
        for name, cell, status, x, y, orient in block.components:
            if cell not in sizes:
                fail(f"{arguments.block_def}: {name} is a {cell}, which no LEF given defines")
            width, height = (round(value * scale) for value in sizes[cell])
            if ORIENTS[orient][1]:
                width, height = height, width
            box = place.box(x, y, x + width, y + height)
            turned = NAMES[compose(place.matrix, ORIENTS[orient])]
            flat = f"{shard}/{name}"
            instances[flat.replace("\\", "")] = (cell, shard)
            lines.append(f"    - {flat} {cell} + {status} ( {box[0]} {box[1]} ) {turned} ;\n")

    # Join the grids
    wiring = {}
    for rail in rails:
        words = place_wiring(top.wiring[rail], top, Placement(), vias)
        for layer, llx, lly, urx, ury in top.pin_rects(rail):
            words += ["+", "ROUTED", "+", "RECT", layer, "(", str(llx), str(lly), ")", "(", str(urx), str(ury), ")"]
        for shard, place in sorted(places.items()):
            words += place_wiring(block.wiring[rail], block, place, vias)
        wiring[rail] = words

    # Feed each rail at the bumps alone
    sources = {}
    for rail, points in arguments.sources.items():
        for layer, x, y in points:
            sources.setdefault(rail, []).append((layer, round(x * scale), round(y * scale)))
    half = round(1.0 * scale)

    path = os.path.join(out, "flat.def")
    print(f"ir-flat: writing {path}: {len(lines)} components")
    with open(path, "w") as stream:
        stream.write(f"VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN rse_engine ;\n")
        stream.write(f"UNITS DISTANCE MICRONS {scale} ;\nDIEAREA ( {top.die[0]} {top.die[1]} ) ( {top.die[2]} {top.die[3]} ) ;\n")
        vias.write(stream)
        stream.write(f"COMPONENTS {len(lines)} ;\n")
        stream.writelines(lines)
        stream.write("END COMPONENTS\n")
        stream.write(f"PINS {len(rails)} ;\n")
        for rail in rails:
            use = "GROUND" if rail in GROUNDS else "POWER"
            stream.write(f"    - {rail} + NET {rail} + SPECIAL + DIRECTION INOUT + USE {use}\n")
            for layer, x, y in sources[rail]:
                stream.write(f"      + PORT + LAYER {layer} ( {-half} {-half} ) ( {half} {half} ) + FIXED ( {x} {y} ) N\n")
            stream.write("      ;\n")
        stream.write("END PINS\n")
        stream.write(f"SPECIALNETS {len(rails)} ;\n")
        for rail in rails:
            use = "GROUND" if rail in GROUNDS else "POWER"
            stream.write(f"    - {rail} ( PIN {rail} ) ( * {rail} ) + USE {use}\n")
            write_wiring(stream, wiring[rail])
            stream.write("      ;\n")
        stream.write("END SPECIALNETS\nEND DESIGN\n")
    return path, instances, sorted(places)


def assign_power(arguments, instances, shards):
    """Each flat instance's watts at the virus power, from its own level's run."""
    top = read_power(arguments.power)
    block = read_power(arguments.block_power)
    watts = {}
    missing = []
    for name, (cell, watt) in top.items():
        if cell == arguments.block:
            continue
        if name not in instances:
            missing.append(name)
        watts[name] = watt
    for shard in shards:
        for name, (cell, watt) in block.items():
            flat = f"{shard}/{name}"
            if flat not in instances:
                missing.append(flat)
            watts[flat] = watt
    if missing:
        fail(f"{len(missing)} instances of the power runs are not in the layouts, such as {', '.join(missing[:3])}")
    unpowered = [name for name, (cell, level) in instances.items() if name not in watts and not PHYSICAL.match(cell)]
    top_watts = sum(watt for name, (cell, watt) in top.items() if cell != arguments.block)
    block_watts = sum(watt for cell, watt in block.values())
    print(f"ir-flat: power at the virus window: top's own {top_watts * 1e3:.3f} mW, each shard {block_watts * 1e3:.3f} mW, "
          f"engine {(top_watts + len(shards) * block_watts) * 1e3:.3f} mW; {len(unpowered)} cells with no power figure")
    if unpowered:
        fail(f"{len(unpowered)} cells have no power figure, such as {', '.join(unpowered[:3])}")
    return watts, {"top_mw": round(top_watts * 1e3, 4), "shard_mw": round(block_watts * 1e3, 4),
                   "engine_mw": round((top_watts + len(shards) * block_watts) * 1e3, 4)}


def solve(arguments, rail, flat_def, out):
    """Solve one rail; return the log's figures, time and memory."""
    voltage_file = os.path.join(out, f"{rail}.voltage.csv")
    if os.path.exists(voltage_file):
        os.remove(voltage_file)
    script = os.path.join(out, f"{rail}.tcl")
    with open(script, "w") as stream:
        stream.write(f"""# Flat static drop of {rail}, written by scripts/ir_flat.py
foreach lef {tcl_list(arguments.lef)} {{ read_lef $lef }}
read_def {flat_def}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Take the kit's resistances
foreach {{layer ohms}} {{{' '.join(f'{k} {v}' for k, v in OHMS.items())}}} {{
  set found [$tech findLayer $layer]
  if {{$found ne "NULL"}} {{ $found setResistance $ohms }}
}}
foreach net [$block getNets] {{
  if {{[$net getSigType] eq "POWER"}} {{ set_pdnsim_net_voltage -net [$net getName] -voltage {arguments.supply} }}
  if {{[$net getSigType] eq "GROUND"}} {{ set_pdnsim_net_voltage -net [$net getName] -voltage 0 }}
}}

# Set each instance's power
source {os.path.join(out, "power.tcl")}
set count 0
foreach inst [$block getInsts] {{
  set name [string map {{\\\\ {{}}}} [$inst getName]]
  if {{[dict exists $watts $name]}} {{
    psm::set_inst_power $inst [sta::cmd_scene] [expr {{[dict get $watts $name] * {arguments.scale}}}]
    incr count
  }}
}}
puts "ir-flat: instances [llength [$block getInsts]], power set on $count"

# Count the network as it is built
set_debug_level PSM stats 1
set_debug_level PSM timer 1
analyze_power_grid -net {rail} -voltage_file {voltage_file}
""")
    log = os.path.join(out, f"{rail}.log")
    usage = os.path.join(out, f"{rail}.time")
    print(f"ir-flat: solving {rail} at {arguments.scale:g} times the virus power, log in {log}")
    environment = dict(os.environ, OMP_NUM_THREADS=str(arguments.threads))
    start = time.time()
    with open(log, "w") as stream:
        status = subprocess.run([arguments.time, "-v", "-o", usage, arguments.openroad, "-no_splash", "-exit",
                                 "-threads", str(arguments.threads), script],
                                stdout=stream, stderr=subprocess.STDOUT, env=environment).returncode
    seconds = time.time() - start
    with open(log) as stream:
        text = stream.read()
    figures = {"seconds": round(seconds, 1)}
    if os.path.exists(usage):
        with open(usage) as stream:
            usage_text = stream.read()
        match = re.search(r"Maximum resident set size \(kbytes\): (\d+)", usage_text)
        if match:
            figures["peak_memory_gb"] = round(int(match.group(1)) / 1048576, 2)
    for key, pattern in (("instances", r"ir-flat: instances (\d+)"), ("instances_with_power", r"power set on (\d+)"),
                         ("nodes", r"Total nodes: (\d+)"), ("resistors", r"Total connections: (\d+)"),
                         ("matrix_nodes", r"Nodes in matrix: (\d+)")):
        match = re.search(pattern, text)
        if match:
            figures[key] = int(match.group(1))
    errors = re.findall(r"^\[ERROR [^\n]*", text, re.M)
    if status != 0 or errors or not os.path.exists(voltage_file) or "peak_memory_gb" not in figures:
        reason = errors[0] if errors else f"exit {status}"
        fail(f"the solver stopped on {rail} ({reason}) after {seconds:.0f} s, "
             f"peak {figures.get('peak_memory_gb', '?')} GB, log in {log}")
    if "All shapes on net" not in text:
        fail(f"{rail}: the solver did not find every shape connected, log in {log}")
    print(f"ir-flat: {rail} solved in {seconds:.0f} s, peak {figures['peak_memory_gb']} GB, "
          f"{figures.get('nodes', '?')} nodes, {figures.get('resistors', '?')} resistors")
    return voltage_file, figures


def worst_instances(path, ground, supply, instances, watts):
    """The worst drop among the cells that draw current: in all, in the shards, in the top, in each shard."""
    worst = {}
    seen = set()
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        for row in reader:
            name = row["Instance"].replace("\\", "")
            seen.add(name)
            if name not in instances:
                fail(f"{path} names {name}, which is not in the flat layout")
            cell, level = instances[name]
            if PHYSICAL.match(cell):
                continue
            try:
                volts = float(row["Voltage"])
            except ValueError:
                fail(f"{path} has a voltage that cannot be read: {row}")
            drop = volts if ground else supply - volts
            entry = (drop, name, cell, float(row["X location"]), float(row["Y location"]))
            for key in ("engine", "shards" if level != "top" else "top", level):
                if key not in worst or drop > worst[key][0]:
                    worst[key] = entry
    unsolved = [name for name, watt in watts.items() if watt > 0 and name not in seen]
    if unsolved or "engine" not in worst:
        fail(f"{path} leaves out {len(unsolved)} instances that draw current, such as {', '.join(unsolved[:3])}")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed top")
    parser.add_argument("--block", default="rse_shard", help="the hardened block's cell")
    parser.add_argument("--block-def", required=True, help="the routed block")
    parser.add_argument("--power", required=True, help="instances.tsv of the top's sign-off power run")
    parser.add_argument("--block-power", required=True, help="instances.tsv of the block's sign-off power run")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro abstracts")
    parser.add_argument("--config", required=True, help="sign-off configuration with [power.sources]")
    parser.add_argument("--limits", action="append", required=True,
                        help="each level's limits file; the engine's limit is the sum of their ir_drop_pct")
    parser.add_argument("--limit-pct", type=float, help="the engine's limit at the scaled power instead, percent")
    parser.add_argument("--supply", type=float, default=0.63, help="supply at the slow corner, volts")
    parser.add_argument("--scale", type=float, default=1.25, help="power multiple the rails are solved at")
    parser.add_argument("--rail", action="append", help="solve only this rail (default: each rail of [power.sources])")
    parser.add_argument("--out", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--time", default="/usr/bin/time", help="GNU time, for the peak memory")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    # Read the feed points and the limit
    try:
        with open(arguments.config, "rb") as stream:
            arguments.sources = tomllib.load(stream).get("power", {}).get("sources", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {arguments.config}: {error}")
    if not arguments.sources:
        fail(f"{arguments.config} has no [power.sources]")
    shares = []
    for path in arguments.limits:
        try:
            with open(path, "rb") as stream:
                value = tomllib.load(stream).get("limits", {}).get("ir_drop_pct")
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail(f"cannot read {path}: {error}")
        if not isinstance(value, (int, float)) or value <= 0:
            fail(f"{path} gives no ir_drop_pct")
        shares.append(value)
    limit = arguments.limit_pct if arguments.limit_pct is not None else round(sum(shares) * arguments.scale, 6)
    rails = sorted(arguments.rail or arguments.sources)
    for rail in rails:
        if rail not in arguments.sources:
            fail(f"{rail} has no feed points in {arguments.config}")
    for path in [arguments.def_file, arguments.block_def, arguments.power, arguments.block_power, *arguments.lef]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    for tool in (arguments.time,):
        if not os.access(tool, os.X_OK):
            fail(f"{tool} is missing")
    print(f"ir-flat: limit {limit:g}% of {arguments.supply:g} V per rail at {arguments.scale:g} times the virus power")

    # Build the flat layout and its power
    out = arguments.out
    os.makedirs(out, exist_ok=True)
    sizes = read_sizes(arguments.lef)
    flat_def, instances, shards = flatten(arguments, sorted(arguments.sources), sizes, out)
    watts, power = assign_power(arguments, instances, shards)
    with open(os.path.join(out, "power.tcl"), "w") as stream:
        stream.write("set watts [dict create]\n")
        for name, value in sorted(watts.items()):
            stream.write(f"dict set watts {{{name}}} {value:.6e}\n")
    with open(os.path.join(out, "cells.tsv"), "w") as stream:
        stream.write("instance\tcell\tlevel\n")
        for name, (cell, level) in sorted(instances.items()):
            stream.write(f"{name}\t{cell}\t{level}\n")

    # Solve each rail
    summary = {"limit_pct": limit, "scale": arguments.scale, "supply_v": arguments.supply, "power": power,
               "instances": len(instances), "shards": shards, "rails": {}}
    for rail in rails:
        voltage_file, figures = solve(arguments, rail, flat_def, out)
        worst = worst_instances(voltage_file, rail in GROUNDS, arguments.supply, instances, watts)

        def entry(key):
            drop, name, cell, x, y = worst[key]
            return {"instance": name, "cell": cell, "drop_mv": round(drop * 1e3, 3),
                    "drop_pct": round(100 * drop / arguments.supply, 3),
                    "drop_pct_at_1x": round(100 * drop / arguments.supply / arguments.scale, 3), "x": x, "y": y}

        result = entry("engine")
        result.update({"in_shards": entry("shards"), "in_top": entry("top"),
                       "each_shard": {shard: entry(shard)["drop_mv"] for shard in shards if shard in worst}})
        result.update(figures)
        summary["rails"][rail] = result
        for key, label in (("engine", "engine"), ("shards", "in a shard"), ("top", "in the top's logic")):
            item = entry(key)
            print(f"ir-flat: {rail} worst {label}: {item['instance']} ({item['cell']}) {item['drop_mv']:.2f} mV, "
                  f"{item['drop_pct']:.2f}% at ({item['x']:.1f}, {item['y']:.1f})")

    with open(os.path.join(out, "summary.json"), "w") as stream:
        json.dump(summary, stream, indent=2)
    misses = [rail for rail, result in summary["rails"].items() if result["drop_pct"] > limit]
    if misses:
        fail(f"{', '.join(misses)} above {limit:g}% at {arguments.scale:g} times the virus power")
    print(f"ir-flat: PASS, every rail within {limit:g}% at {arguments.scale:g} times the virus power")


if __name__ == "__main__":
    main()
