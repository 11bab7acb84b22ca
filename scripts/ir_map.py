#!/usr/bin/env python3
"""IR drop maps of each rail."""

# Sign-off solves the static drop at the virus power. Static drop is linear
# in the load current, so the drop at 1.25 times that power is the solved
# drop times 1.25, which is what the maps show and the limit is held to.

import argparse
import csv
import glob
import os
import re
import struct
import sys
import tomllib
import zlib

import klayout.db
import numpy

SCALE = 1.25
LONG_SIDE_PX = 900

# blue, cyan, green, yellow, red from no drop to the limit
RAMP = numpy.array([[0, 0, 160], [0, 170, 230], [40, 190, 60], [240, 220, 0], [220, 20, 20]], dtype=float)
OVER = (255, 255, 255)
EMPTY = (40, 40, 40)


def fail(message):
    print(f"ir-map: FAIL {message}")
    sys.exit(1)


def column(header, *words):
    """Index of the first header field that contains all the words."""
    for index, field in enumerate(header):
        if all(word.lower() in field.lower() for word in words):
            return index
    fail(f"no column {' '.join(words)} in the header {header}")


def read_rail(path):
    """Rows of one rail's voltage file: (instance, x, y, volts)."""
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [field.strip() for field in next(reader, [])]
        if not header:
            fail(f"{path} is empty")
        instance, x, y, volts = (column(header, "instance"), column(header, "x location"), column(header, "y location"), column(header, "voltage"))
        rows = []
        for row in reader:
            try:
                rows.append((row[instance].strip().replace("\\", ""), float(row[x]), float(row[y]), float(row[volts])))
            except (ValueError, IndexError):
                fail(f"{path} has a row that cannot be read: {row}")
    if not rows:
        fail(f"{path} holds no nodes")
    if not all(numpy.isfinite(row[3]) for row in rows):
        fail(f"{path} holds a voltage that is not a number")
    return rows


def limit_pct(level, limits):
    """The limit at SCALE times; with several levels' files, the sum of their shares."""
    total = 0.0
    for path in limits or [f"signoff/{level}.limits.toml"]:
        try:
            with open(path, "rb") as stream:
                value = tomllib.load(stream).get("limits", {}).get("ir_drop_pct")
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail(f"cannot read the limit from {path}: {error}")
        if not isinstance(value, (int, float)) or value <= 0:
            fail(f"{path} gives no ir_drop_pct")
        total += value
    return total * SCALE


def cells_of(folder, path=None):
    """{instance: cell} from the given table, else from the power report beside the ir folder, if there is one."""
    if path is None:
        path = os.path.join(folder, os.pardir, "power", "instances.tsv")
        if not os.path.exists(path):
            return {}
    elif not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path) as stream:
        return {fields[0]: fields[1] for fields in (line.rstrip("\n").split("\t") for line in stream) if len(fields) > 1}


def physical(instance, cells):
    """Whether an instance is fill, decap or a tap, which draw no current of their own."""
    name = cells.get(instance, instance)
    return bool(re.match(r"(FILLER|DECAP|TAP)", name, re.I))


def colours(drops, limit):
    """RGB of each drop: the ramp up to the limit, white above it."""
    position = numpy.clip(drops / limit, 0.0, 1.0) * (len(RAMP) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(RAMP) - 2)
    fraction = (position - low)[..., None]
    rgb = RAMP[low] * (1 - fraction) + RAMP[low + 1] * fraction
    rgb[drops > limit] = OVER
    return rgb.astype(numpy.uint8)


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def caption(text, width):
    """A strip of the given width with the text in white on grey, in the kit's layout font."""
    letters = klayout.db.TextGenerator.default_generator().text(text, 0.001)
    box = letters.bbox()
    pixel = max(-(-box.width() // (width - 8)), -(-box.height() // 11), 1)
    columns, lines = -(-box.width() // pixel), -(-box.height() // pixel)
    cover = numpy.array(letters.rasterize(klayout.db.Point(box.left, box.bottom), klayout.db.Vector(pixel, pixel),
                                          columns, lines), dtype=float)[::-1, :, None] / pixel ** 2
    strip = numpy.full((lines + 8, width, 3), EMPTY, dtype=float)
    strip[4:4 + lines, 4:4 + columns] = strip[4:4 + lines, 4:4 + columns] * (1 - cover) + 255 * cover
    return strip.astype(numpy.uint8)


def draw(path, rows, drops, limit, worst, text=None):
    """One pixel per patch of the die, each showing the largest drop in it, north up."""
    xs = numpy.array([row[1] for row in rows])
    ys = numpy.array([row[2] for row in rows])
    left, bottom = xs.min(), ys.min()
    pitch = max((xs.max() - left) / LONG_SIDE_PX, (ys.max() - bottom) / LONG_SIDE_PX, 0.1)
    width = int((xs.max() - left) / pitch) + 1
    height = int((ys.max() - bottom) / pitch) + 1
    columns = ((xs - left) / pitch).astype(int)
    lines = (height - 1 - ((ys - bottom) / pitch).astype(int))
    image = numpy.full((height, width), -1.0)
    numpy.maximum.at(image, (lines, columns), drops)

    # close the gaps between rows of nodes
    for _ in range(3):
        empty = image < 0
        if not empty.any():
            break
        grown = image.copy()
        for shift in ((0, 1), (0, -1), (1, 0), (-1, 0)):
            grown = numpy.maximum(grown, numpy.roll(image, shift, axis=(0, 1)))
        image[empty] = grown[empty]

    rgb = colours(numpy.clip(image, 0, None), limit)
    rgb[image < 0] = EMPTY

    # mark the worst instance
    column_at = int((worst[1] - left) / pitch)
    line_at = height - 1 - int((worst[2] - bottom) / pitch)
    for step in range(-10, 11):
        for line, col in ((line_at + step, column_at), (line_at, column_at + step)):
            if 0 <= line < height and 0 <= col < width:
                rgb[line, col] = (0, 0, 0) if abs(step) > 2 else (255, 255, 255)

    # add a scale bar, no drop at the bottom and the limit at the top
    bar = numpy.linspace(limit, 0, height)[:, None].repeat(12, axis=1)
    gap = numpy.full((height, 4, 3), 255, dtype=numpy.uint8)
    picture = numpy.concatenate([rgb, gap, colours(bar, limit)], axis=1)
    if text:
        picture = numpy.concatenate([picture, caption(text, picture.shape[1])], axis=0)
    write_png(path, picture)
    return pitch


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir", help="a sign-off run's ir folder, with NET.voltage.csv for each rail")
    parser.add_argument("--level", required=True, help="rse_shard, rse_top or rse_engine (both levels solved flat)")
    parser.add_argument("--out", required=True, help="folder for the maps and the summary")
    parser.add_argument("--limits", action="append",
                        help="limits file with ir_drop_pct at the virus power (default signoff/LEVEL.limits.toml); "
                             "given for each level, their shares add up")
    parser.add_argument("--supply", type=float, help="supply in volts (default: the power rail's feed voltage)")
    parser.add_argument("--solved-at", type=float, default=1.0,
                        help="multiple of the virus power that the voltage files were solved at (default 1)")
    parser.add_argument("--cells", help="table of instance and cell, for a folder with no power report beside it")
    parser.add_argument("--picture", help="path of each map, with {net} for the rail (default OUT/LEVEL_NET_ir.png)")
    parser.add_argument("--caption", action="store_true", help="name the worst instance under each map")
    arguments = parser.parse_args()

    files = sorted(glob.glob(os.path.join(arguments.ir, "*.voltage.csv")))
    if not files:
        fail(f"no voltage file in {arguments.ir}")
    limit = limit_pct(arguments.level, arguments.limits)
    rails = {os.path.basename(path)[:-len(".voltage.csv")]: read_rail(path) for path in files}
    print(f"ir-map: {arguments.level}: rails {', '.join(rails)} from {arguments.ir}")

    # the supply is the power rail's voltage at its feed points
    supply = arguments.supply or max(max(row[3] for row in rows) for rows in rails.values())
    if supply <= 0:
        fail("no rail holds a positive voltage")
    cells = cells_of(arguments.ir, arguments.cells)
    os.makedirs(arguments.out, exist_ok=True)

    lines = [f"IR drop of {arguments.level} at {SCALE:g} times the virus power, supply {supply:g} V, "
             f"limit {limit:.3g}% ({limit * supply * 10:.3g} mV) per rail"]
    failed = False
    for net, rows in rails.items():
        volts = numpy.array([row[3] for row in rows])
        ground = volts.max() < supply / 2
        drops = (volts if ground else supply - volts) * SCALE / arguments.solved_at
        node = int(drops.argmax())
        loads = [index for index, row in enumerate(rows) if row[0] and not physical(row[0], cells)]
        if not loads:
            fail(f"{net} has no instance among its nodes")
        instance = max(loads, key=lambda index: drops[index])
        share = 100 * drops[instance] / supply
        good = share <= limit
        failed |= not good
        name = rows[instance][0]
        if arguments.picture:
            picture = arguments.picture.replace("{net}", net)
            os.makedirs(os.path.dirname(picture) or ".", exist_ok=True)
        else:
            picture = os.path.join(arguments.out, f"{arguments.level}_{net}_ir.png")
        text = f"{net} worst {name} {drops[instance] * 1e3:.3g} mV {share:.3g}%" if arguments.caption else None
        pitch = draw(picture, rows, drops, limit * supply / 100, rows[instance], text)
        lines += [
            f"{net}: worst node {drops[node] * 1e3:.3g} mV at ({rows[node][1]:g}, {rows[node][2]:g}) um, "
            f"the pin of {rows[node][0] or 'no instance'}",
            f"{net}: worst instance {name} ({cells.get(name, 'cell unknown')}) {drops[instance] * 1e3:.3g} mV at "
            f"({rows[instance][1]:g}, {rows[instance][2]:g}) um, {share:.3g}% of {supply:g} V, limit {limit:.3g}%: "
            f"{'pass' if good else 'FAIL'}",
            f"{net}: map {picture}, {pitch:.2g} um a pixel, blue no drop to red at the limit, white above it, "
            f"grey no cell (macros), worst instance crossed",
        ]
    with open(os.path.join(arguments.out, "summary.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"ir-map: {line}")
    if failed:
        print("ir-map: FAIL a rail is over its limit")
        sys.exit(1)
    print(f"ir-map: every rail of {arguments.level} is within {limit:.3g}%")


if __name__ == "__main__":
    main()
