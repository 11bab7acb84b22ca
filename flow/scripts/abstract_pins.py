#!/usr/bin/env python3
"""Give a block abstract's pins the block's own wire on them."""

import re
import sys


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main(path):
    with open(path) as handle:
        lines = handle.read().split("\n")

    # Collect the pin shapes by layer, and find the obstruction section
    pins = []
    pin = None
    layer = None
    section = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin, section = words[1], "pin"
        elif words[0] == "USE" and section == "pin" and words[1] in ("POWER", "GROUND"):
            section = "supply"
        elif words[0] == "END" and len(words) == 2 and section == "supply" and words[1] == pin:
            section = None
        elif words[0] == "OBS":
            section, layer = "obs", None
        elif words[0] == "END" and len(words) == 2 and section == "pin" and words[1] == pin:
            section = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and section == "pin":
            box = tuple(float(value) for value in words[1:5])
            pins.append((pin, layer, box, number))

    # Move each obstruction that lies on a pin into that pin
    moved = {}
    keep = []
    section = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["OBS"]:
            section, layer = "obs", None
        elif section == "obs" and words[:1] == ["LAYER"]:
            layer = words[1]
        elif section == "obs" and words[:1] == ["RECT"]:
            box = tuple(float(value) for value in words[1:5])
            owners = [entry for entry in pins if entry[1] == layer and overlaps(entry[2], box)]
            if len(owners) == 1:
                moved.setdefault(owners[0][3], []).append(line.replace("     RECT", "        RECT"))
                continue
            if len(owners) > 1:
                sys.exit(f"abstract pins: an obstruction on {layer} lies on {len(owners)} pins")
        elif section == "obs" and words[:1] == ["END"]:
            section = None
        keep.append((number, line))

    # Write the pins with their wires, and the obstructions that remain
    output = []
    for number, line in keep:
        output.append(line)
        output.extend(moved.get(number, []))
    with open(path, "w") as handle:
        handle.write("\n".join(output))
    print(f"abstract pins: {sum(len(shapes) for shapes in moved.values())} shapes of the block's "
          f"wires moved onto {len(moved)} pin shapes of {path}")


if __name__ == "__main__":
    main(sys.argv[1])
