#!/usr/bin/env python3
# ==========================================================================
# check_floorplan.py
# Floorplan, pin, layer and scan targets of the placed design
# ==========================================================================

import argparse
import glob
import os
import re
import sys

DBU_DEFAULT = 1000
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")

# targets of the specification
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
UTILIZATION = 0.63
UTILIZATION_TOLERANCE = 0.005
REGION_DENSITY_MAX = 0.90
SLVT_SHARE_MAX = 0.28
CHAINS = 8
CHAIN_SPREAD = 0.10
SIGNAL_LAYERS = ("M2", "M7")
SOUTH_PREFIXES = ("dac", "load_")
SUPPLY_PINS = ("VDD", "VSS")
SPARE = re.compile(r"^spare_(?:\d+_\d+|fill_\d+|r\d+)_")

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def note(message):
    print("     " + message)


# --------------------------------------------------------------------------
# Readers
# --------------------------------------------------------------------------

def read_lef_sizes():
    sizes = {}
    for path in glob.glob(os.path.join(PLATFORM, "lef", "*.lef")):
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


def read_def(path):
    design = {"components": [], "pins": {}, "regions": {}, "groups": {}, "dbu": DBU_DEFAULT}
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        design["dbu"] = int(units.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        fail(f"{path}: no DIEAREA")
        return design
    design["die"] = [int(value) for value in die.groups()]
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    design["rows"] = [tuple(int(value) for value in row) for row in rows]

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";") if section else []:
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"name": words[1].replace("\\", ""), "master": words[2], "placed": False}
        placement = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if placement:
            component.update(placed=True, x=int(placement.group(2)), y=int(placement.group(3)),
                             orient=placement.group(4))
        region = re.search(r"\+ REGION (\S+)", entry)
        if region:
            component["region"] = region.group(1)
        design["components"].append(component)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";\n") if section else []:
        name = re.search(r"^\s*- (\S+)", entry)
        placement = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if name and placement:
            design["pins"][name.group(1).replace("\\", "")] = (int(placement.group(1)), int(placement.group(2)))

    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    for entry in section.group(1).split(";") if section else []:
        name = re.search(r"- (\S+)", entry)
        if name:
            boxes = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            design["regions"][name.group(1)] = [tuple(int(value) for value in box) for box in boxes]
    return design


def read_make_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*)$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

def check_outline(design, floorplan, sizes):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    width = (x1 - x0) / dbu
    height = (y1 - y0) / dbu
    aspect = width / height
    rows = len(floorplan["rows"])
    note(f"die {width:.2f} x {height:.2f} um ({width * height:.0f} um2), aspect {aspect:.3f}, {rows} rows")
    if abs(aspect - ASPECT) > ASPECT * ASPECT_TOLERANCE:
        fail(f"die aspect {aspect:.3f}, not 3:2")
    if rows % 2:
        fail(f"{rows} rows, not an even number")

    # The synthesized cells, as scan flops, stand in the floorplan. The
    # spare cells are added later, so they are counted in the placed layout.
    core_area = sum(count * step for _, _, count, step in floorplan["rows"]) / dbu * 0.27
    cell_area = 0.0
    macro_area = 0.0
    for component in floorplan["components"]:
        size = sizes.get(component["master"])
        if size is None:
            fail(f"no LEF size for {component['master']}")
            continue
        area = size[0] * size[1]
        if component["master"].startswith("fake"):
            macro_area += area
        elif not component["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
            cell_area += area
    spare_area = 0.0
    spares = 0
    for component in design["components"]:
        if SPARE.match(component["name"]):
            size = sizes.get(component["master"])
            if size is None:
                fail(f"no LEF size for {component['master']}")
                continue
            spare_area += size[0] * size[1]
            spares += 1
    if spares == 0:
        fail("no spare cells in the placed layout")
    utilization = (cell_area + spare_area + macro_area) / core_area
    note(f"starting utilization {100 * utilization:.2f}%: {cell_area:.0f} um2 of cells as scan flops, "
         f"{spare_area:.1f} um2 in {spares} spare cells and {macro_area:.0f} um2 of macros "
         f"over {core_area:.0f} um2 of rows")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"starting utilization {100 * utilization:.2f}%, target 63% within 0.5 points")


def check_macros(design, sizes):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    banks = []
    for component in design["components"]:
        if not component["master"].startswith("fake"):
            continue
        if not component["placed"]:
            fail(f"macro {component['name']} is not placed")
            continue
        width, height = sizes[component["master"]]
        box = (component["x"], component["y"],
               component["x"] + round(width * dbu), component["y"] + round(height * dbu))
        if box[0] < x0 or box[1] < y0 or box[2] > x1 or box[3] > y1:
            fail(f"macro {component['name']} lies outside the die")
        component["box"] = box
        if component["master"] == "fakeram_256x64":
            banks.append(component)
    if len(banks) != 16:
        fail(f"{len(banks)} banks placed, 16 expected")
        return

    # pins sit on the macro's west edge in N, on its east edge in FN
    for group in range(4):
        members = [bank for bank in banks
                   if int(re.search(r"g_bank\[(\d+)\]", bank["name"]).group(1)) // 4 == group]
        spine = sum(bank["box"][0] + bank["box"][2] for bank in members) / (2 * len(members))
        for bank in members:
            centre = (bank["box"][0] + bank["box"][2]) / 2
            faces_east = bank["orient"] in ("FN", "S")
            if faces_east != (centre < spine):
                fail(f"{bank['name']} ({bank['orient']}) does not face the spine of group {group}")
        columns = sorted({bank["box"][0] for bank in members})
        note(f"bank group {group}: columns at x = {', '.join(f'{c / dbu:.1f}' for c in columns)} um")


def check_halos(design, sizes, settings):
    dbu = design["dbu"]
    halo_x = round(float(settings.get("MACRO_ROWS_HALO_X", "0")) * dbu)
    halo_y = round(float(settings.get("MACRO_ROWS_HALO_Y", "0")) * dbu)
    if halo_x <= 0 or halo_y <= 0:
        fail("no macro keep-out in the layout settings")
    macros = [component["box"] for component in design["components"] if "box" in component]
    intruders = 0
    for component in design["components"]:
        if component["master"].startswith("fake") or not component["placed"]:
            continue
        size = sizes.get(component["master"], (0.0, 0.0))
        box = (component["x"], component["y"],
               component["x"] + round(size[0] * dbu), component["y"] + round(size[1] * dbu))
        for macro in macros:
            if (box[0] < macro[2] + halo_x and box[2] > macro[0] - halo_x
                    and box[1] < macro[3] + halo_y and box[3] > macro[1] - halo_y):
                if not component["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
                    intruders += 1
                break
    note(f"{intruders} cells inside the {halo_x / dbu} x {halo_y / dbu} um keep-out of a macro")
    if intruders:
        fail(f"{intruders} cells inside macro keep-outs")


def check_pins(design, south_file):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    order = []
    with open(south_file) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if words:
                order.append(words[-1])
    placed = design["pins"]
    missing = [name for name in order if name not in placed]
    if missing:
        fail(f"{len(missing)} pins of the south order are not placed, first {missing[0]}")
        return
    xs = [placed[name][0] for name in order]
    if any(b <= a for a, b in zip(xs, xs[1:])):
        position = next(i for i, (a, b) in enumerate(zip(xs, xs[1:])) if b <= a)
        fail(f"south pins out of order at {order[position]} and {order[position + 1]}")
    for name, (x, y) in placed.items():
        if name in SUPPLY_PINS:
            continue
        south = name.startswith(SOUTH_PREFIXES)
        edge = "south" if y <= y0 + dbu else "north" if y >= y1 - dbu else "side"
        if south and edge != "south":
            fail(f"pin {name} is on the {edge} edge, not the south")
        if not south and edge != "north":
            fail(f"pin {name} is on the {edge} edge, not the north")
    unordered = [name for name in placed if name.startswith(SOUTH_PREFIXES) and name not in order]
    if unordered:
        fail(f"{len(unordered)} south pins are missing from the committed order")
    north = len([name for name in placed if name not in SUPPLY_PINS]) - len(order)
    note(f"{len(order)} south pins in the committed order, {north} north pins")


def check_regions(design, sizes):
    dbu = design["dbu"]
    for region, boxes in design["regions"].items():
        if not region.startswith("channel"):
            continue
        area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes) / dbu / dbu
        used = 0.0
        for component in design["components"]:
            if not component["placed"] or component["master"].startswith(("FILLER", "DECAP")):
                continue
            size = sizes.get(component["master"], (0.0, 0.0))
            cx = component["x"] + size[0] * dbu / 2
            cy = component["y"] + size[1] * dbu / 2
            if any(b[0] <= cx < b[2] and b[1] <= cy < b[3] for b in boxes):
                used += size[0] * size[1]
        density = used / area
        note(f"region {region}: {100 * density:.1f}% of {area:.0f} um2")
        if density > REGION_DENSITY_MAX:
            fail(f"region {region} is {100 * density:.1f}% full")


def check_thresholds(design):
    cells = [c for c in design["components"]
             if not c["master"].startswith(("fake", "TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(1 for c in cells if c["master"].endswith("_SL"))
    share = slvt / max(len(cells), 1)
    note(f"{len(cells)} placed cells, SLVT {100 * share:.1f}%")
    if share > SLVT_SHARE_MAX:
        fail(f"SLVT is {100 * share:.1f}% of cells")


def check_layers(settings):
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    note(f"signal layers {low} to {high}")
    if (low, high) != SIGNAL_LAYERS:
        fail(f"signal routing layers {low} to {high}, expected {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")


def check_scan(chains_file, order_file):
    lengths = {}
    ends = {}
    clocks = {}
    with open(order_file) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, instance, _, clock = line.split()
            chain = int(chain)
            lengths[chain] = lengths.get(chain, 0) + 1
            position = int(position)
            if position >= ends.get(chain, (-1, ""))[0]:
                ends[chain] = (position, instance)
            clocks.setdefault(chain, set()).add(clock)
    if len(lengths) != CHAINS:
        fail(f"{len(lengths)} scan chains, {CHAINS} expected")
        return
    shortest = min(lengths.values())
    longest = max(lengths.values())
    note(f"scan chains of {shortest} to {longest} flops")
    if longest > shortest * (1 + CHAIN_SPREAD):
        fail(f"scan chain lengths {shortest} to {longest} differ by more than 10%")
    for chain, (_, instance) in ends.items():
        if ".meta_q" in instance or ".stage_q[0]" in instance:
            fail(f"scan chain {chain} ends on synchronizer first stage {instance}")
    with open(chains_file) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            chain, lockups, chain_clocks = int(words[0]), int(words[4]), words[6].split(",")
            if len(chain_clocks) > 1 and lockups < len(chain_clocks) - 1:
                fail(f"scan chain {chain} changes clock without a lockup latch")


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--config", required=True, help="layout settings")
    parser.add_argument("--south", required=True, help="committed south pin order")
    parser.add_argument("--chains", required=True, help="scan chain summary")
    parser.add_argument("--order", required=True, help="scan flop order")
    arguments = parser.parse_args()

    for path in vars(arguments).values():
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    if failures:
        return 1

    sizes = read_lef_sizes()
    floorplan = read_def(arguments.floorplan)
    placed = read_def(arguments.placed)
    if "die" not in placed or "die" not in floorplan:
        return 1

    check_outline(placed, floorplan, sizes)
    check_macros(placed, sizes)
    settings = read_make_settings(arguments.config)
    check_halos(placed, sizes, settings)
    check_pins(placed, arguments.south)
    check_regions(placed, sizes)
    check_thresholds(placed)
    check_layers(settings)
    check_scan(arguments.chains, arguments.order)

    if failures:
        print(f"FLOORPLAN FAIL: {len(failures)} targets missed")
        return 1
    print("FLOORPLAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
