#!/usr/bin/env python3
# ==========================================================================
# gate_idle.py
# Bench runs with the idle clock gate check
# ==========================================================================

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys


# 16 banks, and per channel a tap memory and the descriptor memory's two clocks
MEMORY_CLOCKS = 28


def stop(message):
    print("gate: FAIL " + message)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="project checkout")
    parser.add_argument("--design", default="design.json", help="design description, from the checkout")
    parser.add_argument("--simulator", required=True, help="simulator command")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    root = os.path.abspath(arguments.root)
    command = shlex.split(arguments.simulator)
    if not command or shutil.which(command[0]) is None:
        stop(f"simulator '{arguments.simulator}' not found")

    design_path = os.path.join(root, arguments.design)
    if not os.path.isfile(design_path):
        stop(f"missing {design_path}")
    with open(design_path) as handle:
        design = json.load(handle)
    bench = design.get("bench", {})
    runs = bench.get("plusargs", [])
    if not design.get("files") or not bench.get("files") or not runs:
        stop(f"{design_path} lists no design files, bench files or runs")

    # Models first, then the design, the bench and the check as a second top
    models = []
    for folder in ("tb/cells", "tb/macros"):
        names = sorted(name for name in os.listdir(os.path.join(root, folder)) if name.endswith(".sv"))
        if not names:
            stop(f"no models in {folder}")
        models += [os.path.join(folder, name) for name in names]
    files = models + design["files"] + bench["files"] + ["tb/awc_gate_check.sv", "tests/memory_gate_check.sv"]
    for name in files:
        if not os.path.isfile(os.path.join(root, name)):
            stop(f"missing {name}")

    os.makedirs(arguments.work, exist_ok=True)
    listing = os.path.abspath(os.path.join(arguments.work, "files.f"))
    with open(listing, "w") as handle:
        handle.write("".join(os.path.join(root, name) + "\n" for name in files))

    failed = []
    for run in runs:
        name = run.replace("+", "").replace(" ", "_")
        log_path = os.path.join(arguments.work, name + ".log")
        result = subprocess.run(command + ["-f", listing, "--top", bench["top"], "--top", "awc_gate_check",
                                           "--top", "awc_memory_gate_check"]
                                + run.split(), cwd=root,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        with open(log_path, "w") as log:
            log.write(result.stdout)
        lines = result.stdout.splitlines()
        errors = [line for line in lines if "gate: channel" in line or "memory gate:" in line and "rose" in line]
        counts = [re.search(r"memory gate: (.+) passed (\d+) of (\d+) clock edges", line) for line in lines]
        counts = [match for match in counts if match]
        passed = (result.returncode == 0 and "BENCH PASS" in lines and not errors
                  and len(counts) == MEMORY_CLOCKS)
        gated = sum(int(match.group(2)) for match in counts)
        edges = sum(int(match.group(3)) for match in counts)
        print(f"gate: {run}: {'pass' if passed else 'FAIL'}, "
              f"{len(counts)} memory clocks, {gated} of {edges} edges passed")
        for line in errors[:3]:
            print("  " + line.strip())
        if not passed:
            failed.append(run)
    if failed:
        stop(f"{len(failed)} of {len(runs)} runs failed, logs in {arguments.work}")
    print(f"gate: PASS {len(runs)} runs")


if __name__ == "__main__":
    main()
