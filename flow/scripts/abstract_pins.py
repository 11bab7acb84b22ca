#!/usr/bin/env python3
"""Give a block abstract's pins the block's own wire on them, and state its cuts near the edges."""

import argparse
import re
import sys

# The abstract details the block's shapes within this distance of each edge
EDGE_DETAIL_UM = 2.0
CUT_LAYERS = ("V2", "V3", "V4", "V5", "V6")


def layer_numbers(technology):
    """GDS layer of each cut layer, from the layer map of the kit's KLayout technology."""
    with open(technology) as handle:
        text = handle.read()
    numbers = {}
    for name, layer, datatype in re.findall(r"'(\w+) : (\d+)/(\d+)'", text):
        numbers.setdefault(name, (int(layer), int(datatype)))
    missing = [name for name in CUT_LAYERS if name not in numbers]
    if missing:
        sys.exit(f"abstract pins: no GDS layer for {', '.join(missing)} in {technology}")
    return numbers


def edge_cuts(gds, technology):
    """The block's cuts within reach of the top: those in the detailed band along each edge."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    outline = top.dbbox()
    inner = outline.enlarged(-EDGE_DETAIL_UM - 0.1, -EDGE_DETAIL_UM - 0.1)
    numbers = layer_numbers(technology)
    cuts = {}
    for name in CUT_LAYERS:
        index = layout.find_layer(*numbers[name])
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index)) - db.Region(inner.to_itype(layout.dbu))
        boxes = sorted({(box.left, box.bottom, box.right, box.top)
                        for box in (polygon.bbox().to_dtype(layout.dbu) for polygon in region.each())})
        if boxes:
            cuts[name] = boxes
    return cuts


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main(path, gds=None, technology=None):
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
    # The block's cuts near its edges go in as obstructions on their layers,
    # since the top's router must keep its own cuts their spacing away.
    cuts = edge_cuts(gds, technology) if gds else {}
    output = []
    for number, line in keep:
        if cuts and line.split()[:1] == ["OBS"]:
            output.append(line)
            for name, boxes in cuts.items():
                output.append(f"    LAYER {name} ;")
                output.extend(f"     RECT  {a:.3f} {b:.3f} {c:.3f} {d:.3f} ;" for a, b, c, d in boxes)
            continue
        output.append(line)
        output.extend(moved.get(number, []))
    with open(path, "w") as handle:
        handle.write("\n".join(output))
    print(f"abstract pins: {sum(len(shapes) for shapes in moved.values())} shapes of the block's "
          f"wires moved onto {len(moved)} pin shapes of {path}")
    if gds:
        print(f"abstract pins: {sum(len(boxes) for boxes in cuts.values())} cuts within {EDGE_DETAIL_UM} um "
              f"of the edges stated on {', '.join(cuts)}")


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract to rewrite in place")
    parser.add_argument("--gds", help="the block's layout, whose cuts near the edges are stated")
    parser.add_argument("--technology", help="KLayout technology file with the layer map")
    arguments = parser.parse_args()
    if bool(arguments.gds) != bool(arguments.technology):
        sys.exit("abstract pins: --gds and --technology go together")
    main(arguments.lef, arguments.gds, arguments.technology)
