#!/usr/bin/env python3
"""Copy of the sources with a functional change's patches applied."""

import argparse
import json
import os
import shutil
import subprocess
import sys

SOURCES = ["rtl", "tb", "tests", "tools", "constraints", "design.json"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--change", required=True, help="folder of the change's patches, such as eco/NAME")
    parser.add_argument("--out", required=True, help="folder of the copy, below the project's root")
    parser.add_argument("--flow-config", required=True, help="layout settings of the changed design")
    args = parser.parse_args()

    root = os.getcwd()
    out = os.path.relpath(os.path.abspath(args.out), root)
    if out.startswith(".."):
        sys.exit(f"eco copy: {args.out} is not below the project's root")

    # Copy the sources afresh, leaving the copy's own build folder
    os.makedirs(out, exist_ok=True)
    for name in SOURCES:
        target = os.path.join(out, name)
        if os.path.isdir(target):
            shutil.rmtree(target)
        elif os.path.exists(target):
            os.remove(target)
        if os.path.isdir(name):
            shutil.copytree(name, target)
        else:
            shutil.copy2(name, target)

    # Apply the patches in name order
    patches = sorted(p for p in os.listdir(args.change) if p.endswith(".patch"))
    if not patches:
        sys.exit(f"eco copy: no patch in {args.change}")
    for patch in patches:
        path = os.path.abspath(os.path.join(args.change, patch))
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-i", path],
                                cwd=out, capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            sys.exit(f"eco copy: {patch} does not apply\n{result.stderr}")
        print(f"eco copy: applied {patch}")

    # Name the copy's files from the project's root, where sign-off runs
    design_path = os.path.join(out, "design.json")
    with open(design_path) as handle:
        design = json.load(handle)

    def rebase(path):
        return os.path.join(out, path)

    design["files"] = [rebase(p) for p in design["files"]]
    design["inc"] = [rebase(p) for p in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [rebase(p) for p in bench[key]]
    design["spec"] = rebase(design["spec"]) if os.path.exists(rebase(design["spec"])) else design["spec"]
    design["model"] = rebase(design["model"])
    design["flow"]["sdc"] = [rebase(p) for p in design["flow"]["sdc"]]
    design["flow"]["config"] = args.flow_config
    with open(design_path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco copy: {out} holds the changed sources")


if __name__ == "__main__":
    main()
