#!/usr/bin/env python3
"""Kit DRC of one strip of a routed level."""

# Sign-off's DRC runs the deck on a sample of windows. This runs the kit's
# own deck on every part of one strip of the flattened GDS, such as the
# shards' south edge, where the top's cuts meet the shards' own. The strip is
# clipped with a margin, and markers that reach into the margin are not
# judged, because the clip cuts shapes there. Only the layers from M2 up are
# kept: the deck's device, M1 and V0 rules ran for over an hour on the top's
# strip without an end, and the cuts between the levels are what this looks
# at. The rules of V1, which need M1, are therefore not run.

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

NUMBER = re.compile(r"-?\d+(?:\.\d+)?")
INTERCONNECT = {20, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90}


def fail(message):
    print(f"drc strip: FAIL {message}")
    sys.exit(1)


def clip_strip(gds, top, box, margin, out, plant):
    """Write the strip with its margin as a flat GDS of its own."""
    layout = kdb.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    if cell is None:
        fail(f"no cell {top} in {gds}")
    outer = kdb.DBox(box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
    clip_index = layout.clip(cell.cell_index(), outer)
    clip = layout.cell(clip_index)
    clip.flatten(True)
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in INTERCONNECT:
            clip.clear(index)
    if plant:
        # Two V4 cuts 20 nm apart in the middle of the strip, against 33 nm
        v4 = layout.layer(45, 0)
        middle_x = (box[0] + box[2]) / 2
        middle_y = (box[1] + box[3]) / 2
        clip.shapes(v4).insert(kdb.DBox(middle_x, middle_y, middle_x + 0.024, middle_y + 0.024))
        clip.shapes(v4).insert(kdb.DBox(middle_x + 0.044, middle_y, middle_x + 0.068, middle_y + 0.024))
        print(f"drc strip: planted two V4 cuts 20 nm apart at ({middle_x:.3f}, {middle_y:.3f})")
    options = kdb.SaveLayoutOptions()
    options.add_cell(clip_index)
    layout.rename_cell(clip_index, "strip")
    layout.write(out, options)
    return outer


def markers(report):
    """Rule and bounding box of each marker in a KLayout report database."""
    root = ElementTree.parse(report).getroot()
    found = []
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip().strip("'")
        for value in item.iter("value"):
            numbers = [float(text) for text in NUMBER.findall(value.text or "")]
            if len(numbers) < 2:
                continue
            xs, ys = numbers[0::2], numbers[1::2]
            found.append((rule, min(xs), min(ys), max(xs), max(ys)))
            break
        else:
            fail(f"a marker of {rule} in {report} has no geometry")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--margin", type=float, default=2.0)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--judge", default=".", help="regular expression of the rules to judge; the others are counted")
    parser.add_argument("--plant", action="store_true", help="add a V4 spacing fault, to see the check fail")
    args = parser.parse_args()

    for path in (args.gds, args.deck):
        if not os.path.isfile(path):
            fail(f"there is no file {path}")
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    strip = os.path.join(args.out, "strip.gds")
    report = os.path.join(args.out, "strip.lyrdb")
    if os.path.exists(report):
        os.remove(report)

    print(f"drc strip: clipping {args.top} to {args.box} with {args.margin} um around it")
    clip_strip(args.gds, args.top, args.box, args.margin, strip, args.plant)
    print(f"drc strip: running the kit's deck {args.deck}")
    command = ["klayout", "-b", "-r", args.deck, "-rd", f"in_gds={strip}", "-rd", f"report_file={report}"]
    with open(os.path.join(args.out, "deck.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(report):
        fail(f"the deck ended with exit {status}, log in {args.out}/deck.log")

    judged = {}
    counted = {}
    margin_count = 0
    x0, y0, x1, y1 = args.box
    for rule, left, bottom, right, top in markers(report):
        if not (left >= x0 and bottom >= y0 and right <= x1 and top <= y1):
            margin_count += 1
        elif re.search(args.judge, rule):
            judged.setdefault(rule, []).append((left, bottom))
        else:
            counted[rule] = counted.get(rule, 0) + 1
    print(f"drc strip: {margin_count} markers reach into the margin and are not judged")
    for rule in sorted(counted):
        print(f"drc strip: {rule}: {counted[rule]} markers, not judged here")
    for rule in sorted(judged):
        first = judged[rule][0]
        print(f"drc strip: {rule}: {len(judged[rule])} markers, the first at ({first[0]:.3f}, {first[1]:.3f})")
    if judged:
        fail(f"{sum(len(items) for items in judged.values())} markers in the strip")
    print(f"drc strip: PASS, no marker of the rules {args.judge} in the strip {args.box}")


if __name__ == "__main__":
    main()
