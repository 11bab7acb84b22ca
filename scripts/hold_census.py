#!/usr/bin/env python3
"""Summarize the hold census of a routed level.

Reads the tables that flow/scripts/hold_census.tcl writes: the hold cells of
each saved stage, each routed hold cell with the pin its chain ends on, each
scan hop with the clock arrivals of its two flops at the fast corner, and
every register's arrival. Prints the tables of the hold census and writes
them as JSON.
"""

import argparse
import csv
import json
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

STAGES = ("cts", "grt", "route")


def read_tsv(path):
    if not path.exists():
        sys.exit(f"hold census: {path} is missing")
    with path.open() as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def plain(name):
    """A name without the escapes that the database keeps before brackets."""
    return name.replace("\\", "")


def module_of(name):
    """The first level of a flat instance name, or the level's own."""
    name = plain(name)
    return name.split("/")[0] if "/" in name else "(own)"


def end_class(row):
    if row["end"].startswith("fanout"):
        return "fanout"
    if row["pin"] == "SI":
        return "SI"
    if row["pin"] == "D" and row["end_master"].startswith(("SDF", "DFF")):
        return "D"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--json", type=Path)
    parser.add_argument("folder", type=Path)
    args = parser.parse_args()

    # hold cells of each stage, and the stage that first holds each routed one
    stages = {}
    for stage in STAGES:
        names = {}
        for line in (args.folder / f"stage_{stage}.txt").read_text().splitlines():
            if line.strip():
                name, master = line.split()
                names[name] = master
        stages[stage] = names
    cells = read_tsv(args.folder / "cells.tsv")
    if not cells:
        sys.exit("hold census: the routed level has no hold cell table rows")
    routed = {row["cell"] for row in cells}
    if routed != set(stages["route"]):
        sys.exit("hold census: the routed hold cells differ from the final stage's list")
    made = {}
    for name in routed:
        made[name] = next(stage for stage in STAGES if name in stages[stage])
    summary = {"level": args.level,
               "hold_cells": len(routed),
               "standing_at_stage": {stage: len(stages[stage]) for stage in STAGES},
               "routed_by_stage_made": dict(Counter(made.values())),
               "masters": dict(Counter(row["master"] for row in cells))}

    # classes of ends: cells and distinct end pins, by the end's module
    classes = defaultdict(lambda: {"cells": 0, "ends": set(), "modules_cells": Counter(),
                                   "modules_ends": defaultdict(set), "by_stage": Counter()})
    for row in cells:
        kind = end_class(row)
        entry = classes[kind]
        end = (row["end"], row["pin"])
        entry["cells"] += 1
        entry["ends"].add(end)
        entry["modules_cells"][module_of(row["end"])] += 1
        entry["modules_ends"][module_of(row["end"])].add(end)
        entry["by_stage"][made[row["cell"]]] += 1
    summary["classes"] = {}
    for kind, entry in sorted(classes.items()):
        summary["classes"][kind] = {
            "cells": entry["cells"], "ends": len(entry["ends"]),
            "by_stage": dict(entry["by_stage"]),
            "modules": {module: {"cells": count, "ends": len(entry["modules_ends"][module])}
                        for module, count in entry["modules_cells"].most_common()}}

    # clock arrivals of the registers
    arrivals = {}
    mean = None
    for row in read_tsv(args.folder / "arrivals.tsv"):
        if row["register"] == "mean":
            mean = float(row["arrival_ps"])
        else:
            arrivals[plain(row["register"])] = float(row["arrival_ps"])
    if mean is None:
        sys.exit("hold census: the arrivals table has no mean")
    summary["mean_arrival_ps"] = mean

    # padded data ends: their registers' arrivals against the mean
    data_ends = defaultdict(list)
    for end, pin in classes["D"]["ends"] if "D" in classes else []:
        if plain(end) in arrivals:
            data_ends[module_of(end)].append(arrivals[plain(end)] - mean)
    summary["padded_d_arrival_from_mean_ps"] = {
        module: {"ends": len(values), "mean": round(statistics.mean(values), 1),
                 "min": round(min(values), 1), "max": round(max(values), 1)}
        for module, values in sorted(data_ends.items(), key=lambda item: -len(item[1]))}

    # scan hops between two flops
    hops = read_tsv(args.folder / "hops.tsv")
    for row in hops:
        row["launch_ps"] = arrivals.get(plain(row["launch"]), "-")
        row["capture_ps"] = arrivals.get(plain(row["capture"]), "-")
    kinds = {"same_leaf": [], "cross_leaf": [], "from_port": [], "from_block": [], "untimed": []}
    for row in hops:
        if row["launch"].startswith("port:"):
            kinds["from_port"].append(row)
        elif row["launch_leaf"] == "-":
            kinds["from_block"].append(row)
        elif row["launch_ps"] == "-" or row["capture_ps"] == "-":
            kinds["untimed"].append(row)
        elif row["launch_leaf"] == row["capture_leaf"]:
            kinds["same_leaf"].append(row)
        else:
            kinds["cross_leaf"].append(row)
    summary["hops"] = {}
    for kind, rows in kinds.items():
        padded = [row for row in rows if int(row["hold_cells"]) > 0]
        entry = {"hops": len(rows), "padded": len(padded),
                 "hold_cells": sum(int(row["hold_cells"]) for row in rows)}
        timed = [row for row in padded if row["launch_ps"] != "-" and row["capture_ps"] != "-"]
        if timed:
            gaps = [float(row["capture_ps"]) - float(row["launch_ps"]) for row in timed]
            entry["padded_capture_minus_launch_ps"] = {
                "mean": round(statistics.mean(gaps), 1), "min": round(min(gaps), 1), "max": round(max(gaps), 1)}
        summary["hops"][kind] = entry

    # cross-leaf hops by the capture's lateness against the launch
    bins = defaultdict(lambda: [0, 0, 0])
    for row in kinds["cross_leaf"]:
        gap = float(row["capture_ps"]) - float(row["launch_ps"])
        low = 5 * int(gap // 5)
        bins[low][0] += 1
        bins[low][1] += int(row["hold_cells"]) > 0
        bins[low][2] += int(row["hold_cells"])
    summary["cross_leaf_by_gap"] = [
        {"gap_ps": f"{low} to {low + 5}", "hops": count, "padded": padded, "hold_cells": held}
        for low, (count, padded, held) in sorted(bins.items())]

    # print the tables
    print(f"hold census of {args.level}: {summary['hold_cells']} hold cells")
    print("standing after each stage: " + ", ".join(
        f"{stage} {count}" for stage, count in summary["standing_at_stage"].items()))
    print("routed cells by the stage that made them: " + ", ".join(
        f"{stage} {summary['routed_by_stage_made'].get(stage, 0)}" for stage in STAGES))
    print("masters: " + ", ".join(f"{name} {count}" for name, count in sorted(summary["masters"].items())))
    for kind, entry in summary["classes"].items():
        modules = ", ".join(f"{module} {value['cells']}/{value['ends']}" for module, value in entry["modules"].items())
        print(f"ends on {kind}: {entry['cells']} cells on {entry['ends']} pins ({modules}; cells/pins)")
    for module, entry in summary["padded_d_arrival_from_mean_ps"].items():
        print(f"padded D pins of {module}: {entry['ends']}, clocked {entry['mean']:+.1f} ps from the mean "
              f"({entry['min']:+.1f} to {entry['max']:+.1f})")
    for kind, entry in summary["hops"].items():
        text = f"scan hops {kind}: {entry['hops']}, {entry['padded']} padded, {entry['hold_cells']} hold cells"
        if "padded_capture_minus_launch_ps" in entry:
            gap = entry["padded_capture_minus_launch_ps"]
            text += f", padded capture later by {gap['mean']:+.1f} ps ({gap['min']:+.1f} to {gap['max']:+.1f})"
        print(text)
    print("cross-leaf hops by capture minus launch (ps): hops, padded, hold cells")
    for entry in summary["cross_leaf_by_gap"]:
        print(f"  {entry['gap_ps']:>12}: {entry['hops']:5d} {entry['padded']:5d} {entry['hold_cells']:5d}")
    if args.json:
        args.json.write_text(json.dumps(summary, indent=1) + "\n")


if __name__ == "__main__":
    main()
