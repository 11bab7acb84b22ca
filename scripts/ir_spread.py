#!/usr/bin/env python3
"""Static drop of the top with each block's current spread over its pins."""

# The grid solver joins each supply pin shape of a hardened block to the
# block's one current node at the shape's middle. A shard's M7 pins run the
# whole 330 um strip, so it draws the shard's whole current at the middle of
# each pin, where the top's straps of one rail cross and those of the other
# don't. Here the block's abstract is first split at its own M6 straps, so
# that its current enters each pin where the block's grid feeds it, and the
# same solver then runs on the top with the sign-off run's instance power.

import argparse
import csv
import json
import os
import subprocess
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))

# Sheet resistance in ohms a square and via resistance in ohms a cut: the
# kit's values, as the sign-off's drop analysis takes them
OHMS = {
    "M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463, "M6": 0.38,
    "M7": 0.401, "M8": 0.401, "M9": 0.401, "Pad": 0.401,
    "V0": 0.0, "V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8,
    "V6": 8.2, "V7": 8.2, "V8": 6.3, "V9": 6.3,
}


def fail(message):
    print(f"ir-spread: FAIL {message}")
    sys.exit(1)


def tcl_list(items):
    return "[list " + " ".join("{" + str(item) + "}" for item in items) + "]"


def instance_power(path, blocks):
    """Watts of each instance from the sign-off power run, blocks from their own runs."""
    watts = {}
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if reader.fieldnames is None or not {"instance", "cell", "total_w"} <= set(reader.fieldnames):
            fail(f"{path} has no instance, cell and total_w columns")
        for row in reader:
            name = row["instance"].replace("\\", "")
            if row["cell"] in blocks:
                watts[name] = blocks[row["cell"]]
            else:
                watts[name] = float(row["total_w"])
    if not watts:
        fail(f"{path} holds no instances")
    return watts


def block_power(text):
    """CELL=REPORT pairs: a block's power from its own sign-off report."""
    blocks = {}
    for pair in text:
        cell, _, report = pair.partition("=")
        with open(report) as stream:
            figures = json.load(stream).get("figures", {})
        if "power_mw" not in figures:
            fail(f"{report} has no power_mw figure")
        blocks[cell] = figures["power_mw"] / 1000.0
    return blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed top")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro abstracts")
    parser.add_argument("--block", action="append", required=True,
                        help="CELL=LEF: a hardened block's abstract, split before it is read")
    parser.add_argument("--block-power", action="append", required=True,
                        help="CELL=REPORT: the block's sign-off report, whose power each instance draws")
    parser.add_argument("--power", required=True, help="instances.tsv of the top's sign-off power run")
    parser.add_argument("--config", required=True, help="sign-off configuration with [power.sources]")
    parser.add_argument("--limits", required=True, help="limits file with ir_drop_pct")
    parser.add_argument("--supply", type=float, default=0.63, help="supply at the slow corner, volts")
    parser.add_argument("--scale", type=float, default=1.25, help="power multiple for the reported figures")
    parser.add_argument("--out", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--whole", action="store_true", help="read the blocks' abstracts unsplit")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    with open(arguments.config, "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources", {})
    with open(arguments.limits, "rb") as stream:
        limit = tomllib.load(stream).get("limits", {}).get("ir_drop_pct")
    if not sources or limit is None:
        fail("no [power.sources] in the configuration or no ir_drop_pct in the limits")

    # Split each block's supply pins at its own straps
    lefs = list(arguments.lef)
    for pair in arguments.block:
        cell, _, lef = pair.partition("=")
        if arguments.whole:
            lefs.append(lef)
            continue
        split = os.path.join(arguments.out, f"{cell}_split.lef")
        subprocess.run([sys.executable, os.path.join(HERE, "split_supply_pins.py"), lef, split], check=True)
        lefs.append(split)

    # Write each instance's power for the solver
    watts = instance_power(arguments.power, block_power(arguments.block_power))
    with open(os.path.join(arguments.out, "power.tcl"), "w") as stream:
        stream.write("set watts [dict create]\n")
        for name, value in sorted(watts.items()):
            stream.write(f"dict set watts {{{name}}} {value:.6e}\n")

    # Solve each rail
    summary = {"limit_pct": limit, "scale": arguments.scale, "split": not arguments.whole, "rails": {}}
    for net, points in sorted(sources.items()):
        boxes = [f"{{{layer} {round((x - 1.0) * 1000)} {round((y - 1.0) * 1000)} "
                 f"{round((x + 1.0) * 1000)} {round((y + 1.0) * 1000)}}}" for layer, x, y in points]
        voltage_file = os.path.join(arguments.out, f"{net}.voltage.csv")
        script = os.path.join(arguments.out, f"{net}.tcl")
        with open(script, "w") as stream:
            stream.write(f"""# Static drop of {net}, written by scripts/ir_spread.py
foreach lef {tcl_list(lefs)} {{ read_lef $lef }}
read_def {arguments.def_file}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Take the kit's resistances
foreach {{layer ohms}} {{{' '.join(f'{k} {v}' for k, v in OHMS.items())}}} {{
  set found [$tech findLayer $layer]
  if {{$found ne "NULL"}} {{ $found setResistance $ohms }}
}}
foreach other [$block getNets] {{
  if {{[$other getSigType] eq "POWER"}} {{ set_pdnsim_net_voltage -net [$other getName] -voltage {arguments.supply} }}
  if {{[$other getSigType] eq "GROUND"}} {{ set_pdnsim_net_voltage -net [$other getName] -voltage 0 }}
}}

# Set each instance's power
source {os.path.join(arguments.out, "power.tcl")}
set count 0
foreach inst [$block getInsts] {{
  set name [string map {{\\\\ {{}}}} [$inst getName]]
  if {{[dict exists $watts $name]}} {{
    psm::set_inst_power $inst [sta::cmd_scene] [expr {{[dict get $watts $name] * {arguments.scale}}}]
    incr count
  }}
}}
puts "ir-spread: power set on $count instances"

# Feed the net at the bumps' points alone
set net [$block findNet {net}]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {{
  foreach pin [$port getBPins] {{
    foreach box [$pin getBoxes] {{
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }}
    odb::dbBPin_destroy $pin
  }}
}}
set port [lindex [$net getBTerms] 0]
if {{$port eq ""}} {{ set port [odb::dbBTerm_create $net bump_feed] }}
set pin [odb::dbBPin_create $port]
foreach source {{{' '.join(boxes)}}} {{
  odb::dbBox_create $pin [$tech findLayer [lindex $source 0]] {{*}}[lrange $source 1 end]
}}
$pin setPlacementStatus FIRM
analyze_power_grid -net {net} -voltage_file {voltage_file}
""")
        print(f"ir-spread: solving {net} at {arguments.scale:g} times the virus power")
        log = os.path.join(arguments.out, f"{net}.log")
        with open(log, "w") as stream:
            status = subprocess.run([arguments.openroad, "-no_splash", "-exit", "-threads", str(arguments.threads), script],
                                    stdout=stream, stderr=subprocess.STDOUT).returncode
        if status != 0 or not os.path.exists(voltage_file):
            fail(f"the solver stopped on {net} (exit {status}), log in {log}")

        # Find the worst instance
        worst = None
        with open(voltage_file, newline="") as stream:
            reader = csv.DictReader(stream)
            for row in reader:
                volts = float(row["Voltage"])
                drop = volts if net == "VSS" else arguments.supply - volts
                if worst is None or drop > worst[0]:
                    worst = (drop, row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"]))
        if worst is None:
            fail(f"{voltage_file} holds no nodes")
        percent = 100.0 * worst[0] / arguments.supply
        summary["rails"][net] = {"drop_mv": round(worst[0] * 1000, 3), "drop_pct": round(percent, 3),
                                 "drop_pct_at_1x": round(percent / arguments.scale, 3),
                                 "instance": worst[1], "x": worst[2], "y": worst[3]}
        print(f"ir-spread: {net} {worst[0] * 1000:.2f} mV ({percent:.2f}%) at {arguments.scale:g} times, "
              f"{percent / arguments.scale:.2f}% at the virus power, at {worst[1]} ({worst[2]:.1f}, {worst[3]:.1f})")

    with open(os.path.join(arguments.out, "summary.json"), "w") as stream:
        json.dump(summary, stream, indent=2)
    misses = [net for net, rail in summary["rails"].items() if rail["drop_pct_at_1x"] > limit]
    if misses:
        fail(f"{', '.join(misses)} above {limit}% at the virus power")
    print(f"ir-spread: PASS, every rail within {limit}% at the virus power")


if __name__ == "__main__":
    main()
