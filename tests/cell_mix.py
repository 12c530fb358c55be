#!/usr/bin/env python3
# ==========================================================================
# cell_mix.py
# SLVT share and utilization of the routed design
# ==========================================================================

import argparse
import glob
import os
import re
import sys

SLVT_SHARE_MAX = 0.28
UTILIZATION_MAX = 0.80
MACROS = ("fakeram_256x64", "fakeram7_128x64", "fakeregfile_64x64")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
CELL_PATTERN = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(")
KIT_CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")

failures = []


def stop(message):
    print("cell mix: FAIL " + message)
    sys.exit(1)


def need_file(path):
    if not os.path.isfile(path):
        stop(f"missing input {path}")
    return path


# --------------------------------------------------------------------------
# Threshold voltages in the netlist
# --------------------------------------------------------------------------

def count_flavors(path):
    counts = {"R": 0, "L": 0, "SL": 0}
    macros = 0
    in_module = False
    with open(need_file(path)) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                in_module = True
                continue
            if words[0] == "endmodule":
                in_module = False
                continue
            if not in_module or words[0] in ("input", "output", "inout", "wire", "assign") or \
                    line.startswith((" .", "    .", "  .")) or words[0].startswith((".", ")", "//")):
                continue
            match = CELL_PATTERN.match(line)
            if not match:
                continue
            master = match.group(1)
            if master in MACROS:
                macros += 1
                continue
            flavor = KIT_CELL.match(master)
            if not flavor:
                stop(f"{path}:{number}: cannot tell the threshold voltage of {master}")
            if not master.startswith(PHYSICAL):
                counts[flavor.group(1)] += 1
    return counts, macros


# --------------------------------------------------------------------------
# Utilization of the layout
# --------------------------------------------------------------------------

def read_sizes(platform):
    sizes = {}
    paths = glob.glob(os.path.join(platform, "lef", "*.lef"))
    if not paths:
        stop(f"no LEF files in {platform}/lef")
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def utilization(path, sizes):
    dbu = None
    rows = []
    cell_area = 0.0
    macro_area = 0.0
    section = False
    with open(need_file(path)) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                dbu = int(words[3])
            elif words[0] == "ROW":
                if len(words) < 13 or words[6] != "DO" or words[10] != "STEP":
                    stop(f"{path}:{number}: cannot read row")
                rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] == "COMPONENTS":
                section = True
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                section = False
            elif section and words[0] == "-":
                master = words[2]
                if master not in sizes:
                    stop(f"{path}:{number}: no LEF size for {master}")
                width, height = sizes[master]
                if master in MACROS:
                    macro_area += width * height
                elif not master.startswith(PHYSICAL):
                    cell_area += width * height
    if dbu is None or not rows:
        stop(f"{path}: no units or no rows")

    # Rows are cut around the macros, so the core is their outline.
    row_height = 0.27
    left = min(x for x, _, _, _ in rows) / dbu
    bottom = min(y for _, y, _, _ in rows) / dbu
    right = max(x + count * step for x, _, count, step in rows) / dbu
    top = max(y for _, y, _, _ in rows) / dbu + row_height
    core_area = (right - left) * (top - bottom)
    return cell_area, macro_area, core_area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    arguments = parser.parse_args()
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

    counts, macros = count_flavors(arguments.netlist)
    cells = sum(counts.values())
    if cells == 0:
        stop(f"{arguments.netlist}: no kit cells found")
    share = counts["SL"] / cells
    print(f"cells {cells}: LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']} "
          f"({100 * share:.1f}%), and {macros} memories")
    if share > SLVT_SHARE_MAX:
        failures.append(f"SLVT is {100 * share:.1f}% of cells, limit {100 * SLVT_SHARE_MAX:.0f}%")

    cell_area, macro_area, core_area = utilization(arguments.layout, read_sizes(platform))
    used = (cell_area + macro_area) / core_area
    print(f"utilization {100 * used:.1f}%: {cell_area:.0f} um2 cells and {macro_area:.0f} um2 memories "
          f"in {core_area:.0f} um2 of core")
    if used > UTILIZATION_MAX:
        failures.append(f"utilization {100 * used:.1f}%, limit {100 * UTILIZATION_MAX:.0f}%")

    for message in failures:
        print("cell mix: FAIL " + message)
    if failures:
        sys.exit(1)
    print("cell mix: PASS")


if __name__ == "__main__":
    main()
