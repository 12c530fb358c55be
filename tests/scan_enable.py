#!/usr/bin/env python3
# ==========================================================================
# scan_enable.py
# Scan enable delay against the shift period
# ==========================================================================

import argparse
import os
import re
import sys
import tomllib

TITLE = re.compile(r"^scan enable delay at (SS|FF|TT), written by tests/scan_enable\.tcl "
                   r"\(make check-scan-enable\)$")
LISTING_TITLE = re.compile(r"^# scan enable pins at (SS|FF|TT), written by tests/scan_enable\.tcl "
                           r"\(make check-scan-enable\)$")
LISTING_HEADER = re.compile(r"^# kind\s+depth\s+rise_ps\s+fall_ps\s+rise_slew\s+fall_slew\s+cell\s+pin$")
LISTING_ROW = re.compile(r"^(flop|gate)\s+(\d+)\s+(\d+\.\d+)\s+(\d+\.\d+)\s+(\d+\.\d+)\s+(\d+\.\d+)\s+(\S+)\s+(\S+)$")
NUMBER = r"(-?\d+\.\d+)"

# Items of each section of the summary, in their order
SECTIONS = {
    "inputs": [
        ("def", re.compile(r"^  def\s+([0-9a-f]{64})  (\S+)$")),
        ("spef", re.compile(r"^  spef\s+([0-9a-f]{64})  (\S+)$")),
        ("sdc", re.compile(r"^  sdc\s+([0-9a-f]{64})  (\S+)$")),
    ],
    "late derates": [
        ("cell delay", re.compile(r"^  cell delay\s+" + NUMBER + "$")),
        ("net delay", re.compile(r"^  net delay\s+" + NUMBER + "$")),
    ],
    "port": [
        ("driving cell", re.compile(r"^  driving cell\s+(\S+/\S+)$")),
        ("input transition", re.compile(r"^  input transition\s+" + NUMBER + r" ps rise, " + NUMBER + r" ps fall$")),
        ("load", re.compile(r"^  load\s+" + NUMBER + r" fF$")),
        ("input delay", re.compile(r"^  input delay\s+" + NUMBER + r" ps$")),
        ("arrival rise", re.compile(r"^  arrival rise\s+" + NUMBER + r" ps$")),
        ("arrival fall", re.compile(r"^  arrival fall\s+" + NUMBER + r" ps$")),
        ("slew rise", re.compile(r"^  slew rise\s+" + NUMBER + r" ps$")),
        ("slew fall", re.compile(r"^  slew fall\s+" + NUMBER + r" ps$")),
    ],
    "counts": [
        (name, re.compile(r"^  " + name + r"\s+(\d+)$"))
        for name in ("scan flop pins", "clock gate pins", "other loads", "buffers",
                     "scan insertion buffers", "inverters", "depth")
    ],
    "worst": [
        (name, re.compile(r"^  " + name + r"\s+(\d+\.\d+) ps (rise|fall)\s+(\S+)\s+(\S+)$"))
        for name in ("arrival", "slew")
    ],
    "listing": [
        ("path", re.compile(r"^  (\S+)$")),
    ],
}
OTHER_LOAD = re.compile(r"^  (\S+) \((\S+)\)$")

FLOP_CELL = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
GATE_CELL = re.compile(r"^ICGx\w*_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s*((?:SDF|ICG)\w*)\s+(\\\S+|\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)


def stop(message):
    print("scan enable: FAIL " + message)
    sys.exit(1)


def read_lines(path):
    if not os.path.isfile(path):
        stop(f"missing input {path}")
    with open(path) as handle:
        return handle.read().split("\n")


# --------------------------------------------------------------------------
# Limits
# --------------------------------------------------------------------------

def shift_period(path):
    periods = []
    for number, line in enumerate(read_lines(path), 1):
        if line.lstrip().startswith("create_clock"):
            match = re.search(r"-period\s+(\d+(?:\.\d+)?)\s", line)
            if not match:
                stop(f"{path}:{number}: cannot read the clock period")
            periods.append(float(match.group(1)))
    if not periods:
        stop(f"no clock in {path}")
    return min(periods)


def slew_limit(path):
    if not os.path.isfile(path):
        stop(f"missing input {path}")
    try:
        with open(path, "rb") as handle:
            value = tomllib.load(handle)["timing"]["max_slew_ns"]
    except (tomllib.TOMLDecodeError, KeyError, TypeError) as problem:
        stop(f"cannot read the slew limit timing.max_slew_ns from {path}: {problem}")
    if isinstance(value, bool) or not isinstance(value, (int, float)) or value <= 0:
        stop(f"cannot read the slew limit timing.max_slew_ns from {path}: {value!r}")
    return value * 1000.0


# --------------------------------------------------------------------------
# SE pins in the netlist
# --------------------------------------------------------------------------

def netlist_pins(path):
    if not os.path.isfile(path):
        stop(f"missing input {path}")
    with open(path) as handle:
        text = handle.read()
    pins = {"flop": set(), "gate": set()}
    for match in INSTANCE.finditer(text):
        master, name, connections = match.groups()
        if FLOP_CELL.match(master):
            kind = "flop"
        elif GATE_CELL.match(master):
            kind = "gate"
        else:
            continue
        if not re.search(r"\.SE\s*\(\s*[^)\s]", connections):
            stop(f"SE pin of {name} ({master}) is not connected in {path}")
        pins[kind].add(name.lstrip("\\") + "/SE")
    return pins


# --------------------------------------------------------------------------
# Summary and listing of one corner
# --------------------------------------------------------------------------

def read_summary(path):
    lines = read_lines(path)
    while lines and lines[-1] == "":
        lines.pop()
    if not lines:
        stop(f"{path} is empty")
    match = TITLE.match(lines[0])
    if not match:
        stop(f"{path}:1: cannot parse: {lines[0]}")
    summary = {"corner": match.group(1), "other loads": []}
    section = None
    expected = []
    for number, line in enumerate(lines[1:], 2):
        if line == "":
            if expected:
                stop(f"{path}:{number}: section {section} ends before {expected[0][0]}")
            section = None
            continue
        if section is None:
            if line in SECTIONS and line not in summary:
                section = line
                summary[section] = {}
                expected = list(SECTIONS[section])
            elif line == "other loads" and not summary["other loads"]:
                section = line
            else:
                stop(f"{path}:{number}: cannot parse: {line}")
            continue
        if section == "other loads":
            match = OTHER_LOAD.match(line)
            if not match:
                stop(f"{path}:{number}: cannot parse: {line}")
            summary["other loads"].append(match.group(1))
            continue
        if not expected:
            stop(f"{path}:{number}: cannot parse: {line}")
        key, pattern = expected.pop(0)
        match = pattern.match(line)
        if not match:
            stop(f"{path}:{number}: cannot parse: {line}")
        summary[section][key] = match.groups()
    if expected:
        stop(f"{path}: section {section} ends before {expected[0][0]}")
    for section in SECTIONS:
        if section not in summary:
            stop(f"{path}: no section {section}")
    return summary


def read_listing(path, corner):
    lines = read_lines(path)
    while lines and lines[-1] == "":
        lines.pop()
    if len(lines) < 2:
        stop(f"{path} has no header")
    match = LISTING_TITLE.match(lines[0])
    if not match:
        stop(f"{path}:1: cannot parse: {lines[0]}")
    if match.group(1) != corner:
        stop(f"{path} is a listing at {match.group(1)}, its summary is at {corner}")
    if not LISTING_HEADER.match(lines[1]):
        stop(f"{path}:2: cannot parse: {lines[1]}")
    rows = {}
    for number, line in enumerate(lines[2:], 3):
        match = LISTING_ROW.match(line)
        if not match:
            stop(f"{path}:{number}: cannot parse: {line}")
        kind, depth, rise, fall, rise_slew, fall_slew, master, pin = match.groups()
        if not (FLOP_CELL if kind == "flop" else GATE_CELL).match(master):
            stop(f"{path}:{number}: {master} is no {kind} cell")
        if not pin.endswith("/SE"):
            stop(f"{path}:{number}: {pin} is no SE pin")
        if pin in rows:
            stop(f"{path}:{number}: {pin} is listed twice")
        rows[pin] = (kind, int(depth), float(rise), float(fall), float(rise_slew), float(fall_slew))
    return rows


def judge(summary_path, listing_path, expected_pins):
    summary = read_summary(summary_path)
    corner = summary["corner"]
    rows = read_listing(listing_path, corner)

    if float(summary["port"]["input delay"][0]) != 0.0:
        stop(f"{summary_path}: scan_en has an input delay of {summary['port']['input delay'][0]} ps, not 0")

    # counts against the listing and the netlist
    counts = summary["counts"]
    for kind, key in (("flop", "scan flop pins"), ("gate", "clock gate pins")):
        listed = {pin for pin, row in rows.items() if row[0] == kind}
        counted = int(counts[key][0])
        if counted == 0:
            stop(f"{summary_path}: no {key}")
        if counted != len(listed):
            stop(f"{summary_path} counts {counted} {key}, its listing {len(listed)}")
        if counted != len(expected_pins[kind]):
            stop(f"{summary_path} counts {counted} {key}, the netlist holds {len(expected_pins[kind])}")
        missing = sorted(expected_pins[kind] - listed)
        if missing:
            stop(f"{listing_path} lacks {len(missing)} {key} of the netlist, first {missing[0]}")
    if int(counts["other loads"][0]) != len(summary["other loads"]):
        stop(f"{summary_path} counts {counts['other loads'][0]} other loads and names {len(summary['other loads'])}")

    # worst pins against the listing
    worst = {}
    for label, first, second in (("arrival", 2, 3), ("slew", 4, 5)):
        value, edge, master, pin = summary["worst"][label]
        highest = max(max(row[first], row[second]) for row in rows.values())
        if pin not in rows or abs(float(value) - highest) > 0.01 \
                or abs(max(rows[pin][first], rows[pin][second]) - highest) > 0.01:
            stop(f"{summary_path}: worst {label} {value} ps at {pin} is not the listing's {highest:.2f} ps")
        worst[label] = (float(value), pin)
    return corner, summary["inputs"], worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--run", nargs=2, action="append", required=True, metavar=("SUMMARY", "LISTING"))
    arguments = parser.parse_args()

    period = shift_period(arguments.sdc)
    slew_max = slew_limit(arguments.limits)
    expected_pins = netlist_pins(arguments.netlist)
    if not expected_pins["flop"] or not expected_pins["gate"]:
        stop(f"no scan flop or no clock gate in {arguments.netlist}")

    results = {}
    layouts = set()
    for summary_path, listing_path in arguments.run:
        corner, inputs, worst = judge(summary_path, listing_path, expected_pins)
        if corner in results:
            stop(f"two runs at {corner}")
        results[corner] = worst
        layouts.add(inputs["def"][0])
    if len(layouts) > 1:
        stop("the corners were timed on different layouts")
    if "SS" not in results:
        stop("no run at SS")

    for corner, worst in results.items():
        value, pin = worst["arrival"]
        if value >= period:
            stop(f"worst arrival {value:.1f} ps at {pin} ({corner}) does not fit in the shift period of {period:.0f} ps")
        value, pin = worst["slew"]
        if value > slew_max:
            stop(f"worst slew {value:.1f} ps at {pin} ({corner}) is over the limit of {slew_max:.0f} ps")

    corner = max(results, key=lambda name: results[name]["arrival"][0])
    arrival, pin = results[corner]["arrival"]
    slew = max(worst["slew"][0] for worst in results.values())
    print(f"scan enable: PASS worst arrival {arrival:.1f} ps at {pin} ({corner}), worst slew {slew:.1f} ps")


if __name__ == "__main__":
    main()
