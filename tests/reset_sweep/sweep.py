#!/usr/bin/env python3
# ==========================================================================
# sweep.py
# Reset tests of the bench over many seeds
# ==========================================================================

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import subprocess
import sys


RUN_SECONDS = 300


def stop(message):
    print("reset sweep: FAIL " + message)
    sys.exit(1)


def parse_seeds(text):
    seeds = set()
    for part in text.split(","):
        part = part.strip()
        match = re.fullmatch(r"(\d+)-(\d+)", part)
        if match:
            seeds.update(range(int(match.group(1)), int(match.group(2)) + 1))
        elif re.fullmatch(r"\d+", part):
            seeds.add(int(part))
        else:
            stop(f"cannot read seed list '{text}'")
    return sorted(seeds)


def file_list(root, design, bench_file, replacements):
    models = []
    for folder in ("tb/cells", "tb/macros"):
        names = sorted(name for name in os.listdir(os.path.join(root, folder)) if name.endswith(".sv"))
        if not names:
            stop(f"no models in {folder}")
        models += [os.path.join(root, folder, name) for name in names]

    files = [os.path.join(root, name) for name in design["files"]]
    for original, copy in replacements.items():
        target = os.path.join(root, original)
        if target not in files:
            stop(f"{original} is not a design file")
        files[files.index(target)] = os.path.abspath(copy)

    bench = [os.path.join(root, name) for name in design["bench"]["files"]]
    if bench_file:
        bench = [os.path.abspath(bench_file) if name.endswith("_tb.sv") else name for name in bench]
    listing = models + files + bench
    for name in listing:
        if not os.path.isfile(name):
            stop(f"missing {name}")
    return listing


# One run's outcome from its log: passed, failed with its first error, or
# unreadable, which counts as a failure of the check itself
def judge(test, seed, returncode, text):
    summaries = re.findall(r"^SUMMARY test=(\S+) seed=(\d+) errors=(\d+) ", text, re.M)
    verdicts = re.findall(r"^BENCH (PASS|FAIL)$", text, re.M)
    if returncode not in (0, 1) or len(summaries) != 1 or len(verdicts) != 1:
        return "broken", f"exit {returncode}, {len(summaries)} summary and {len(verdicts)} verdict lines"
    name, logged_seed, errors = summaries[0]
    if name != test or int(logged_seed) != seed:
        return "broken", f"summary names test {name} seed {logged_seed}"
    if verdicts[0] == "PASS" and int(errors) == 0 and returncode == 0:
        return "pass", ""
    if verdicts[0] == "PASS":
        return "broken", f"BENCH PASS with {errors} errors and exit {returncode}"
    first = re.search(r"^ERROR .*$", text, re.M)
    return "fail", first.group(0) if first else f"{errors} errors"


def run_one(command, cwd, log_path, test, seed):
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=RUN_SECONDS)
        text, returncode = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        text = expired.stdout or ""
        if isinstance(text, bytes):
            text = text.decode(errors="replace")
        with open(log_path, "w") as log:
            log.write(text)
        return test, seed, "broken", f"time-out after {RUN_SECONDS} s"
    with open(log_path, "w") as log:
        log.write(text)
    outcome, detail = judge(test, seed, returncode, text)
    return test, seed, outcome, detail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".", help="project checkout")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--bench", help="bench file in place of the checkout's")
    parser.add_argument("--replace", action="append", default=[], metavar="DESIGN_FILE=COPY",
                        help="a design file replaced by a copy")
    parser.add_argument("--tests", default="reset_core,reset_sweep,reset_test_mode,reset_load,reset_ready")
    parser.add_argument("--seeds", required=True, help="for example 1-200")
    parser.add_argument("--require", default="9,16,17", help="seeds that the bad inputs require")
    parser.add_argument("--periods", help="core periods in ns, for example 0.714,0.666 (default: the design's)")
    parser.add_argument("--simulator", required=True, help="event simulator, compiles and runs at once")
    parser.add_argument("--compiled", help="compiling simulator, builds a program that is then run")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", help="report file")
    arguments = parser.parse_args()

    root = os.path.abspath(arguments.root)
    design_path = os.path.join(root, arguments.design)
    if not os.path.isfile(design_path):
        stop(f"missing {design_path}")
    with open(design_path) as handle:
        design = json.load(handle)
    if not design.get("files") or not design.get("bench", {}).get("files"):
        stop(f"{design_path} lists no design or bench files")
    top = design["bench"]["top"]
    period = design["clocks"][0]["period_ns"]
    periods = [period]
    if arguments.periods:
        try:
            periods = [float(text) for text in arguments.periods.split(",")]
        except ValueError:
            stop(f"cannot read the period list '{arguments.periods}'")
        if len(set(periods)) != len(periods) or any(not 0.1 < value < 10.0 for value in periods):
            stop(f"cannot use the period list '{arguments.periods}'")

    tests = [name for name in arguments.tests.split(",") if name]
    seeds = parse_seeds(arguments.seeds)
    missing = [seed for seed in parse_seeds(arguments.require) if seed not in seeds]
    if missing:
        stop(f"the seed list leaves out {missing}")

    replacements = {}
    for item in arguments.replace:
        original, _, copy = item.partition("=")
        if not copy or not os.path.isfile(copy):
            stop(f"cannot read the replacement in '{item}'")
        replacements[original] = copy
    listing = file_list(root, design, arguments.bench, replacements)

    os.makedirs(arguments.work, exist_ok=True)
    list_path = os.path.join(arguments.work, "files.f")
    with open(list_path, "w") as handle:
        handle.write("\n".join(listing) + "\n")

    # Simulators: the event simulator compiles each run, the compiled one is
    # built once
    simulators = {}
    event = shlex.split(arguments.simulator)
    if not event or shutil.which(event[0]) is None:
        stop(f"simulator '{arguments.simulator}' not found")
    simulators["event"] = lambda test, seed, value: event + ["-f", list_path, "--top", top,
                                                             f"+test={test}", f"+seed={seed}",
                                                             f"+period_ns={value}"]
    if arguments.compiled:
        compiled = shlex.split(arguments.compiled)
        if not compiled or shutil.which(compiled[0]) is None:
            stop(f"simulator '{arguments.compiled}' not found")
        build = os.path.abspath(os.path.join(arguments.work, "compiled"))
        shutil.rmtree(build, ignore_errors=True)
        result = subprocess.run(compiled + ["--top-module", top, "-f", list_path, "--Mdir", build, "-o", "bench"],
                                cwd=root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        with open(os.path.join(arguments.work, "compile.log"), "w") as log:
            log.write(result.stdout)
        program = os.path.join(build, "bench")
        if result.returncode != 0 or not os.path.isfile(program):
            stop(f"the compiled bench was not built, see {arguments.work}/compile.log")
        simulators["compiled"] = lambda test, seed, value: [program, "+verilator+seed+1", f"+test={test}",
                                                            f"+seed={seed}", f"+period_ns={value}"]

    # A run at another period than the design's is labelled test@period
    labels = {}
    for test in tests:
        for value in periods:
            labels[(test, value)] = test if value == period else f"{test}@{value:g}"

    jobs = []
    for kind, command in simulators.items():
        os.makedirs(os.path.join(arguments.work, kind), exist_ok=True)
        for (test, value), label in labels.items():
            for seed in seeds:
                log_path = os.path.join(arguments.work, kind, f"{label}_{seed}.log")
                jobs.append((kind, command(test, seed, value), log_path, test, label, seed))

    outcomes = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(run_one, command, root, log_path, test, seed): (kind, label)
                   for kind, command, log_path, test, label, seed in jobs}
        for future in concurrent.futures.as_completed(futures):
            test, seed, outcome, detail = future.result()
            kind, label = futures[future]
            outcomes[(kind, label, seed)] = (outcome, detail)

    lines = [f"Reset sweep of {', '.join(tests)} over {len(seeds)} seeds ({arguments.seeds})",
             f"core period {', '.join(f'{value:g}' for value in periods)} ns",
             f"bench {arguments.bench or 'of the checkout'}"]
    for original, copy in replacements.items():
        lines.append(f"design file {original} replaced by {os.path.basename(copy)}")
    lines.append("")
    lines.append(f"{'simulator':10s} {'test':22s} {'runs':>5s} {'passed':>7s} {'failed':>7s} {'broken':>7s}  failing seeds")
    failing = []
    for kind in simulators:
        for label in labels.values():
            runs = [(seed, outcomes[(kind, label, seed)]) for seed in seeds]
            passed = sum(1 for _, (outcome, _) in runs if outcome == "pass")
            failed = [seed for seed, (outcome, _) in runs if outcome == "fail"]
            broken = [seed for seed, (outcome, _) in runs if outcome == "broken"]
            lines.append(f"{kind:10s} {label:22s} {len(runs):5d} {passed:7d} {len(failed):7d} {len(broken):7d}  "
                         + (" ".join(str(seed) for seed in failed + broken) or "none"))
            for seed, (outcome, detail) in runs:
                if outcome != "pass":
                    failing.append(f"{kind} {label} seed {seed} {outcome}: {detail}")
    if failing:
        lines += ["", "First error of each failing run:"] + failing
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)

    total = len(outcomes)
    if failing:
        print(f"reset sweep: FAIL {len(failing)} of {total} runs")
        sys.exit(1)
    at_periods = f" at {len(periods)} periods" if len(periods) > 1 else ""
    print(f"reset sweep: PASS {total} runs ({len(tests)} tests x {len(seeds)} seeds x {len(simulators)} simulators"
          f"{at_periods})")


if __name__ == "__main__":
    main()
