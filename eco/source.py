#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# source.py
# Patched copy of the sources for release 1.1 and the speed grade
# -----------------------------------------------------------------------------

import argparse
import json
import os
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "model", "tests", "scripts", "design.json"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", action="append", help="applied in the order given; default eco/erasure.patch")
    parser.add_argument("--out", default="build/eco/src")
    parser.add_argument("--period", type=float, help="core clock period of the copy's design.json (ns)")
    arguments = parser.parse_args()

    # Fresh copy
    if os.path.exists(arguments.out):
        shutil.rmtree(arguments.out)
    os.makedirs(arguments.out)
    for name in COPIED:
        if os.path.isdir(name):
            shutil.copytree(name, os.path.join(arguments.out, name))
        else:
            shutil.copy2(name, arguments.out)

    # Each patch must apply exactly, without fuzz or offsets left unreported
    for patch in arguments.patch or ["eco/erasure.patch"]:
        with open(patch) as handle:
            result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "--forward",
                                     "-d", arguments.out], stdin=handle, capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        if result.returncode != 0:
            sys.stderr.write(result.stderr)
            sys.exit(f"source: {patch} does not apply to this checkout")
        if "offset" in result.stdout or "fuzz" in result.stdout:
            sys.exit(f"source: {patch} applies only with offsets; regenerate it")

    # Cases of the new runs, from the patched model
    generated = ["erase_failed", "erase_resets"]
    result = subprocess.run([sys.executable, os.path.join(arguments.out, "model", "generate_cases.py"),
                             "--output", os.path.join(arguments.out, "tests", "cases")] + generated,
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        sys.exit("source: the patched generator failed")

    # Paths in design.json count from the project's root
    path = os.path.join(arguments.out, "design.json")
    with open(path) as handle:
        design = json.load(handle)
    prefix = arguments.out.rstrip("/") + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]
    design["model"] = prefix + design["model"]
    if arguments.period:
        core = next(clock for clock in design["clocks"] if clock["port"] == "core_clk")
        core["period_ns"] = arguments.period
        core["target_ns"] = arguments.period
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"source: {arguments.out} holds the patched sources")


if __name__ == "__main__":
    main()
