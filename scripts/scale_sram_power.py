#!/usr/bin/env python3
"""SRAM power views for sign-off."""

# The kit's fakeram views charge an access on the clock pin, at every edge
# and whatever ce_in and we_in hold, so reads, writes and idle clocked
# cycles cost the same. Each input pin is charged again for every toggle of
# its own. The copies put the specification's full-access power on the clock
# pin and leakage, both scaled by one factor per macro, and set the input
# pins' tables to zero, so that a macro clocked every cycle draws exactly its
# figure whatever its data do. Timing tables are left byte for byte.

import argparse
import os
import re
import sys

FREQUENCY_HZ = 1.125e9
MILLIWATTS = {
    "fakeram_256x128": 3.0,
    "fakeram_256x64": 1.8,
    "fakeram7_256x32": 1.1,
}

UNIT_SCALE = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


def unit(text, name, suffix):
    """The library's unit of one kind, in SI."""
    match = re.search(rf'^\s*{name}\s*:\s*"?1\s*([fpnum]?){suffix}"?\s*;', text, re.M)
    if not match:
        sys.exit(f"sram-power: no {name} in the view")
    return UNIT_SCALE[match[1]]


def energy_unit(text):
    """Joules of one internal_power table entry: load unit times volt unit squared."""
    match = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*([fpnum]?)f\s*\)", text)
    if not match:
        sys.exit("sram-power: no capacitive_load_unit in the view")
    volts = unit(text, "voltage_unit", "V")
    return float(match[1]) * UNIT_SCALE[match[2]] * volts * volts


def power_groups(text):
    """Each internal_power group as (pin or bus name, start, end) in the text."""
    groups = []
    owner = None
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*(\w+)\s*\)|\binternal_power\s*\(\s*\)\s*\{", text):
        if match[1]:
            owner = match[2]
            continue
        depth = 0
        for position in range(match.end() - 1, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    groups.append((owner, match.start(), position + 1))
                    break
    return groups


def table_values(group):
    """Every number in the values() of a group's rise_power and fall_power tables."""
    return [float(value) for values in re.findall(r'values\s*\(([^)]*)\)', group)
            for value in re.findall(r"[-+\d.eE]+", values)]


def scale_values(group, factor):
    def scaled(match):
        numbers = re.sub(r"[-+]?[\d.]+(?:[eE][-+]?\d+)?", lambda number: f"{float(number[0]) * factor:.9g}", match[1])
        return f"values ({numbers})"
    return re.sub(r"values\s*\(([^)]*)\)", scaled, group)


def clock_pin(text):
    match = re.search(r"\bpin\s*\(\s*(\w+)\s*\)\s*\{[^{}]*?\bclock\s*:\s*true", text)
    if not match:
        sys.exit("sram-power: the view has no clock pin")
    return match[1]


def leakage(text):
    match = re.search(r"^\s*cell_leakage_power\s*:\s*([\d.]+)\s*;", text, re.M)
    if not match:
        sys.exit("sram-power: the view has no cell_leakage_power")
    return float(match[1]), match


def full_access_watts(text):
    """Power of one access every cycle: both clock edges, and leakage."""
    joules = energy_unit(text)
    clock = clock_pin(text)
    edges = [group for owner, start, end in power_groups(text) if owner == clock for group in [text[start:end]]]
    rise = max(table_values(re.search(r"rise_power\s*\([^)]*\)\s*\{[^}]*\}", edges[0])[0]))
    fall = max(table_values(re.search(r"fall_power\s*\([^)]*\)\s*\{[^}]*\}", edges[0])[0]))
    # OpenSTA charges an input pin the mean of its rise and fall energy at each toggle, two toggles a cycle
    dynamic = (rise + fall) / 2 * joules * 2 * FREQUENCY_HZ
    static = leakage(text)[0] * unit(text, "leakage_power_unit", "W")
    pins = sum(max(table_values(text[start:end]), default=0.0) for owner, start, end in power_groups(text) if owner != clock)
    return dynamic, static, pins


def without_power(text):
    """The view with its power groups and leakage taken out, for the timing comparison."""
    for owner, start, end in reversed(power_groups(text)):
        text = text[:start] + text[end:]
    return re.sub(r"^\s*cell_leakage_power\s*:\s*[\d.]+\s*;", "", text, flags=re.M)


def scale(source, target_mw):
    text = open(source).read()
    dynamic, static, _ = full_access_watts(text)
    factor = target_mw * 1e-3 / (dynamic + static)
    clock = clock_pin(text)

    # scale the clock pin's tables, zero the other pins' tables
    for owner, start, end in reversed(power_groups(text)):
        text = text[:start] + scale_values(text[start:end], factor if owner == clock else 0.0) + text[end:]

    # scale leakage
    value, match = leakage(text)
    text = text[:match.start(1)] + f"{value * factor:.9g}" + text[match.end(1):]
    return text, factor


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--out", default="build/sram_power")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    failed = False
    for name, target_mw in MILLIWATTS.items():
        source = os.path.join(arguments.kit, f"{name}.lib")
        if not os.path.exists(source):
            sys.exit(f"sram-power: no view {source}")
        text, factor = scale(source, target_mw)
        header = (f"/* Generated by scripts/scale_sram_power.py from the kit's {name}.lib. Do not edit.\n"
                  f"   Clock pin and leakage power scaled by {factor:.6f} to {target_mw} mW at one access a cycle\n"
                  f"   at {FREQUENCY_HZ / 1e9:g} GHz; input pin power set to zero; timing as in the kit. */\n")
        path = os.path.join(arguments.out, f"{name}.lib")
        with open(path, "w") as stream:
            stream.write(header + text)

        # check the copy: timing unchanged, power as wanted
        copy = open(path).read()
        dynamic, static, pins = full_access_watts(copy)
        total_mw = (dynamic + static) * 1e3
        same = without_power(copy[len(header):]) == without_power(open(source).read())
        good = same and abs(total_mw - target_mw) < 1e-6 and pins == 0.0
        failed |= not good
        print(f"sram-power: {name}: factor {factor:.6f}, clock {dynamic * 1e3:.6f} mW + leakage {static * 1e3:.6f} mW"
              f" = {total_mw:.6f} mW (wanted {target_mw} mW), input pins {pins:g}, timing {'unchanged' if same else 'CHANGED'}"
              f"{'' if good else ' FAIL'}")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
