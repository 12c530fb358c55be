#!/usr/bin/env python3
# ===========================================================================
# repair_causes.py
# Repair buffers traced to their synthesized drivers
# ===========================================================================

import argparse
import collections
import os
import re
import sys

import units

REPAIR = re.compile(r"^(rebuffer|load_slew|split|wire|max_length|fanout)\d")
CAUSES = ["rebuffer", "load_slew", "split", "wire", "max_length", "fanout"]
BUFFER_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
FANOUT_BINS = [("0", 0, 0), ("1", 1, 1), ("2 to 4", 2, 4), ("5 to 16", 5, 16),
               ("17 to 64", 17, 64), ("above 64", 65, None)]
TOP = 40


def fail(message):
    sys.exit("repair_causes: FAIL " + message)


# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

def read_placement(path, library):
    if not os.path.isfile(path):
        fail(f"missing DEF {path}")
    scale = None
    centres = {}
    pins = {}
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "UNITS" and fields[1:3] == ["DISTANCE", "MICRONS"]:
                scale = float(fields[3])
                continue
            if fields[0] in ("COMPONENTS", "PINS"):
                section = fields[0]
                continue
            if fields[0] == "END" and fields[1:2] == [section]:
                if section == "PINS":
                    break
                section = None
                continue
            if section is None:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            where = placed_at(words)
            if section == "COMPONENTS":
                name = words[1].replace("\\", "")
                if where is None:
                    fail(f"{path}: component {name} is not placed")
                width, height = library.size[words[2]] if words[2] in library.size else (0.0, 0.0)
                centres[name] = (where[0] / scale + width / 2, where[1] / scale + height / 2)
            elif where is not None and "NET" in words:
                net = words[words.index("NET") + 1].replace("\\", "")
                pins[net] = (where[0] / scale, where[1] / scale)
    if scale is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS line")
    if not centres:
        fail(f"{path}: no components")
    return centres, pins


def placed_at(words):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            return float(words[index + 2]), float(words[index + 3])
    return None


# ---------------------------------------------------------------------------
# Tracing
# ---------------------------------------------------------------------------

def added_buffer(netlist, synth, name):
    return (name != "<port>" and name not in synth.cells
            and BUFFER_CELL.match(netlist.cells[name]) is not None)


def original_driver(netlist, synth, buffer):
    """Walk up from a repair buffer to the first driver that synthesis wrote."""
    name = buffer
    while True:
        inputs = netlist.inputs[name]
        if len(inputs) != 1:
            fail(f"buffer {name} ({netlist.cells[name]}) has {len(inputs)} inputs")
        source = netlist.driver.get(inputs[0])
        if source is None:
            fail(f"net {inputs[0]} above {buffer} has no driver")
        driver, pin = source
        if not added_buffer(netlist, synth, driver):
            return driver, pin
        name = driver


def final_sinks(netlist, synth, driver, pin):
    """Terminal sinks of the driver's output, through the buffers the flow added."""
    if driver == "<port>":
        nets = [pin]
    else:
        nets = [net for net in netlist.outputs[driver]
                if netlist.driver.get(net) == (driver, pin)]
    sinks = []
    while nets:
        net = nets.pop()
        for sink, sink_pin in netlist.sinks.get(net, ()):
            if added_buffer(netlist, synth, sink):
                nets += netlist.outputs[sink]
            else:
                sinks.append((sink, sink_pin))
    return sinks


def synthesis_fanout(synth, driver, pin):
    if driver == "<port>":
        net = pin
    else:
        if driver not in synth.cells:
            return None
        nets = [net for net in synth.outputs[driver] if synth.driver.get(net) == (driver, pin)]
        if len(nets) != 1:
            fail(f"output {pin} of {driver} is not found in the synthesized netlist")
        net = nets[0]
    return len(synth.sinks.get(net, ()))


def family(cell):
    if cell.startswith("fake"):
        return cell
    return re.sub(r"(x\d+\w*)?_ASAP7_75t_\w+$", "", cell)


def fanout_bin(fanout):
    if fanout is None:
        return "rebuilt logic"
    for label, low, high in FANOUT_BINS:
        if fanout >= low and (high is None or fanout <= high):
            return label
    fail(f"fan-out {fanout} fits no bin")


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def cause_table(counts, keys, label):
    causes = [cause for cause in CAUSES if any(counts[key][cause] for key in keys)]
    rows = []
    for key in keys:
        rows.append([key] + [f"{counts[key][cause]:,}" for cause in causes]
                    + [f"{sum(counts[key].values()):,}"])
    rows.append(["total"] + [f"{sum(counts[key][cause] for key in keys):,}" for cause in causes]
                + [f"{sum(sum(counts[key].values()) for key in keys):,}"])
    return units.rst_table([label] + causes + ["Total"], rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--flow-home")
    args = parser.parse_args()

    library = units.Library(units.lef_files(args.flow_home))
    netlist = units.Netlist(args.netlist, library)
    synth = units.Netlist(args.synth, library)
    owner, kinds = units.attribute(netlist)
    centres, pins = read_placement(args.def_file, library)

    # Buffers by unit and by original driver
    buffers = sorted(name for name in netlist.cells if REPAIR.match(name))
    if not buffers:
        fail(f"no repair buffers in {args.netlist}")
    by_unit = collections.defaultdict(collections.Counter)
    by_family = collections.defaultdict(collections.Counter)
    by_driver = collections.defaultdict(collections.Counter)
    for buffer in buffers:
        cause = REPAIR.match(buffer).group(1)
        driver = original_driver(netlist, synth, buffer)
        by_unit[owner[buffer]][cause] += 1
        name, pin = driver
        if name == "<port>":
            kind = "input port"
        elif name in synth.cells:
            kind = family(netlist.cells[name])
        else:
            kind = "rebuilt logic"
        by_family[kind][cause] += 1
        by_driver[driver][cause] += 1

    # Original nets
    drivers = {}
    for driver, causes in by_driver.items():
        name, pin = driver
        fanout = synthesis_fanout(synth, name, pin)
        points = []
        for sink, sink_pin in final_sinks(netlist, synth, name, pin):
            point = pins.get(sink_pin) if sink == "<port>" else centres.get(sink)
            if point is None:
                fail(f"sink {sink} {sink_pin} of {name} has no placement")
            points.append(point)
        if points:
            xs = [x for x, y in points]
            ys = [y for x, y in points]
            spread = max(xs) - min(xs) + max(ys) - min(ys)
        else:
            spread = 0.0
        drivers[driver] = (sum(causes.values()), fanout, spread, len(points))

    # Fan-out histogram, against every driven net of the synthesized netlist
    synth_nets = collections.Counter()
    for net, (name, pin) in synth.driver.items():
        synth_nets[fanout_bin(len(synth.sinks.get(net, ())))] += 1
    repaired = collections.Counter()
    placed = collections.Counter()
    for driver, (count, fanout, spread, sinks) in drivers.items():
        repaired[fanout_bin(fanout)] += 1
        placed[fanout_bin(fanout)] += count

    # Report
    unit_keys = [unit for unit in units.UNITS if unit in by_unit]
    family_keys = sorted(by_family, key=lambda key: (-sum(by_family[key].values()), key))
    sources = [os.path.basename(path) for path in (args.def_file, args.netlist, args.synth)]
    lines = [f".. generated by flow/repair_causes.py from {' '.join(sources)}"]
    lines += units.rst_banner(os.path.basename(args.out), "Repair buffers by unit and driver")
    lines += [
        "",
        "==============",
        "Repair buffers",
        "==============",
        "",
        f"The layout holds {len(buffers):,} repair buffers, named by the repair step",
        "that placed them. Each is traced up through the buffers and inverters",
        "that the flow added to the first driver that synthesis wrote (or an",
        f"input port), which gives {len(drivers):,} original drivers. A driver that",
        "timing repair rebuilt is listed as rebuilt logic, since synthesis has",
        "no net for it.",
        "",
    ]
    lines += units.rst_comment("Attribution: " + units.UNIT_RULE)
    lines += [
        "",
        "1. By unit",
        "----------",
        "",
        "The table below gives the repair buffers of each unit by repair step.",
        "",
    ]
    lines += cause_table(by_unit, unit_keys, "Unit")
    lines += [
        "",
        "2. By driver cell",
        "-----------------",
        "",
        "The table below gives the repair buffers by the library cell family of",
        "their original driver, as placed.",
        "",
    ]
    lines += cause_table(by_family, family_keys, "Driver")

    top = sorted(drivers, key=lambda driver: (-drivers[driver][0], driver))[:TOP]
    rows = []
    for driver in top:
        name, pin = driver
        count, fanout, spread, sinks = drivers[driver]
        if name == "<port>":
            instance, cell, unit = pin, "input port", "port"
        else:
            instance, cell, unit = f"{name} {pin}", netlist.cells[name], owner[name]
        rows.append([f"``{instance}``", cell, unit, "--" if fanout is None else f"{fanout:,}",
                     f"{spread:.1f}", f"{count:,}"])
    lines += [
        "",
        "3. Drivers with the most buffers",
        "--------------------------------",
        "",
        f"The table below lists the {TOP} original drivers with the most repair",
        "buffers below them. Fan-out is the sink count of the driver's net in the",
        "synthesized netlist, and the spread is the half perimeter of the box",
        "around that net's sinks in the final placement.",
        "",
    ]
    lines += units.rst_table(["Driver and pin", "Cell", "Unit", "Fan-out", "Spread (um)",
                              "Buffers"], rows)

    rows = []
    for label in [label for label, low, high in FANOUT_BINS] + ["rebuilt logic"]:
        if label == "rebuilt logic" and not repaired[label]:
            continue
        nets = synth_nets[label]
        rows.append([label, f"{nets:,}" if label != "rebuilt logic" else "--",
                     f"{repaired[label]:,}", f"{placed[label]:,}",
                     f"{placed[label] / repaired[label]:.1f}" if repaired[label] else "--"])
    rows.append(["total", f"{sum(synth_nets.values()):,}", f"{sum(repaired.values()):,}",
                 f"{sum(placed.values()):,}",
                 f"{sum(placed.values()) / max(1, sum(repaired.values())):.1f}"])
    lines += [
        "",
        "4. By original fan-out",
        "----------------------",
        "",
        "The table below sorts the synthesized nets by fan-out and gives how many",
        "of them received repair buffers, and how many. Nets of fan-out 0 are",
        "left open by synthesis and connected by scan insertion (the scan inputs).",
        "",
    ]
    lines += units.rst_table(["Fan-out", "Nets", "Nets repaired", "Buffers",
                              "Buffers per net"], rows)
    with open(args.out, "w") as text:
        text.write("\n".join(lines) + "\n")
    print(f"repair_causes: {len(buffers)} repair buffers below {len(drivers)} original drivers")


if __name__ == "__main__":
    main()
