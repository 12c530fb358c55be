#!/usr/bin/env python3
# ==========================================================================
# clock_layers.py
# Routed length of every clock net by layer
# ==========================================================================

import argparse
import glob
import os
import re
import sys

CLOCK_PORTS = ("clk_core", "clk_fabric")
LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9")
TRUNK_LAYERS = ("M6", "M7")
SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")

# Wire below M6 within this distance of a cell or port that the net joins is
# pin access and the via stack down to it.
ACCESS_UM = 2.0

ROUTE_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
SINK_PATTERN = re.compile(r"^(DFF|SDF|DLL|DHL|ASYNC_DFF)")
PASS_PATTERN = re.compile(r"^(BUF|INV|CKINV|HB)")


class ParseError(Exception):
    pass


def stop(message):
    print("clock layers: FAIL " + message)
    sys.exit(1)


# --------------------------------------------------------------------------
# Readers
# --------------------------------------------------------------------------

def read_lef(paths):
    sizes = {}
    vias = {}
    for path in paths:
        block = None
        kind = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "VIA"):
                    block, kind = words[1], words[0]
                    if kind == "VIA":
                        vias[block] = []
                elif block and kind == "MACRO" and len(words) >= 4 and words[0] == "SIZE":
                    sizes[block] = (float(words[1]), float(words[3]))
                elif block and kind == "VIA" and len(words) >= 2 and words[0] == "LAYER":
                    if words[1] in LAYERS:
                        vias[block].append(words[1])
                elif block and len(words) >= 2 and words[0] == "END" and words[1] == block:
                    block = None
    return sizes, vias


def def_sections(path):
    """Yield (section, line) for the lines of each DEF section."""
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "VIAS") and section is None:
                section = words[0]
            elif words[0] == "UNITS" and len(words) >= 4:
                yield "UNITS", line
            elif section:
                yield section, line


def def_entries(path, wanted):
    """Yield (section, tokens) of each '- ... ;' entry in the wanted sections."""
    tokens = []
    current = None
    for section, line in def_sections(path):
        if section == "UNITS":
            yield section, line.split()
            continue
        if section not in wanted:
            continue
        words = line.split()
        if current is None:
            if words[0] != "-":
                raise ParseError(f"{section}: entry does not start with '-': {line.strip()}")
            current = section
        tokens.extend(words)
        if tokens[-1] == ";":
            yield current, tokens[:-1]
            tokens = []
            current = None
    if tokens:
        raise ParseError("DEF ends inside an entry")


def read_layout(path, vias):
    design = {"dbu": None, "components": {}, "pins": {}, "connections": {}, "pin_net": {}}
    for section, tokens in def_entries(path, ("COMPONENTS", "PINS", "NETS", "VIAS")):
        if section == "UNITS":
            design["dbu"] = int(tokens[3])
        elif section == "VIAS":
            if "LAYERS" in tokens:
                at = tokens.index("LAYERS")
                vias[tokens[1]] = [name for name in tokens[at + 1:at + 4] if name in LAYERS]
            else:
                shapes = [tokens[at + 1] for at, word in enumerate(tokens[:-1]) if word in ("RECT", "POLYGON")]
                vias[tokens[1]] = sorted({name for name in shapes if name in LAYERS}, key=LAYERS.index)
        elif section == "COMPONENTS":
            name, master = tokens[1], tokens[2]
            place = None
            for keyword in ("PLACED", "FIXED"):
                if keyword in tokens:
                    at = tokens.index(keyword)
                    place = (int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5])
            design["components"][name] = (master, place)
        elif section == "PINS":
            name = tokens[1]
            box = None
            place = None
            if "LAYER" in tokens:
                at = tokens.index("LAYER")
                box = [int(tokens[at + index]) for index in (3, 4, 7, 8)]
            for keyword in ("PLACED", "FIXED"):
                if keyword in tokens:
                    at = tokens.index(keyword)
                    place = (int(tokens[at + 2]), int(tokens[at + 3]))
            if box is None or place is None:
                raise ParseError(f"pin {name} has no shape or place")
            reach = max(abs(value) for value in box)
            design["pins"][name] = (place[0] - reach, place[1] - reach, place[0] + reach, place[1] + reach)
        else:
            name = tokens[1]
            pairs = []
            index = 2
            while index < len(tokens) and tokens[index] == "(":
                end = tokens.index(")", index)
                if end - index != 3:
                    raise ParseError(f"net {name}: cannot read connection {' '.join(tokens[index:end + 1])}")
                pairs.append((tokens[index + 1], tokens[index + 2]))
                index = end + 1
            if index < len(tokens) and tokens[index] != "+":
                raise ParseError(f"net {name}: unexpected '{tokens[index]}' after the connections")
            design["connections"][name] = pairs
            for pair in pairs:
                design["pin_net"][pair] = name
    if design["dbu"] is None:
        raise ParseError("no UNITS DISTANCE MICRONS")
    return design


def read_routes(path, nets):
    routes = {}
    for section, tokens in def_entries(path, ("NETS",)):
        if section == "NETS" and tokens[1] in nets:
            routes[tokens[1]] = tokens
    return routes


# --------------------------------------------------------------------------
# Wire geometry
# --------------------------------------------------------------------------

def read_point(tokens, index, last):
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise ParseError(f"cannot read point {' '.join(tokens[index:end + 1])}")
    point = []
    for axis in range(2):
        if values[axis] == "*":
            if last is None:
                raise ParseError("'*' with no point before it")
            point.append(last[axis])
        else:
            point.append(int(values[axis]))
    return tuple(point), end + 1


def net_segments(name, tokens, vias):
    """Wire segments of a net as (layer, start, end) in DEF units."""
    segments = []
    index = tokens.index("+") if "+" in tokens else len(tokens)
    routing = False
    layer = None
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            routing = keyword in ROUTE_STARTS
            if routing:
                layer, last = tokens[index + 2], None
                index += 3
            elif keyword in ("SHIELD", "SUBNET", "VPIN"):
                raise ParseError(f"net {name}: '+ {keyword}' is not read")
            else:
                index += 2
            continue
        if not routing:
            index += 1
            continue
        if token == "NEW":
            layer, last = tokens[index + 1], None
            index += 2
        elif token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "(":
            point, index = read_point(tokens, index, last)
            if last is not None and point != last:
                if point[0] != last[0] and point[1] != last[1]:
                    raise ParseError(f"net {name}: diagonal wire on {layer}")
                segments.append((layer, last, point))
            last = point
        elif token == "RECT":
            index = tokens.index(")", index) + 1
        elif token == "VIRTUAL":
            last, index = read_point(tokens, index + 1, last)
        elif token in vias:
            pair = vias[token]
            if layer in pair and len(pair) == 2:
                layer = pair[1] if layer == pair[0] else pair[0]
            index += 1
        else:
            raise ParseError(f"net {name}: cannot read '{token}' in its routing")
        if layer is not None and layer not in LAYERS:
            raise ParseError(f"net {name}: unknown layer {layer}")
    return segments


def covered(start, end, boxes):
    """Length of a straight segment inside the union of boxes."""
    axis = 0 if start[1] == end[1] else 1
    fixed = start[1 - axis]
    low, high = sorted((start[axis], end[axis]))
    spans = []
    for box in boxes:
        if box[1 - axis] <= fixed <= box[3 - axis]:
            begin, finish = max(low, box[axis]), min(high, box[2 + axis])
            if finish > begin:
                spans.append((begin, finish))
    total = 0
    reach = low
    for begin, finish in sorted(spans):
        begin = max(begin, reach)
        if finish > begin:
            total += finish - begin
            reach = finish
    return total


# --------------------------------------------------------------------------
# Clock networks
# --------------------------------------------------------------------------

def clock_nets(design):
    """Each clock net as (net, clock, kind, fanout), trunk or leaf."""
    found = []
    seen = set()
    for port in CLOCK_PORTS:
        queue = [design["pin_net"].get(("PIN", port))]
        if queue[0] is None:
            raise ParseError(f"no net on clock port {port}")
        while queue:
            net = queue.pop(0)
            if net in seen:
                continue
            seen.add(net)
            kind = "trunk"
            loads = 0
            for instance, pin in design["connections"][net]:
                if instance == "PIN":
                    continue
                master = design["components"].get(instance, (None, None))[0]
                if master is None:
                    raise ParseError(f"net {net}: unknown instance {instance}")
                passed = None
                if PASS_PATTERN.match(master) and pin == "A":
                    passed = "Y"
                elif master.startswith("ICG") and pin == "CLK":
                    passed = "GCLK"
                elif master.startswith("ICG") and pin == "GCLK" or \
                        PASS_PATTERN.match(master) and pin == "Y":
                    continue
                elif SINK_PATTERN.match(master) and pin == "CLK" or master.startswith("fake"):
                    kind = "leaf"
                    loads += 1
                    continue
                else:
                    raise ParseError(f"net {net}: {instance}/{pin} ({master}) is neither "
                                     f"a clock pin nor a buffer, inverter or gate input")
                loads += 1
                following = design["pin_net"].get((instance, passed))
                if following is None:
                    raise ParseError(f"{instance}/{passed} drives no net")
                queue.append(following)
            found.append((net, port, kind, loads))
    return found


def instance_box(design, sizes, instance, reach):
    master, place = design["components"][instance]
    if place is None:
        raise ParseError(f"{instance} is not placed")
    if master not in sizes:
        raise ParseError(f"no LEF size for {master}")
    dbu = design["dbu"]
    width, height = (int(round(value * dbu)) for value in sizes[master])
    if place[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = place[0], place[1]
    return (x - reach, y - reach, x + width + reach, y + height + reach)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    lefs = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    if not os.path.isfile(arguments.layout):
        stop(f"missing input {arguments.layout}")
    if not lefs:
        stop(f"no LEF files in {platform}/lef")

    try:
        sizes, vias = read_lef(lefs)
        design = read_layout(arguments.layout, vias)
        nets = clock_nets(design)
        routes = read_routes(arguments.layout, {net for net, _, _, _ in nets})
        dbu = design["dbu"]
        reach = int(ACCESS_UM * dbu)
        rows = []
        for net, clock, kind, loads in nets:
            boxes = []
            for instance, _ in design["connections"][net]:
                if instance == "PIN":
                    continue
                boxes.append(instance_box(design, sizes, instance, reach))
            for instance, pin in design["connections"][net]:
                if instance == "PIN":
                    x0, y0, x1, y1 = design["pins"][pin]
                    boxes.append((x0 - reach, y0 - reach, x1 + reach, y1 + reach))
            lengths = dict.fromkeys(LAYERS, 0)
            outside = 0
            for layer, start, end in net_segments(net, routes[net], vias):
                length = abs(end[0] - start[0]) + abs(end[1] - start[1])
                lengths[layer] += length
                if layer not in TRUNK_LAYERS and layer in SIGNAL_LAYERS:
                    outside += length - covered(start, end, boxes)
            if sum(lengths.values()) == 0:
                raise ParseError(f"clock net {net} has no routed wire")
            rows.append((net, clock, kind, loads, {layer: value / dbu for layer, value in lengths.items()},
                         outside / dbu))
    except (ParseError, ValueError, IndexError, KeyError) as error:
        stop(f"{arguments.layout}: {error}")

    # ----------------------------------------------------------------------
    # Report
    # ----------------------------------------------------------------------

    failures = []
    for net, clock, kind, loads, lengths, outside in rows:
        if lengths["M8"] > 0 or lengths["M9"] > 0:
            failures.append(f"{net}: {lengths['M8'] + lengths['M9']:.2f} um on M8 and M9, which carry power")
        if kind == "trunk" and outside > 0.001:
            failures.append(f"trunk {net}: {outside:.2f} um below M6 away from its pins")

    shown = LAYERS[:7]
    header = f"{'net':<44} {'clock':<10} {'kind':<5} {'fanout':>6} " + \
        " ".join(f"{layer:>8}" for layer in shown) + f" {'total':>9} {'<M6 off pin':>11}"
    lines = []
    for net, clock, kind, loads, lengths, outside in sorted(rows, key=lambda row: (row[1], row[2] != "trunk", row[0])):
        lines.append(f"{net.replace(chr(92), ''):<44} {clock:<10} {kind:<5} {loads:>6} " +
                     " ".join(f"{lengths[layer]:8.1f}" for layer in shown) +
                     f" {sum(lengths.values()):9.1f} {outside:11.2f}")

    summary = [f"{'clock':<10} {'kind':<5} {'nets':>5} " + " ".join(f"{layer:>8}" for layer in shown) +
               f" {'total':>9} {'<M6 off pin':>11}"]
    for clock in CLOCK_PORTS:
        for kind in ("trunk", "leaf"):
            group = [row for row in rows if row[1] == clock and row[2] == kind]
            if not group:
                continue
            totals = {layer: sum(row[4][layer] for row in group) for layer in LAYERS}
            summary.append(f"{clock:<10} {kind:<5} {len(group):>5} " +
                           " ".join(f"{totals[layer]:8.1f}" for layer in shown) +
                           f" {sum(totals.values()):9.1f} {sum(row[5] for row in group):11.2f}")

    with open(arguments.report, "w") as handle:
        handle.write("Routed clock wire by layer, in um\n\n")
        handle.write(f"Trunk nets drive only clock buffers, inverters and gates, and leaf nets drive\n"
                     f"register and memory clock pins. Wire below M6 within {ACCESS_UM:.1f} um of a cell\n"
                     f"or port on the net counts as pin access.\n\n")
        handle.write("\n".join(summary) + "\n\n")
        handle.write(header + "\n" + "\n".join(lines) + "\n")
        if failures:
            handle.write("\n" + "\n".join(failures) + "\n")

    print("\n".join(summary))
    for line in failures[:20]:
        print(line)
    trunks = sum(1 for row in rows if row[2] == "trunk")
    if failures:
        stop(f"{len(failures)} clock nets off their layers, see {arguments.report}")
    print(f"clock layers: PASS, {trunks} trunk nets on M6 and M7 beyond pin access, "
          f"{len(rows) - trunks} leaf nets, report {arguments.report}")


if __name__ == "__main__":
    main()
