#!/usr/bin/env python3
"""Layout flow steps, each run when its inputs change."""

import argparse
import hashlib
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

COMMON = [
    "PLATFORM", "DESIGN_NAME", "OPENROAD_EXE", "TECH_LEF", "SC_LEF",
    "ADDITIONAL_LEFS", "LIB_FILES", "CORNERS", "SLOW_LIB_FILES",
    "FAST_LIB_FILES", "ASAP7_USE_VT", "DONT_USE_CELLS", "PLATFORM_TCL",
    "SET_RC_TCL", "LAYER_PARASITICS_FILE", "ESTIMATE_RULES_TCL",
]

# Checks and views read a database and change none, so their keys do not
# pass on to the steps after them.
SIDE_STEPS = {"1_check", "3_views", "6_views"}

# step, flow script, settings read, outputs
STEPS = [
    ("1_synth", "synth_odb",
     ["SYNTH_NETLIST_FILES", "SDC_FILE", "FUNC_SDC", "PRE_SYNTH_TCL", "POST_SYNTH_TCL"],
     ["1_synth.odb", "1_synth.sdc"]),
    ("1_check", None, ["SDC_FILE"], []),
    ("2_1_floorplan", "floorplan",
     ["DIE_AREA", "CORE_AREA", "CORE_UTILIZATION", "CORE_ASPECT_RATIO",
      "CORE_MARGIN", "PLACE_SITE", "MAKE_TRACKS", "FASTROUTE_TCL",
      "MIN_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER", "MAX_ROUTING_LAYER",
      "ROUTING_LAYER_ADJUSTMENT", "FOOTPRINT_TCL", "IO_CONSTRAINTS",
      "PRE_FLOORPLAN_TCL", "POST_FLOORPLAN_TCL", "TIEHI_CELL_AND_PORT",
      "TIELO_CELL_AND_PORT", "TIE_SEPARATION", "SKIP_REPAIR_TIE_FANOUT",
      "REMOVE_ABC_BUFFERS", "SETUP_SLACK_MARGIN", "HOLD_SLACK_MARGIN"],
     ["2_1_floorplan.odb", "2_1_floorplan.sdc"]),
    ("2_2_floorplan_macro", "macro_place",
     ["MACRO_PLACEMENT_TCL", "MACRO_PLACE_HALO", "MACRO_BLOCKAGE_HALO",
      "PRE_MACRO_PLACE_TCL", "POST_MACRO_PLACE_TCL", "RTLMP_ARGS"],
     ["2_2_floorplan_macro.odb"]),
    ("2_3_floorplan_tapcell", "tapcell",
     ["TAPCELL_TCL", "TAP_CELL_NAME", "MACRO_ROWS_HALO_X",
      "MACRO_ROWS_HALO_Y", "PRE_TAPCELL_TCL", "POST_TAPCELL_TCL"],
     ["2_3_floorplan_tapcell.odb"]),
    ("2_4_floorplan_pdn", "pdn",
     ["PDN_TCL", "PRE_PDN_TCL", "POST_PDN_TCL"],
     ["2_4_floorplan_pdn.odb"]),
    ("2_floorplan", None, [], ["2_floorplan.odb", "2_floorplan.sdc"]),
    ("3_1_place_gp_skip_io", "global_place_skip_io",
     ["PLACE_DENSITY", "PLACE_DENSITY_LB_ADDON", "GLOBAL_PLACEMENT_ARGS",
      "PRE_GLOBAL_PLACE_SKIP_IO_TCL", "POST_GLOBAL_PLACE_SKIP_IO_TCL"],
     ["3_1_place_gp_skip_io.odb"]),
    ("3_2_place_iop", "io_placement",
     ["IO_PLACER_H", "IO_PLACER_V", "PLACE_PINS_ARGS",
      "PRE_IO_PLACEMENT_TCL", "POST_IO_PLACEMENT_TCL"],
     ["3_2_place_iop.odb"]),
    ("3_3_place_gp", "global_place",
     ["PLACE_DENSITY", "PLACE_DENSITY_LB_ADDON", "GLOBAL_PLACEMENT_ARGS",
      "GPL_TIMING_DRIVEN", "GPL_ROUTABILITY_DRIVEN", "DONT_BUFFER_PORTS",
      "BUFFER_PORTS_ARGS", "MIN_PLACE_STEP_COEF", "MAX_PLACE_STEP_COEF",
      "CELL_PAD_IN_SITES_GLOBAL_PLACEMENT", "PRE_GLOBAL_PLACE_TCL",
      "POST_GLOBAL_PLACE_TCL"],
     ["3_3_place_gp.odb"]),
    ("3_4_place_resized", "resize",
     ["EARLY_SIZING_CAP_RATIO", "CAP_MARGIN", "SLEW_MARGIN",
      "PRE_RESIZE_TCL", "POST_RESIZE_TCL"],
     ["3_4_place_resized.odb"]),
    ("3_5_place_dp", "detail_place",
     ["DETAIL_PLACEMENT_ARGS", "CELL_PAD_IN_SITES_DETAIL_PLACEMENT",
      "ENABLE_DPO", "DPO_MAX_DISPLACEMENT", "PRE_DETAIL_PLACE_TCL",
      "POST_DETAIL_PLACE_TCL"],
     ["3_5_place_dp.odb"]),
    ("3_place", None, [], ["3_place.odb", "3_place.sdc"]),
    ("3_views", None, ["CORNERS"], []),
    ("4_1_cts", "cts",
     ["PRE_CTS_TCL", "POST_CTS_TCL", "POST_CTS_SDC", "CTS_ARGS",
      "CTS_BUF_LIST", "CTS_BUF_DISTANCE", "CTS_CLUSTER_SIZE",
      "CTS_CLUSTER_DIAMETER", "SKIP_CTS_REPAIR_TIMING", "SETUP_SLACK_MARGIN",
      "HOLD_SLACK_MARGIN", "TNS_END_PERCENT",
      "CELL_PAD_IN_SITES_DETAIL_PLACEMENT", "CLOCK_BALANCE", "HOLD_BUFFER_PERCENT",
      "CLOCK_ADVANCE_GATES", "CLOCK_ADVANCE_REGISTERS", "CLOCK_ADVANCE_STAGES", "CTS_HOLD_REPAIR", "CTS_HOLD_MARGIN",
      "BLOCK_INSERTION"],
     ["4_1_cts.odb", "4_cts.sdc"]),
    ("4_cts", None, [], ["4_cts.odb"]),
    ("5_1_grt", "global_route",
     ["FASTROUTE_TCL", "ROUTING_LAYER_ADJUSTMENT", "GLOBAL_ROUTE_ARGS",
      "PRE_GLOBAL_ROUTE_TCL", "POST_GLOBAL_ROUTE_TCL",
      "SKIP_INCREMENTAL_REPAIR", "SKIP_ANTENNA_REPAIR",
      "MAX_REPAIR_ANTENNAS_ITER_GRT", "CAP_MARGIN", "SLEW_MARGIN",
      "RECOVER_POWER", "GRT_HOLD_MARGIN"],
     ["5_1_grt.odb", "5_1_grt.sdc"]),
    ("5_2_route", "detail_route",
     ["DETAILED_ROUTE_ARGS", "DETAILED_ROUTE_END_ITERATION", "OR_SEED",
      "PRE_DETAIL_ROUTE_TCL", "POST_DETAIL_ROUTE_TCL", "HOLD_BUFFER_PERCENT", "ROUTE_HOLD_MARGIN",
      "ENGINE_HOLD_GAP", "VT_RECOVER_SLACK", "VT_RECOVER_MARGIN",
      "SKIP_ANTENNA_REPAIR_POST_DRT", "MAX_REPAIR_ANTENNAS_ITER_DRT"],
     ["5_2_route.odb"]),
    ("5_3_fillcell", "fillcell",
     ["FILL_CELLS", "PRE_FILLCELL_TCL", "POST_FILLCELL_TCL"],
     ["5_3_fillcell.odb"]),
    ("5_route", None, [], ["5_route.odb", "5_route.sdc"]),
    ("6_1_fill", "density_fill",
     ["USE_FILL", "FILL_CONFIG", "PRE_DENSITY_FILL_TCL", "POST_DENSITY_FILL_TCL"],
     ["6_1_fill.odb", "6_1_fill.sdc"]),
    ("6_report", "final_report",
     ["RCX_RULES", "PRE_FINAL_REPORT_TCL", "POST_FINAL_REPORT_TCL"],
     ["6_final.odb", "6_final.def", "6_final.v", "6_final.sdc"]),
    ("6_gds", None, ["GDS_FILES", "GDS_ALLOW_EMPTY", "KLAYOUT_TECH_FILE"],
     ["6_final.gds"]),
    ("6_views", None, ["CORNERS"], []),
]

# A functional ECO starts from a routed database, changes it in one step
# (netlists of the start and of the changed RTL, the patch between them, and
# its placement and routing) and ends as the flow does
ECO_STEP = ("6_0_eco", None,
            ["ECO_START", "ECO_START_SDC", "ECO_NETLIST", "ECO_PREFIX", "ECO_ANCHORS",
             "ROUTE_HOLD_MARGIN", "FILL_CELLS", "RCX_RULES"],
            ["6_1_fill.odb", "6_1_fill.sdc", "5_route.sdc"])
ECO_ENDS = ["6_report", "6_gds", "6_views"]

# Make targets of the steps that are not named after their outputs
TARGETS = {
    "6_1_fill": ["do-6_1_fill", "do-6_1_fill.sdc"],
    "6_report": ["do-6_final.sdc", "do-6_report"],
    "6_gds": ["do-gds"],
}

SHARED_SCRIPTS = ["load.tcl", "util.tcl", "report_metrics.tcl", "read_liberty.tcl"]


def file_digest(path, cache={}):
    if path not in cache:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                digest.update(chunk)
        cache[path] = digest.hexdigest()
    return cache[path]


def settings(orfs, names):
    """Ask the flow's make for the values of the named settings."""
    command = orfs + ["print-" + name for name in names]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        sys.exit("flow: the flow's settings could not be read")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(": ")
        if name in names:
            values[name] = value.strip()
    missing = [name for name in names if name not in values]
    if missing:
        sys.exit("flow: no value printed for " + " ".join(missing))
    return values


# A step's key digests the key of the step before it, the values of the
# settings that it reads and the content of every file that they name. A step
# whose key matches the one kept from its last good run, and whose database is
# there, is kept. The first step whose key differs runs again, and so does
# every step after it.
def step_key(previous, names, values, scripts):
    digest = hashlib.sha256(previous.encode())
    for name in names:
        value = values[name]
        digest.update(f"{name}={value}\n".encode())
        for word in value.split():
            if os.path.isfile(word):
                for path in with_sourced(word):
                    digest.update(file_digest(path).encode())
    for script in scripts:
        for path in with_sourced(script):
            digest.update(file_digest(path).encode())
    return digest.hexdigest()


# A hook script may source or run others from its own folder, named as
# "[file join [file dirname [info script]] NAME]". Those count too.
SOURCED = re.compile(r"\[file join \[file dirname \[info script\]\] (\S+?)\]")


def with_sourced(path, seen=None):
    seen = [] if seen is None else seen
    if path in seen:
        return seen
    seen.append(path)
    if path.endswith((".tcl", ".sdc")):
        with open(path, errors="replace") as handle:
            for name in SOURCED.findall(handle.read()):
                sourced = os.path.join(os.path.dirname(path), name)
                if os.path.isfile(sourced):
                    with_sourced(sourced, seen)
    return seen


def run(command):
    print("flow: " + " ".join(shlex.quote(word) for word in command), flush=True)
    return subprocess.run(command).returncode == 0


def eco(orfs, values, scripts):
    """Netlists of the start and of the change, the patch, and its layout."""
    netlist_tcl, patch_py, apply_tcl = scripts
    objects = values["OBJECTS_DIR"]
    reports = values["REPORTS_DIR"]
    os.makedirs(objects, exist_ok=True)
    os.makedirs(reports, exist_ok=True)
    start = os.path.join(objects, "eco_start.tsv")
    change = os.path.join(objects, "eco_change.tsv")
    patch = os.path.join(objects, "eco_patch.tcl")
    if not (run(orfs + ["run", "RUN_SCRIPT=" + netlist_tcl, "RUN_LOG_NAME_STEM=6_0_eco_start",
                        "ECO_DUMP_ODB=" + values["ECO_START"], "ECO_DUMP_FILE=" + start])
            and run(orfs + ["run", "RUN_SCRIPT=" + netlist_tcl, "RUN_LOG_NAME_STEM=6_0_eco_change",
                            "ECO_DUMP_VERILOG=" + values["ECO_NETLIST"], "ECO_DUMP_FILE=" + change])):
        return False
    command = [sys.executable, patch_py, "--old", start, "--new", change,
               "--liberty", os.path.join(values["PLATFORM_DIR"], "lib", "NLDM"),
               "--prefix", values["ECO_PREFIX"], "--patch", patch,
               "--report", os.path.join(reports, "eco_patch.rpt"), "--threads", values["NUM_CORES"]]
    for anchor in values["ECO_ANCHORS"].split():
        command += ["--anchor", anchor]
    return run(command) and run(orfs + ["run", "RUN_SCRIPT=" + apply_tcl, "RUN_LOG_NAME_STEM=6_0_eco",
                                        "ECO_PATCH=" + patch])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--until", required=True, help="last step to reach")
    parser.add_argument("--check-script", required=True,
                        help="constraint check, run after the netlist is read")
    parser.add_argument("--views-script",
                        help="block views of the placed design, one corner a session")
    parser.add_argument("--eco", nargs=3, metavar=("NETLIST_TCL", "PATCH_PY", "APPLY_TCL"),
                        help="run a functional ECO on a routed database with these scripts")
    parser.add_argument("orfs", nargs=argparse.REMAINDER,
                        help="the flow's make command and its arguments")
    args = parser.parse_args()
    orfs = [word for word in args.orfs if word != "--"]

    steps = STEPS
    if args.eco:
        steps = [ECO_STEP] + [step for step in STEPS if step[0] in ECO_ENDS]
    names = sorted(set(COMMON + [n for step in steps for n in step[2]]
                       + ["RESULTS_DIR", "SCRIPTS_DIR", "WORK_HOME", "OBJECTS_DIR", "REPORTS_DIR",
                          "PLATFORM_DIR", "NUM_CORES"]))
    values = settings(orfs, names)
    results = values["RESULTS_DIR"]
    stamps = os.path.join(values["WORK_HOME"], "stamps")
    os.makedirs(results, exist_ok=True)
    os.makedirs(stamps, exist_ok=True)

    step_names = [step[0] for step in steps]
    if args.until not in step_names:
        sys.exit(f"flow: no step {args.until}")
    last = step_names.index(args.until)

    key = step_key("", COMMON, values,
                   [os.path.join(values["SCRIPTS_DIR"], s) for s in SHARED_SCRIPTS])
    redo = False
    for step, script, step_settings, outputs in steps[:last + 1]:
        scripts = []
        if script:
            scripts.append(os.path.join(values["SCRIPTS_DIR"], script + ".tcl"))
        if step == "2_2_floorplan_macro":
            scripts.append(os.path.join(values["SCRIPTS_DIR"], "macro_place_util.tcl"))
        if step == "1_check":
            scripts.append(args.check_script)
        if step == "6_0_eco":
            scripts += args.eco
        if step in ("3_views", "6_views"):
            if not args.views_script:
                sys.exit("flow: no script for the block views")
            scripts.append(args.views_script)
            folder = "" if step == "3_views" else "final/"
            outputs = [folder + values["DESIGN_NAME"] + suffix for suffix in
                       [".lef"] + [f"_{corner}.lib" for corner in values["CORNERS"].split()]]
        own_key = step_key(key, step_settings, values, scripts)
        stamp = os.path.join(stamps, step)
        done = open(stamp).read().strip() if os.path.exists(stamp) else ""
        present = all(os.path.exists(os.path.join(results, o)) for o in outputs)
        if step not in SIDE_STEPS:
            key = own_key
        if not redo and done == own_key and present:
            print(f"flow: {step} is up to date", flush=True)
            continue
        if step not in SIDE_STEPS:
            redo = True
        if os.path.exists(stamp):
            os.remove(stamp)
        start = time.time()
        if step == "1_synth":
            netlists = values["SYNTH_NETLIST_FILES"].split()
            for path in netlists + [values["SDC_FILE"]]:
                if not os.path.isfile(path):
                    sys.exit(f"flow: {path} is missing")
            with open(os.path.join(results, "1_2_yosys.v"), "wb") as merged:
                for path in netlists:
                    with open(path, "rb") as netlist:
                        shutil.copyfileobj(netlist, merged)
            shutil.copyfile(values["SDC_FILE"], os.path.join(results, "1_2_yosys.sdc"))
            ok = run(orfs + ["do-1_synth"])
        elif step == "6_0_eco":
            ok = eco(orfs, values, args.eco)
        elif step == "1_check":
            ok = run(orfs + ["run", "RUN_SCRIPT=" + args.check_script,
                             "RUN_LOG_NAME_STEM=1_check"])
        elif step in ("3_views", "6_views"):
            stage = "3_place" if step == "3_views" else "6_final"
            ok = all(run(orfs + ["run", "CORNERS=" + corner, "VIEWS_STAGE=" + stage,
                                 "RUN_SCRIPT=" + args.views_script,
                                 f"RUN_LOG_NAME_STEM={step}_{corner}"])
                     for corner in values["CORNERS"].split())
        elif step in TARGETS:
            ok = run(orfs + TARGETS[step])
        elif script is None:
            ok = run(orfs + [f"do-{output}" if output.endswith(".sdc")
                             else f"do-{output[:-4]}" for output in outputs])
        else:
            ok = run(orfs + [f"do-{step}"])
        if not ok:
            sys.exit(f"flow: {step} failed")
        with open(stamp, "w") as handle:
            handle.write(own_key + "\n")
        print(f"flow: {step} done in {time.time() - start:.0f} s", flush=True)


if __name__ == "__main__":
    main()
