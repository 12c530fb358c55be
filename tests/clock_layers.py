#!/usr/bin/env python3
# ==========================================================================
# clock_layers.py
# Routed clock wire by layer and tree level
# ==========================================================================

import argparse
import glob
import hashlib
import heapq
import os
import sys
from bisect import bisect_left, bisect_right

CLOCK_PORTS = ("clk_core", "clk_fabric")
LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9")
LOW_LAYERS = ("M1", "M2", "M3", "M4", "M5")
POWER_LAYERS = ("M8", "M9")
LEVELS = ("root", "trunk", "branch", "leaf")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

# Wire below M6 is pin access up to this distance from one of the net's own
# pins, measured along the wire. Cell pins are on M1, and the climb to M6
# takes one jog on each of M2 to M5, each shorter than a track pitch of the
# layer above (0.036, 0.048, 0.048 and 0.064 um in the technology LEF, 0.196 um
# in all). A pin under the supply straps moves its stack clear of them, which
# adds at most half the span of an M5 pair (0.156 um) and of an M6 pair
# (0.336 um), 0.688 um in all.
ACCESS_UM = 0.75

BUFFER_PREFIXES = ("BUF", "INV", "CKINV", "HB")
GATE_PREFIXES = ("ICG",)
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
NET_OPTIONS = {"USE": 1, "NONDEFAULTRULE": 1, "WEIGHT": 1, "SOURCE": 1, "ORIGINAL": 1,
               "PATTERN": 1, "ESTCAP": 1, "FREQUENCY": 1, "SHIELDNET": 1, "XTALK": 1,
               "FIXEDBUMP": 0, "PROPERTY": 2}
ROUTE_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS",
            "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
            "SCANCHAINS", "GROUPS")
INFINITE = float("inf")


class ParseError(Exception):
    pass


def stop(message):
    print("clock layers: FAIL " + message)
    sys.exit(1)


# --------------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------------

def read_lef(paths):
    layers = {}
    vias = {}
    masters = {}
    for path in paths:
        blocks = []
        master = None
        pin = None
        shape_layer = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split("#")[0].split()
                if not words:
                    continue
                keyword = words[0]
                inside = blocks[-1] if blocks else (None, None)

                if keyword == "END":
                    if len(words) == 1:
                        if inside[0] in ("PORT", "OBS"):
                            blocks.pop()
                        continue
                    if blocks and words[1] == inside[1]:
                        blocks.pop()
                        if inside[0] == "PIN":
                            pin = None
                        elif inside[0] == "MACRO":
                            master = None
                    continue

                if inside[0] is None:
                    if keyword == "LAYER" and len(words) == 2:
                        blocks.append(("LAYER", words[1]))
                        layers[words[1]] = {}
                    elif keyword == "VIA" and len(words) >= 2:
                        blocks.append(("VIA", words[1]))
                        vias[words[1]] = []
                    elif keyword == "MACRO":
                        blocks.append(("MACRO", words[1]))
                        master = {"size": None, "origin": (0.0, 0.0), "class": None, "pins": {}}
                        masters[words[1]] = master
                    elif keyword in ("VIARULE", "SITE", "NONDEFAULTRULE"):
                        blocks.append((keyword, words[1]))
                    elif keyword in ("SPACING", "UNITS", "PROPERTYDEFINITIONS"):
                        blocks.append((keyword, keyword))
                    continue

                if inside[0] == "LAYER" and keyword in ("PITCH", "WIDTH", "SPACING", "DIRECTION", "TYPE"):
                    if keyword not in layers[inside[1]]:
                        layers[inside[1]][keyword] = [word for word in words[1:] if word != ";"]
                elif inside[0] == "VIA" and keyword == "LAYER":
                    if words[1] in LAYERS:
                        vias[inside[1]].append(words[1])
                elif inside[0] == "MACRO":
                    if keyword == "CLASS":
                        master["class"] = words[1]
                    elif keyword == "SIZE":
                        master["size"] = (float(words[1]), float(words[3]))
                    elif keyword == "ORIGIN":
                        master["origin"] = (float(words[1]), float(words[2]))
                    elif keyword == "PIN":
                        blocks.append(("PIN", words[1]))
                        pin = {"direction": None, "use": None, "shapes": []}
                        master["pins"][words[1]] = pin
                    elif keyword == "OBS":
                        blocks.append(("OBS", None))
                elif inside[0] == "PIN":
                    if keyword == "DIRECTION":
                        pin["direction"] = words[1]
                    elif keyword == "USE":
                        pin["use"] = words[1]
                    elif keyword == "PORT":
                        blocks.append(("PORT", None))
                        shape_layer = None
                elif inside[0] == "PORT":
                    if keyword == "LAYER":
                        shape_layer = words[1]
                    elif keyword in ("RECT", "POLYGON"):
                        values = [float(word) for word in words[1:] if word not in (";", "MASK")]
                        if words[1] == "MASK":
                            values = values[1:]
                        xs, ys = values[0::2], values[1::2]
                        if shape_layer is None or not xs or len(xs) != len(ys):
                            raise ParseError(f"{path}:{number}: cannot read pin shape")
                        pin["shapes"].append((shape_layer, min(xs), min(ys), max(xs), max(ys)))
        if blocks:
            raise ParseError(f"{path}: ends inside {blocks[-1][0]} {blocks[-1][1]}")
    for name in vias:
        vias[name] = sorted(set(vias[name]), key=LAYERS.index)
    return layers, vias, masters


def track_pitch(layers, name):
    layer = layers.get(name)
    if not layer:
        raise ParseError(f"technology LEF has no layer {name}")
    # A pair of pitches is x then y, and tracks run across the preferred direction
    if "PITCH" in layer:
        values = layer["PITCH"]
        if len(values) == 2 and layer.get("DIRECTION") == ["HORIZONTAL"]:
            return float(values[1])
        return float(values[0])
    if "WIDTH" in layer and "SPACING" in layer:
        return float(layer["WIDTH"][0]) + float(layer["SPACING"][0])
    raise ParseError(f"technology LEF gives no pitch for {name}")


# --------------------------------------------------------------------------
# DEF
# --------------------------------------------------------------------------

def def_entries(path, wanted):
    """Yield (section, tokens) for UNITS and each '- ... ;' entry of the wanted sections."""
    section = None
    tokens = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    yield "UNITS", words
                elif words[0] in wanted or words[0] in SECTIONS:
                    section = words[0]
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section and not tokens:
                section = None
                continue
            if section not in wanted:
                continue
            if not tokens and words[0] != "-":
                raise ParseError(f"line {number}: {section} entry does not start with '-': {line.strip()}")
            tokens.extend(words)
            if tokens[-1] == ";":
                yield section, tokens[:-1]
                tokens = []
    if tokens or section is not None:
        raise ParseError("DEF ends inside a section")


def transform_shape(shape, orient, width, height):
    """Cell-relative rectangle placed by orientation, lower left at the origin."""
    x0, y0, x1, y1 = shape
    corners = [(x0, y0), (x1, y1)]
    mapping = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x),
        "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (height - y, width - x),
    }
    points = [mapping[orient](x, y) for x, y in corners]
    return (min(p[0] for p in points), min(p[1] for p in points),
            max(p[0] for p in points), max(p[1] for p in points))


def rotate_about(shape, orient):
    """Port shape around its placement point."""
    x0, y0, x1, y1 = shape
    mapping = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (-x, -y),
        "FN": lambda x, y: (-x, y),
        "FS": lambda x, y: (x, -y),
        "W": lambda x, y: (-y, x),
        "E": lambda x, y: (y, -x),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (-y, -x),
    }
    points = [mapping[orient](x, y) for x, y in ((x0, y0), (x1, y1))]
    return (min(p[0] for p in points), min(p[1] for p in points),
            max(p[0] for p in points), max(p[1] for p in points))


def read_placement(tokens):
    for keyword in ("PLACED", "FIXED", "COVER"):
        if keyword in tokens:
            at = tokens.index(keyword)
            if tokens[at + 1] != "(" or tokens[at + 4] != ")" or tokens[at + 5] not in ORIENTATIONS:
                raise ParseError(f"cannot read placement of {tokens[1]}")
            return int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5]
    return None


def read_port_shapes(tokens):
    """Port shapes of a DEF pin as (layer, x0, y0, x1, y1) in DEF units."""
    ports = [[[], None]]
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        keyword = tokens[index + 1]
        if keyword == "PORT":
            if ports[-1][0] or ports[-1][1]:
                ports.append([[], None])
            index += 2
        elif keyword == "LAYER":
            layer = tokens[index + 2]
            at = tokens.index("(", index)
            values = tokens[at:at + 8]
            if len(values) != 8 or values[3] != ")" or values[4] != "(" or values[7] != ")":
                raise ParseError(f"pin {tokens[1]}: cannot read its shape on {layer}")
            ports[-1][0].append((layer, int(values[1]), int(values[2]), int(values[5]), int(values[6])))
            index = at + 8
        elif keyword == "POLYGON":
            raise ParseError(f"pin {tokens[1]}: polygon shapes are not read")
        elif keyword in ("PLACED", "FIXED", "COVER"):
            at = index + 2
            if tokens[at] != "(" or tokens[at + 3] != ")" or tokens[at + 4] not in ORIENTATIONS:
                raise ParseError(f"pin {tokens[1]}: cannot read its placement")
            ports[-1][1] = (int(tokens[at + 1]), int(tokens[at + 2]), tokens[at + 4])
            index = at + 5
        else:
            index += 2
    shapes = []
    for port_shapes, place in ports:
        if port_shapes and place is None:
            raise ParseError(f"pin {tokens[1]} has a shape but no placement")
        for layer, x0, y0, x1, y1 in port_shapes:
            a0, b0, a1, b1 = rotate_about((x0, y0, x1, y1), place[2])
            shapes.append((layer, place[0] + a0, place[1] + b0, place[0] + a1, place[1] + b1))
    return shapes


def read_design(path):
    design = {"dbu": None, "components": {}, "ports": {}, "connections": {},
              "pin_net": {}, "clock_use": set()}
    vias = {}
    for section, tokens in def_entries(path, ("VIAS", "COMPONENTS", "PINS", "NETS")):
        if section == "UNITS":
            if tokens[1:3] != ["DISTANCE", "MICRONS"] or len(tokens) < 4:
                raise ParseError("cannot read UNITS")
            design["dbu"] = int(tokens[3])
        elif section == "VIAS":
            if "LAYERS" in tokens:
                at = tokens.index("LAYERS")
                layers = [name for name in tokens[at + 1:at + 4] if name in LAYERS]
            else:
                layers = [tokens[at + 1] for at, word in enumerate(tokens[:-1]) if word in ("RECT", "POLYGON")]
            vias[tokens[1]] = sorted({name for name in layers if name in LAYERS}, key=LAYERS.index)
        elif section == "COMPONENTS":
            design["components"][tokens[1]] = (tokens[2], read_placement(tokens))
        elif section == "PINS":
            design["ports"][tokens[1]] = tokens
        else:
            name = tokens[1]
            pairs = []
            index = 2
            while index < len(tokens) and tokens[index] == "(":
                end = tokens.index(")", index)
                inner = tokens[index + 1:end]
                if len(inner) == 4 and inner[2:] == ["+", "SYNTHESIZED"]:
                    inner = inner[:2]
                if len(inner) != 2:
                    raise ParseError(f"net {name}: cannot read connection {' '.join(tokens[index:end + 1])}")
                pairs.append(tuple(inner))
                index = end + 1
            if index < len(tokens) and tokens[index] != "+":
                raise ParseError(f"net {name}: unexpected '{tokens[index]}' after the connections")
            design["connections"][name] = pairs
            for pair in pairs:
                design["pin_net"][pair] = name
            if "CLOCK" in tokens and any(tokens[at - 1] == "USE" for at, word in enumerate(tokens)
                                         if word == "CLOCK"):
                design["clock_use"].add(name)
    if design["dbu"] is None:
        raise ParseError("no UNITS DISTANCE MICRONS")
    return design, vias


def read_routes(path, nets):
    routes = {}
    for section, tokens in def_entries(path, ("NETS",)):
        if section == "NETS" and tokens[1] in nets:
            routes[tokens[1]] = tokens
    return routes


# --------------------------------------------------------------------------
# Wire geometry
# --------------------------------------------------------------------------

def read_point(tokens, index, last, name):
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise ParseError(f"net {name}: cannot read point {' '.join(tokens[index:end + 1])}")
    point = []
    for axis in range(2):
        if values[axis] == "*":
            if last is None:
                raise ParseError(f"net {name}: '*' with no point before it")
            point.append(last[axis])
        else:
            point.append(int(values[axis]))
    return tuple(point), end + 1


def net_geometry(name, tokens, vias):
    """Wires, vias and patches of a net in DEF units."""
    wires = []
    cuts = []
    patches = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        index = tokens.index(")", index) + 1
    layer = None
    last = None
    routing = False
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            if keyword in ROUTE_STARTS:
                routing = True
                layer, last = tokens[index + 2], None
                index += 3
            elif keyword in NET_OPTIONS:
                routing = False
                index += 2 + NET_OPTIONS[keyword]
            else:
                raise ParseError(f"net {name}: '+ {keyword}' is not read")
            if layer is not None and layer not in LAYERS:
                raise ParseError(f"net {name}: unknown layer {layer}")
            continue
        if not routing:
            raise ParseError(f"net {name}: cannot read '{token}'")
        if token == "NEW":
            layer, last = tokens[index + 1], None
            if layer not in LAYERS:
                raise ParseError(f"net {name}: unknown layer {layer}")
            index += 2
        elif token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "(":
            point, index = read_point(tokens, index, last, name)
            if last is not None and point != last:
                if point[0] != last[0] and point[1] != last[1]:
                    raise ParseError(f"net {name}: diagonal wire on {layer}")
                wires.append((layer, last, point))
            last = point
        elif token == "RECT":
            values = tokens[index + 1:index + 7]
            if last is None or len(values) != 6 or values[0] != "(" or values[5] != ")":
                raise ParseError(f"net {name}: cannot read patch on {layer}")
            patches.append((layer, last, tuple(int(value) for value in values[1:5])))
            index += 7
        elif token == "VIRTUAL":
            last, index = read_point(tokens, index + 1, last, name)
        elif token in vias:
            pair = vias[token]
            if last is None or len(pair) != 2 or layer not in pair:
                raise ParseError(f"net {name}: via {token} does not land on {layer}")
            other = pair[1] if layer == pair[0] else pair[0]
            cuts.append((layer, other, last))
            layer = other
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTATIONS:
                index += 1
        else:
            raise ParseError(f"net {name}: cannot read '{token}' in its routing")
    return wires, cuts, patches


def split_points(wires, cuts, patches, pin_shapes):
    """Points on each layer where a wire is cut into pieces."""
    points = {}
    for layer, start, end in wires:
        points.setdefault(layer, set()).update((start, end))
    for lower, upper, point in cuts:
        points.setdefault(lower, set()).add(point)
        points.setdefault(upper, set()).add(point)
    for layer, point, _ in patches:
        points.setdefault(layer, set()).add(point)

    # Crossings and pin edges cut wires too
    by_layer = {}
    for wire in wires:
        by_layer.setdefault(wire[0], []).append(wire)
    for layer, group in by_layer.items():
        across = [wire for wire in group if wire[1][1] == wire[2][1]]
        upright = [wire for wire in group if wire[1][0] == wire[2][0]]
        for _, start, end in across:
            y = start[1]
            low, high = sorted((start[0], end[0]))
            for _, top, bottom in upright:
                x = top[0]
                if low <= x <= high and min(top[1], bottom[1]) <= y <= max(top[1], bottom[1]):
                    points[layer].add((x, y))
        for shape_layer, x0, y0, x1, y1 in pin_shapes:
            if shape_layer != layer:
                continue
            for _, start, end in group:
                if start[1] == end[1] and y0 <= start[1] <= y1:
                    for x in (x0, x1):
                        if min(start[0], end[0]) < x < max(start[0], end[0]):
                            points[layer].add((x, start[1]))
                if start[0] == end[0] and x0 <= start[0] <= x1:
                    for y in (y0, y1):
                        if min(start[1], end[1]) < y < max(start[1], end[1]):
                            points[layer].add((start[0], y))
    return points


def pin_distances(wires, cuts, patches, pin_shapes):
    """Pieces of wire as (layer, length, distance at one end, distance at the other)."""
    points = split_points(wires, cuts, patches, pin_shapes)
    rows = {}
    columns = {}
    for layer, group in points.items():
        for x, y in group:
            rows.setdefault((layer, y), []).append(x)
            columns.setdefault((layer, x), []).append(y)
    for values in list(rows.values()) + list(columns.values()):
        values.sort()

    graph = {}
    pieces = []
    for layer, start, end in wires:
        if start[1] == end[1]:
            line = rows[(layer, start[1])]
            low, high = sorted((start[0], end[0]))
            stops = line[bisect_left(line, low):bisect_right(line, high)]
            nodes = [(layer, x, start[1]) for x in stops]
        else:
            line = columns[(layer, start[0])]
            low, high = sorted((start[1], end[1]))
            stops = line[bisect_left(line, low):bisect_right(line, high)]
            nodes = [(layer, start[0], y) for y in stops]
        for first, second in zip(nodes, nodes[1:]):
            length = abs(second[1] - first[1]) + abs(second[2] - first[2])
            graph.setdefault(first, []).append((second, length))
            graph.setdefault(second, []).append((first, length))
            pieces.append((layer, length, first, second))
    for lower, upper, point in cuts:
        first, second = (lower,) + point, (upper,) + point
        graph.setdefault(first, []).append((second, 0))
        graph.setdefault(second, []).append((first, 0))

    distance = {}
    queue = []
    for layer, group in points.items():
        for x, y in group:
            node = (layer, x, y)
            for shape_layer, x0, y0, x1, y1 in pin_shapes:
                if shape_layer == layer and x0 <= x <= x1 and y0 <= y <= y1:
                    distance[node] = 0
                    queue.append((0, node))
                    break
    while queue:
        reach, node = heapq.heappop(queue)
        if reach > distance.get(node, INFINITE):
            continue
        for neighbour, length in graph.get(node, ()):
            if reach + length < distance.get(neighbour, INFINITE):
                distance[neighbour] = reach + length
                heapq.heappush(queue, (reach + length, neighbour))

    measured = [(layer, length, distance.get(first, INFINITE), distance.get(second, INFINITE))
                for layer, length, first, second in pieces]
    anchored = [(layer, max(rect[2] - rect[0], rect[3] - rect[1]), distance.get((layer,) + point, INFINITE))
                for layer, point, rect in patches]
    return measured, anchored


def outside_access(length, near, far, allowance):
    """Length of a piece farther than the allowance from every pin."""
    inside = 0
    if near <= allowance:
        inside += allowance - near
    if far <= allowance:
        inside += allowance - far
    return length - min(length, inside)


def farthest_point(length, near, far):
    if near == INFINITE and far == INFINITE:
        return INFINITE
    if near - far >= length:
        return far + length
    if far - near >= length:
        return near + length
    return (near + far + length) / 2


# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

def load_kind(master_name, master, pin_name):
    """What a clock pin is, and the output it passes the clock to."""
    if master is None:
        raise ParseError(f"no LEF for {master_name}")
    pin = master["pins"].get(pin_name)
    if pin is None:
        raise ParseError(f"{master_name} has no pin {pin_name} in its LEF")
    outputs = [name for name, other in master["pins"].items() if other["direction"] == "OUTPUT"]
    if master["class"] == "BLOCK":
        if pin["direction"] == "INPUT" and pin_name.lower().endswith("clk"):
            return "memory", None
    elif master_name.startswith(GATE_PREFIXES):
        if pin["use"] == "CLOCK" and len(outputs) == 1:
            return "gate", outputs[0]
    elif master_name.startswith(BUFFER_PREFIXES):
        if pin["direction"] == "INPUT" and len(outputs) == 1:
            return "buffer", outputs[0]
    elif pin["use"] == "CLOCK" and pin["direction"] == "INPUT":
        return "register", None
    raise ParseError(f"{master_name}/{pin_name} is neither a register, memory or gate clock pin "
                     f"nor a buffer input")


def clock_tree(design, masters):
    """Every net of both clocks with its driver, loads, depth and children."""
    nets = {}
    for port in CLOCK_PORTS:
        top = design["pin_net"].get(("PIN", port))
        if top is None:
            raise ParseError(f"no net on clock port {port}")
        queue = [(top, 0, ("PIN", port, "port"), False)]
        while queue:
            net, depth, driver, gated = queue.pop(0)
            if net in nets:
                raise ParseError(f"net {net} is reached twice in the clock trees")
            entry = {"clock": port, "depth": depth, "driver": driver, "gated": gated,
                     "loads": dict.fromkeys(("buffer", "gate", "register", "memory"), 0),
                     "children": [], "pins": []}
            nets[net] = entry
            for instance, pin in design["connections"][net]:
                if instance == "PIN":
                    if pin != port:
                        raise ParseError(f"clock net {net} reaches port {pin}")
                    entry["pins"].append(("PIN", pin))
                    continue
                if instance not in design["components"]:
                    raise ParseError(f"net {net}: unknown instance {instance}")
                master_name = design["components"][instance][0]
                master = masters.get(master_name)
                entry["pins"].append((instance, pin))
                if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    continue
                kind, output = load_kind(master_name, master, pin)
                entry["loads"][kind] += 1
                if output is None:
                    continue
                following = design["pin_net"].get((instance, output))
                if following is None:
                    raise ParseError(f"{instance}/{output} drives no net")
                entry["children"].append(following)
                queue.append((following, depth + 1, (instance, master_name, kind),
                              gated or kind == "gate"))
        if not any(entry["clock"] == port and (entry["loads"]["register"] or entry["loads"]["memory"])
                   for entry in nets.values()):
            raise ParseError(f"{port} reaches no register or memory clock pin")
    return nets


def classify(nets):
    """Level and branch type of every clock net."""
    def sinks(net):
        entry = nets[net]
        if "sinks" not in entry:
            found = {"register": entry["loads"]["register"], "memory": entry["loads"]["memory"]}
            for child in entry["children"]:
                below = sinks(child)
                found["register"] += below["register"]
                found["memory"] += below["memory"]
            entry["sinks"] = found
        return entry["sinks"]

    for net, entry in nets.items():
        sinks(net)
        if entry["loads"]["register"] or entry["loads"]["memory"] or not entry["children"] \
                and not entry["loads"]["buffer"] and not entry["loads"]["gate"]:
            entry["level"] = "leaf"
    for net, entry in nets.items():
        if entry["driver"][0] != "PIN":
            continue
        entry.setdefault("level", "root")
        chained = entry
        while len(chained["children"]) == 1 and sum(chained["loads"].values()) == 1:
            chained = nets[chained["children"][0]]
            if sum(chained["loads"].values()) != 1:
                break
            chained.setdefault("level", "root")
    for net, entry in nets.items():
        if "level" in entry:
            continue
        if any(nets[child].get("level") == "leaf" for child in entry["children"]):
            entry["level"] = "branch"
        else:
            entry["level"] = "trunk"
    for net, entry in nets.items():
        if entry["gated"]:
            entry["path"] = "gated"
        elif entry["sinks"]["memory"] and not entry["sinks"]["register"]:
            entry["path"] = "memory"
        else:
            entry["path"] = "tree"


# --------------------------------------------------------------------------
# Measurement
# --------------------------------------------------------------------------

def net_pin_shapes(design, masters, entry):
    dbu = design["dbu"]
    shapes = []
    for instance, pin in entry["pins"]:
        if instance == "PIN":
            found = read_port_shapes(design["ports"][pin])
            if not found:
                raise ParseError(f"port {pin} has no placed shape")
            shapes.extend(found)
            continue
        master_name, place = design["components"][instance]
        if place is None:
            raise ParseError(f"{instance} is not placed")
        master = masters[master_name]
        if master["size"] is None:
            raise ParseError(f"no LEF size for {master_name}")
        width, height = master["size"]
        origin = master["origin"]
        for layer, x0, y0, x1, y1 in master["pins"][pin]["shapes"]:
            box = transform_shape((x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1]),
                                  place[2], width, height)
            shapes.append((layer, place[0] + round(box[0] * dbu), place[1] + round(box[1] * dbu),
                           place[0] + round(box[2] * dbu), place[1] + round(box[3] * dbu)))
    return shapes


def measure(name, tokens, vias, shapes, allowance):
    wires, cuts, patches = net_geometry(name, tokens, vias)
    lengths = dict.fromkeys(LAYERS, 0)
    for layer, start, end in wires:
        lengths[layer] += abs(end[0] - start[0]) + abs(end[1] - start[1])
    pieces, anchored = pin_distances(wires, cuts, patches, shapes)
    outside = 0
    reach = 0
    for layer, length, near, far in pieces:
        if layer in LOW_LAYERS:
            outside += outside_access(length, near, far, allowance)
            reach = max(reach, farthest_point(length, near, far))
    for layer, size, near in anchored:
        if layer in LOW_LAYERS and near > allowance:
            outside += size
            reach = max(reach, near)
    return lengths, outside, reach


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def report_path(path):
    """Path under $FLOW_HOME, or else relative to the checkout."""
    full = os.path.abspath(path)
    kit = os.path.abspath(FLOW_HOME)
    if os.path.commonpath([full, kit]) == kit:
        return os.path.join("$FLOW_HOME", os.path.relpath(full, kit))
    return os.path.relpath(full)


def microns(value, dbu):
    if value == INFINITE:
        return "open"
    return f"{value / dbu:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(FLOW_HOME, "platforms", "asap7", "lef"))
    arguments = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(arguments.lef_dir, "*.lef")))
    if not os.path.isfile(arguments.layout):
        stop(f"missing input {arguments.layout}")
    if not lefs:
        stop(f"no LEF files in {arguments.lef_dir}")

    try:
        layers, vias, masters = read_lef(lefs)
        pitches = {name: track_pitch(layers, name) for name in LAYERS}
        climb = sum(pitches[name] for name in ("M3", "M4", "M5", "M6"))
        if climb > ACCESS_UM:
            raise ParseError(f"pin access of {ACCESS_UM} um is shorter than the climb to M6 ({climb:.3f} um)")
        design, def_vias = read_design(arguments.layout)
        vias.update(def_vias)
        dbu = design["dbu"]
        nets = clock_tree(design, masters)
        classify(nets)
        routes = read_routes(arguments.layout, set(nets))
        allowance = int(round(ACCESS_UM * dbu))
        for name, entry in nets.items():
            if name not in routes:
                raise ParseError(f"clock net {name} has no entry in NETS")
            shapes = net_pin_shapes(design, masters, entry)
            entry["lengths"], entry["outside"], entry["reach"] = measure(
                name, routes[name], vias, shapes, allowance)
    except (ParseError, ValueError, IndexError, KeyError) as error:
        stop(f"{arguments.layout}: {error}")
    except OSError as error:
        stop(f"cannot read {error.filename}: {error.strerror}")

    # Judgement
    failures = []
    for name, entry in nets.items():
        entry["status"] = "ok"
        if not any(entry["lengths"].values()):
            if sum(entry["loads"].values()):
                failures.append(f"{entry['clock']} {entry['level']} {name}: no routed wire")
                entry["status"] = "FAIL"
            else:
                entry["status"] = "unused"
        power = sum(entry["lengths"][layer] for layer in POWER_LAYERS)
        if power:
            failures.append(f"{entry['clock']} {entry['level']} {name}: {power / dbu:.3f} um on M8 and M9, "
                            f"which carry power")
            entry["status"] = "FAIL"
        if entry["level"] != "leaf" and entry["outside"] > 0:
            failures.append(f"{entry['clock']} {entry['level']} {name}: {entry['outside'] / dbu:.3f} um "
                            f"below M6 outside pin access")
            entry["status"] = "FAIL"
    for name in sorted(design["clock_use"] - set(nets)):
        failures.append(f"clock net {name} is not reached from {' or '.join(CLOCK_PORTS)}")

    # Summary by clock and level
    summary = []
    heading = (f"{'clock':<10} {'level':<6} {'nets':>5} " + " ".join(f"{layer:>8}" for layer in LAYERS)
               + f" {'total':>9} {'<M6 out':>8} {'reach':>6}")
    summary.append(heading)
    verdicts = []
    for clock in CLOCK_PORTS:
        group = [entry for entry in nets.values() if entry["clock"] == clock]
        for level in LEVELS:
            members = [entry for entry in group if entry["level"] == level]
            if not members:
                continue
            totals = {layer: sum(entry["lengths"][layer] for entry in members) for layer in LAYERS}
            reach = max(entry["reach"] for entry in members)
            summary.append(f"{clock:<10} {level:<6} {len(members):>5} "
                           + " ".join(f"{totals[layer] / dbu:8.1f}" for layer in LAYERS)
                           + f" {sum(totals.values()) / dbu:9.1f}"
                           + f" {sum(entry['outside'] for entry in members) / dbu:8.3f} {microns(reach, dbu):>6}")
        above = [entry for entry in group if entry["level"] != "leaf"]
        failed = sum(1 for entry in group if entry["status"] == "FAIL")
        verdicts.append(f"{clock}: {len(group)} nets, {len(above)} above the leaf buffers on "
                        f"{sum(sum(entry['lengths'][layer] for layer in ('M6', 'M7')) for entry in above) / dbu:.1f} um "
                        f"of M6 and M7 with {sum(entry['outside'] for entry in above) / dbu:.3f} um below M6 "
                        f"outside pin access, {len(group) - len(above)} leaf nets, "
                        + ("PASS" if failed == 0 else f"FAIL on {failed} {'net' if failed == 1 else 'nets'}"))

    # One row per net
    order = {level: index for index, level in enumerate(LEVELS)}
    table = [f"{'net':<34} {'level':<6} {'depth':>5} {'path':<6} {'buf':>4} {'gate':>4} {'reg':>4} {'mem':>4} "
             + " ".join(f"{layer:>7}" for layer in LAYERS)
             + f" {'total':>8} {'<M6 out':>8} {'reach':>6} {'status':<6} {'cell':<20} driver"]
    for name, entry in sorted(nets.items(), key=lambda item: (CLOCK_PORTS.index(item[1]["clock"]),
                                                                order[item[1]["level"]], item[1]["depth"], item[0])):
        loads = entry["loads"]
        driver = entry["driver"]
        cell, source = ("port", driver[1]) if driver[0] == "PIN" else (driver[1], driver[0])
        table.append(f"{name:<34} {entry['level']:<6} {entry['depth']:>5} {entry['path']:<6} "
                     f"{loads['buffer']:>4} {loads['gate']:>4} {loads['register']:>4} {loads['memory']:>4} "
                     + " ".join(f"{entry['lengths'][layer] / dbu:7.2f}" for layer in LAYERS)
                     + f" {sum(entry['lengths'].values()) / dbu:8.2f} {entry['outside'] / dbu:8.3f}"
                     + f" {microns(entry['reach'], dbu):>6} {entry['status']:<6} {cell:<20} {source}")

    digest = file_digest(arguments.layout)
    pitch_line = "  ".join(f"{name} {pitches[name]:.3f}" for name in LAYERS)
    with open(arguments.report, "w") as handle:
        handle.write(f"Clock wire by layer, in um\n\n"
                     f"DEF      {report_path(arguments.layout)}\n"
                     f"SHA-256  {digest}\n"
                     f"LEF      {report_path(arguments.lef_dir)} ({len(lefs)} files)\n"
                     f"Pitch    {pitch_line}\n\n")
        handle.write(
            "A leaf net drives register, latch or memory clock pins, or nothing. A branch\n"
            "net drives the buffers or gates that drive leaf nets. Root nets are the port\n"
            "net and the nets after it that drive a single cell, down to the first net\n"
            "that drives more. Every other net is trunk. Depth counts the buffers and\n"
            "gates between the port and the net. The path is gated below a clock gate,\n"
            "memory where every sink below is a memory clock pin, and tree otherwise.\n\n"
            f"Wire below M6 within {ACCESS_UM:.3f} um of one of the net's own pins, measured\n"
            "along the wire, is pin access. Patches below M6 must sit within the same\n"
            "distance. Reach is the farthest point of wire below M6 from the nearest own\n"
            "pin of the net. Root, trunk and branch nets may have no wire below M6 outside\n"
            "pin access, and no clock net may have wire on M8 or M9.\n\n")
        handle.write("\n".join(summary) + "\n\n" + "\n".join(verdicts) + "\n\n")
        handle.write("\n".join(table) + "\n")
        if failures:
            handle.write("\n" + "\n".join(failures) + "\n")

    print(f"clock layers: {arguments.layout} sha256 {digest}")
    print("\n".join(summary))
    print("\n".join(verdicts))
    for line in failures[:20]:
        print(line)
    if len(failures) > 20:
        print(f"... and {len(failures) - 20} more in {arguments.report}")
    if failures:
        count = len(failures)
        stop(f"{count} {'fault' if count == 1 else 'faults'} in the clock wire, see {arguments.report}")
    print(f"clock layers: PASS, report {arguments.report}")


if __name__ == "__main__":
    main()
