#!/usr/bin/env python3
# ==========================================================================
# change_check.py
# Bench run on the base and on a changed layout
# ==========================================================================
"""Builds the patched bench around a design, RTL files or a routed netlist,
runs one of its runs, and holds the result to what is expected: the run
that tests a change must fail on the base, with a message that matches the
given pattern, and pass on the change."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift  # noqa: E402


def stop(message):
    print("change check: FAIL " + message)
    sys.exit(1)


scan_shift.stop = stop


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description of the patched sources")
    parser.add_argument("--rtl", nargs="*", default=[], help="RTL files in place of a netlist")
    parser.add_argument("--netlist", help="routed netlist in place of RTL files")
    parser.add_argument("--run", required=True, help="plusargs of the bench run")
    parser.add_argument("--failure", default="FAIL|mismatch|expected",
                        help="pattern of the message that the base must fail with")
    parser.add_argument("--expect", choices=("pass", "fail"), required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()

    if bool(arguments.rtl) == bool(arguments.netlist):
        stop("give either --rtl or --netlist")
    project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    if shutil.which("verilator") is None:
        stop("verilator not found")
    with open(scan_shift.need_file(arguments.design)) as handle:
        design = json.load(handle)
    bench = design.get("bench") or {}
    if not bench.get("files") or not bench.get("top"):
        stop(f"{arguments.design} lists no bench")
    period = design["clocks"][0]["period_ns"]

    os.makedirs(arguments.work, exist_ok=True)
    work = os.path.abspath(arguments.work)
    macros = [scan_shift.need_file(os.path.join(project, "tb", "macros", name + ".sv"))
              for name in ("fakeram_256x64", "fakeram7_128x64", "fakeregfile_64x64")]
    if arguments.netlist:
        # The bench imports the design's package, which a netlist lacks.
        packages = [os.path.abspath(name) for name in design["files"] if name.endswith("_pkg.sv")]
        sources = packages + scan_shift.write_models(work, project) + [os.path.abspath(scan_shift.need_file(arguments.netlist))]
    else:
        cells = os.path.join(project, "tb", "cells")
        sources = [os.path.join(cells, name) for name in sorted(os.listdir(cells)) if name.endswith(".sv")]
        sources += [os.path.abspath(scan_shift.need_file(name)) for name in arguments.rtl]
    sources += macros + [os.path.abspath(scan_shift.need_file(name)) for name in bench["files"]]

    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    scan_shift.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                    "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique",
                    "--output-groups", "4", "--output-split-cfuncs", "1000",
                    "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
                    "-j", str(arguments.threads), "--build-jobs", str(arguments.threads),
                    "--Mdir", objects, "--top-module", bench["top"], *sources],
                   os.path.join(work, "build.log"))

    log_path = os.path.join(work, "run.log")
    result = subprocess.run([os.path.join(objects, "V" + bench["top"]), *arguments.run.split(),
                             f"+period_ns={period}"],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=project)
    with open(log_path, "w") as log:
        log.write(result.stdout)
    lines = result.stdout.splitlines()
    passed = (result.returncode == 0 and any(line.strip() == "BENCH PASS" for line in lines)
              and not any("BENCH FAIL" in line for line in lines))
    misses = [line.strip() for line in lines if not line.startswith("SUMMARY")
              and re.search(arguments.failure, line)]

    if arguments.expect == "pass":
        if not passed:
            stop(f"{arguments.label}: {arguments.run} did not pass, see {log_path}")
        print(f"change check: {arguments.label}: {arguments.run} passes, as it must")
    else:
        if passed:
            stop(f"{arguments.label}: {arguments.run} passed, but the change is not there")
        if not misses:
            stop(f"{arguments.label}: {arguments.run} failed without a message matching {arguments.failure}, see {log_path}")
        print(f"change check: {arguments.label}: {arguments.run} fails, as it must ({misses[0][:160]})")


if __name__ == "__main__":
    main()
