#!/usr/bin/env python3
# ==========================================================================
# reset_x.py
# Four-state reset simulation of the RTL
# ==========================================================================

import argparse
import json
import os
import shlex
import shutil
import subprocess
import sys

PASS_LINE = "reset: PASS"


def stop(message):
    print("reset: FAIL " + message)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="project checkout")
    parser.add_argument("--simulator", required=True, help="four-state simulator command")
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default="design.json", help="design description, from the checkout")
    arguments = parser.parse_args()

    root = os.path.abspath(arguments.root)
    command = shlex.split(arguments.simulator)
    if not command or shutil.which(command[0]) is None:
        stop(f"simulator '{arguments.simulator}' not found")

    # Design files, then the kit cell and macro models
    design_path = os.path.join(root, arguments.design)
    if not os.path.isfile(design_path):
        stop(f"missing {design_path}")
    with open(design_path) as handle:
        design = json.load(handle)
    if not design.get("files"):
        stop(f"{design_path} lists no design files")
    models = []
    for folder in ("tb/cells", "tb/macros"):
        names = sorted(name for name in os.listdir(os.path.join(root, folder)) if name.endswith(".sv"))
        if not names:
            stop(f"no models in {folder}")
        models += [os.path.join(folder, name) for name in names]
    files = ["tests/reset_x_tb.sv"] + design["files"] + models
    for name in files:
        if not os.path.isfile(os.path.join(root, name)):
            stop(f"missing {name}")

    os.makedirs(arguments.work, exist_ok=True)
    listing = os.path.join(arguments.work, "files.f")
    with open(listing, "w") as handle:
        handle.write("".join(os.path.join(root, name) + "\n" for name in files))

    log_path = os.path.join(arguments.work, "run.log")
    result = subprocess.run(command + ["-f", listing, "--top", "reset_x_tb"],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(log_path, "w") as log:
        log.write(result.stdout)
    lines = result.stdout.splitlines()
    for line in [line for line in lines if "reset:" in line][:12]:
        print(line)
    if result.returncode != 0:
        stop(f"simulator exited with {result.returncode}, see {log_path}")
    if not any(line.startswith(PASS_LINE) for line in lines):
        stop(f"no result line in {log_path}")


if __name__ == "__main__":
    main()
