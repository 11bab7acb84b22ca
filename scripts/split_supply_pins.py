#!/usr/bin/env python3
"""Split a block abstract's top-layer supply pins at the block's own straps."""

import argparse
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")


def read_supply_pins(lines):
    """Map each supply pin to its shapes by layer, with the line of each shape."""
    pins = {}
    pin = None
    layer = None
    supply = False
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin, supply, layer = words[1], False, None
        elif words[0] == "USE" and pin is not None:
            supply = words[1].rstrip(";") in ("POWER", "GROUND")
        elif words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif words[0] == "LAYER" and pin is not None:
            layer = words[1]
        elif pin is not None and supply:
            match = RECT.match(line)
            if match:
                box = tuple(float(value) for value in match.groups()[1:])
                pins.setdefault(pin, {}).setdefault(layer, []).append((number, box))
    return pins


def strap_centres(shapes):
    """Centres of the horizontal straps that a pin's edge shapes stand for."""
    return sorted({round((box[1] + box[3]) / 2.0, 4) for _, box in shapes})


def pieces(box, centres):
    """Cut a vertical shape into one piece around each strap centre on it."""
    llx, lly, urx, ury = box
    inside = [centre for centre in centres if lly < centre < ury]
    if not inside:
        return [box]
    cuts = [lly] + [(a + b) / 2.0 for a, b in zip(inside, inside[1:])] + [ury]
    return [(llx, low, urx, high) for low, high in zip(cuts, cuts[1:])]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract to read")
    parser.add_argument("out", help="abstract to write")
    parser.add_argument("--pin-layer", default="M7", help="layer of the vertical supply pins")
    parser.add_argument("--strap-layer", default="M6", help="layer of the block's own straps, seen at its edges")
    arguments = parser.parse_args()

    with open(arguments.lef) as handle:
        lines = handle.read().split("\n")

    # Replace each pin shape by its pieces, in place
    replace = {}
    for pin, layers in sorted(read_supply_pins(lines).items()):
        straps = layers.get(arguments.strap_layer, [])
        shapes = layers.get(arguments.pin_layer, [])
        if not straps or not shapes:
            sys.exit(f"split supply pins: {pin} has no {arguments.pin_layer} shapes or no "
                     f"{arguments.strap_layer} straps at the edges")
        centres = strap_centres(straps)
        count = 0
        for number, box in shapes:
            indent = RECT.match(lines[number]).group(1)
            parts = pieces(box, centres)
            replace[number] = [f"{indent}RECT  {a:.3f} {b:.3f} {c:.3f} {d:.3f} ;" for a, b, c, d in parts]
            count += len(parts)
        print(f"split supply pins: {pin}, {len(shapes)} {arguments.pin_layer} shapes into {count} pieces "
              f"at {len(centres)} {arguments.strap_layer} straps")

    output = []
    for number, line in enumerate(lines):
        output.extend(replace.get(number, [line]))
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(output))


if __name__ == "__main__":
    main()
