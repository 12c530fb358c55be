#!/usr/bin/env python3
# ===========================================================================
# power_units.py
# Sign-off power split by design unit and kind
# ===========================================================================

import argparse
import collections
import math
import os
import sys
import tomllib

import units

COLUMNS = ["clock network", "register internal", "combinational",
           "macros (Liberty)", "macros (fixed)", "leakage"]
TITLES = ["Clock network", "Register internal", "Combinational",
          "Macros (Liberty)", "Macros (fixed)", "Leakage"]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.01


def fail(message):
    sys.exit("power_units: FAIL " + message)


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def read_instances(path):
    if not os.path.isfile(path):
        fail(f"missing instance power table {path}")
    rows = {}
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path}: header is {header}, expected {HEADER}")
        for number, line in enumerate(text, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                fail(f"{path} line {number}: {len(fields)} fields, expected {len(HEADER)}")
            name, cell = fields[0], fields[1]
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                fail(f"{path} line {number}: power figure is not a number")
            figures = (internal, switching, leakage, total)
            # Liberty tables may give a cell a slightly negative internal
            # power, so only the other figures must be at least 0.
            if not all(math.isfinite(value) for value in figures) or min(switching, leakage) < 0:
                fail(f"{path} line {number}: power figure negative or not finite")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * total:
                fail(f"{path} line {number}: total_w differs from the sum of its parts")
            if name in rows:
                fail(f"{path} line {number}: instance {name} listed twice")
            rows[name] = (cell, internal * 1e3, switching * 1e3, leakage * 1e3)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_macro_mw(path):
    if not os.path.isfile(path):
        fail(f"missing limits {path}")
    with open(path, "rb") as text:
        limits = tomllib.load(text)
    figures = limits.get("power", {}).get("macro_mw")
    if not figures:
        fail(f"{path}: no [power] macro_mw table")
    return figures


# ---------------------------------------------------------------------------
# Split
# ---------------------------------------------------------------------------

def split(instances, netlist, owner, kinds, macro_mw):
    power = collections.defaultdict(lambda: collections.defaultdict(float))
    unattributed = []
    for name, (cell, internal, switching, leakage) in instances.items():
        if units.PHYSICAL.match(cell):
            continue
        if name not in owner:
            unattributed.append(name)
            continue
        if netlist.cells[name] != cell:
            fail(f"{name} is {cell} in the power table and {netlist.cells[name]} in the netlist")
        unit = owner[name]
        kind = kinds[name]
        row = power[unit]
        if kind in ("clock tree buffers", "clock gates"):
            row["clock network"] += internal + switching
        elif kind in ("flops", "latches"):
            row["register internal"] += internal
            row["combinational"] += switching
        elif kind == "memories":
            if cell not in macro_mw:
                fail(f"macro {cell} has no macro_mw figure")
            row["macros (Liberty)"] += internal + switching
            row["macros (fixed)"] += macro_mw[cell]
        else:
            row["combinational"] += internal + switching
        row["leakage"] += leakage
    if unattributed:
        fail(f"{len(unattributed)} instances of the power table are not in the netlist, "
             f"first {unattributed[:5]}")
    missing = [name for name in owner if name not in instances]
    if missing:
        fail(f"{len(missing)} netlist instances have no power figure, first {missing[:5]}")
    return power


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def report(power, sources, out, listed):
    figure = lambda value: f"{value:.2f}"
    order = [unit for unit in units.UNITS if unit in power]
    totals = {column: sum(power[unit][column] for unit in order) for column in COLUMNS}
    grand = sum(totals.values())

    by_unit = []
    for unit in order:
        row = power[unit]
        by_unit.append([unit] + [figure(row[column]) for column in COLUMNS]
                       + [figure(sum(row[column] for column in COLUMNS))])
    by_unit.append(["total"] + [figure(totals[column]) for column in COLUMNS] + [figure(grand)])

    by_kind = [[column, figure(totals[column]), f"{100 * totals[column] / grand:.1f}"]
               for column in COLUMNS]
    by_kind.append(["total", figure(grand), "100.0"])

    lines = [f".. generated by flow/power_units.py from {' '.join(sources)}"]
    lines += units.rst_banner(os.path.basename(out), "Sign-off power by unit and kind")
    lines += [
        "",
        "====================",
        "Power by design unit",
        "====================",
        "",
        "The figures are the sign-off power analysis at the typical corner with",
        "the workload's activity, in mW. The fixed macro figures of the sign-off",
        "limits are added to the Liberty power of each macro, so the total equals",
        "the sign-off power figure.",
        "",
        "1. By unit",
        "----------",
        "",
        "The table below gives each unit's power by kind, summed over the four",
        "channels.",
        "",
    ]
    lines += units.rst_comment("Attribution: " + units.UNIT_RULE)
    lines += [""]
    lines += units.rst_table(["Unit"] + TITLES + ["Total"], by_unit)
    lines += [
        "",
        "2. By kind",
        "----------",
        "",
        "The table below gives the design's power by kind.",
        "",
    ]
    lines += units.rst_table(["Kind", "Power (mW)", "Share (%)"], by_kind)
    if listed:
        lines += ["", "Cells that reach no unit are counted as other: " + ", ".join(
            f"``{name}``" for name in listed) + "."]
    with open(out, "w") as text:
        text.write("\n".join(lines) + "\n")
    return grand, totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--flow-home")
    args = parser.parse_args()

    instances = read_instances(args.instances)
    macro_mw = read_macro_mw(args.limits)
    library = units.Library(units.lef_files(args.flow_home))
    netlist = units.Netlist(args.netlist, library)
    owner, kinds = units.attribute(netlist)

    power = split(instances, netlist, owner, kinds, macro_mw)
    sources = [os.path.basename(path) for path in (args.instances, args.netlist, args.limits)]
    listed = sorted(name for name, unit in owner.items() if unit == "other")
    grand, totals = report(power, sources, args.out, listed)

    # Grand total against the power table
    expected = sum(internal + switching + leakage
                   for cell, internal, switching, leakage in instances.values())
    expected += sum(macro_mw[netlist.cells[name]] for name in owner if kinds[name] == "memories")
    if abs(grand - expected) > TOLERANCE_MW:
        fail(f"split total {grand:.3f} mW differs from the power table's {expected:.3f} mW")
    other = sum(power["other"].values()) if "other" in power else 0.0
    print(f"power_units: {grand:.2f} mW in {len(power)} units, "
          f"other {other:.2f} mW in {len(listed)} cells")


if __name__ == "__main__":
    main()
