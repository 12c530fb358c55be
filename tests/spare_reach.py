#!/usr/bin/env python3
# ==========================================================================
# spare_reach.py
# Spare clusters within reach of every register
# ==========================================================================
"""Reads a placed DEF and holds every register to the spare reach of the
specification (section 11.2): a cluster within 24 um of Manhattan wire, and
a spare buffer within 12 um, the reach of a register's own output. Distances
run between cell centres. Prints the clusters, repeaters, cells and area by
kind, and the farthest registers."""

import argparse
import re
import sys
from collections import defaultdict

REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DLL|DHL)")
SPARE = re.compile(r"^(spare_(?:\d+_\d+|fill_\d+|r\d+))_")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for sizes and the spare area")
parser.add_argument("--reach", type=float, default=24.0)
parser.add_argument("--buffer-reach", type=float, default=12.0, help="a spare buffer within this of every register")
parser.add_argument("--clusters", type=int, default=0, help="least number of clusters")
parser.add_argument("--report")
args = parser.parse_args()

text = open(args.def_file).read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
section = re.search(r"\nCOMPONENTS (\d+) ;(.*?)\nEND COMPONENTS", text, re.S)
if not units or not section:
    sys.exit("spare reach: no UNITS or COMPONENTS in " + args.def_file)
dbu = float(units.group(1))

sizes = {}
for lef in args.lef:
    for name, width, height in re.findall(r"\nMACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S):
        sizes[name] = (float(width), float(height))

registers = []
buffers = []
repeaters = set()
clusters = defaultdict(list)
kinds = defaultdict(int)
area = 0.0
unplaced = []
for entry in section.group(2).split(";"):
    match = re.match(r"\s*- (\S+) (\S+)(.*)", entry, re.S)
    if not match:
        continue
    name, master, rest = match.groups()
    place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", rest)
    if not place:
        unplaced.append(name)
        continue
    spare = SPARE.match(name.replace("\\", ""))
    if (spare or REGISTER.match(master)) and master not in sizes:
        sys.exit(f"spare reach: no LEF size for {master}")
    width, height = sizes.get(master, (0.0, 0.0))
    x, y = int(place.group(2)) / dbu + width / 2, int(place.group(3)) / dbu + height / 2
    if spare:
        if spare.group(1).startswith("spare_r"):
            repeaters.add(spare.group(1))
        else:
            clusters[spare.group(1)].append((x, y))
        if master.startswith(("BUFx4f_", "BUFx12f_")):
            buffers.append((x, y))
        kinds[master] += 1
        area += width * height
    elif REGISTER.match(master):
        registers.append((name, x, y))

spares = [r for r in unplaced if SPARE.match(r.replace("\\", ""))]
if spares:
    sys.exit(f"spare reach: {len(spares)} spare cells not placed (first: {spares[0]})")
if not registers:
    sys.exit("spare reach: no registers in " + args.def_file)
if len(clusters) < args.clusters:
    sys.exit(f"spare reach: {len(clusters)} clusters, fewer than {args.clusters}")

centers = []
for cells in clusters.values():
    xs = [c[0] for c in cells]
    ys = [c[1] for c in cells]
    centers.append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))

worst = (0.0, "")
worst_buffer = (0.0, "")
beyond = []
beyond_buffer = []
for name, x, y in registers:
    distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centers)
    if distance > worst[0]:
        worst = (distance, name)
    if distance > args.reach:
        beyond.append(name)
    distance = min(abs(x - bx) + abs(y - by) for bx, by in buffers)
    if distance > worst_buffer[0]:
        worst_buffer = (distance, name)
    if distance > args.buffer_reach:
        beyond_buffer.append(name)

lines = [f"spare clusters {len(clusters)}, repeaters {len(repeaters)}, cells {sum(kinds.values())}, area {area:.1f} um2"]
lines += [f"  {master:24s} {count}" for master, count in sorted(kinds.items())]
lines.append(f"registers {len(registers)}, farthest from a cluster {worst[0]:.1f} um ({worst[1]}), reach {args.reach:.0f} um")
lines.append(f"registers {len(registers)}, farthest from a spare buffer {worst_buffer[0]:.1f} um ({worst_buffer[1]}), reach {args.buffer_reach:.0f} um")
if args.report:
    open(args.report, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
if beyond or beyond_buffer:
    if beyond:
        print(f"spare reach: FAIL, {len(beyond)} registers beyond {args.reach:.0f} um of a cluster (first: {beyond[0]})")
    if beyond_buffer:
        print(f"spare reach: FAIL, {len(beyond_buffer)} registers beyond {args.buffer_reach:.0f} um of a spare buffer (first: {beyond_buffer[0]})")
    sys.exit(1)
print("spare reach: pass")
