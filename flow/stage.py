#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# stage.py
# Runs a flow stage unless its inputs' content is unchanged
# -----------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import subprocess
import sys
import time


def digest(paths, command):
    hasher = hashlib.sha256()
    hasher.update(command.encode())
    for variable in ("PDK_ROOT", "FLOW_HOME"):
        hasher.update(f"{variable}={os.environ.get(variable, '')}\n".encode())
    for path in paths:
        hasher.update(f"\n{path}\n".encode())
        with open(path, "rb") as handle:
            hasher.update(handle.read())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--build", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--design", help="design.json whose source files count as inputs")
    parser.add_argument("--outputs", nargs="+", required=True)
    if "--" not in sys.argv:
        sys.exit("stage.py: the command follows '--'")
    split = sys.argv.index("--")
    arguments = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]

    # Inputs
    inputs = list(arguments.inputs)
    if arguments.design:
        with open(arguments.design) as handle:
            design = json.load(handle)
        inputs += [arguments.design] + design["files"]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{arguments.name}: missing inputs: {' '.join(missing)}")

    os.makedirs(arguments.build, exist_ok=True)
    stamp = os.path.join(arguments.build, f"{arguments.name}.stamp")
    log = os.path.join(arguments.build, f"{arguments.name}.log")
    wanted = digest(inputs, " ".join(command))
    if os.path.isfile(stamp) and all(os.path.isfile(path) for path in arguments.outputs):
        with open(stamp) as handle:
            if handle.read().strip() == wanted:
                print(f"{arguments.name}: up to date ({stamp})")
                return

    # Run
    if os.path.exists(stamp):
        os.remove(stamp)
    print(f"{arguments.name}: running, log in {log}", flush=True)
    start = time.time()
    environment = dict(os.environ, TMPDIR="/tmp", FLOW_BUILD=arguments.build)
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment)
    minutes = (time.time() - start) / 60.0
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-15:]
        sys.stderr.write("".join(tail))
        sys.exit(f"{arguments.name}: failed after {minutes:.1f} min (exit {result.returncode}), see {log}")
    missing = [path for path in arguments.outputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{arguments.name}: finished without {' '.join(missing)}")
    with open(stamp, "w") as handle:
        handle.write(wanted + "\n")
    print(f"{arguments.name}: done in {minutes:.1f} min")


if __name__ == "__main__":
    main()
