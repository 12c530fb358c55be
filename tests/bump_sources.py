#!/usr/bin/env python3
# ==========================================================================
# bump_sources.py
# Supply feed points under the assumed bump array
# ==========================================================================

import argparse
import re
import sys

PITCH_UM = 40.0
PAD_UM = 20.0


def stop(message):
    print("bump sources: FAIL " + message)
    sys.exit(1)


# --------------------------------------------------------------------------
# Supply straps of the routed DEF
# --------------------------------------------------------------------------

def layer_level(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else -1


def read_straps(path):
    """Die, units and the straight supply wires of each supply net, by layer."""
    units, die = None, None
    nets = {}
    statement = []
    inside = False
    try:
        handle = open(path)
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "SPECIALNETS":
                inside = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                break
            elif inside:
                statement += words
                if words[-1] == ";":
                    name, use, wires = parse_special_net(statement)
                    if use in ("POWER", "GROUND"):
                        nets[name] = (use, wires)
                    statement = []
    if units is None or die is None:
        stop(f"{path} has no UNITS or DIEAREA")
    if not nets:
        stop(f"{path} has no power or ground special net")
    return units, die, nets


def parse_special_net(words):
    name = words[1]
    use = None
    wires = []
    layer, width, last = None, 0, None
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            key = words[index + 1]
            if key == "USE":
                use = words[index + 2]
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                layer, width, last = words[index + 2], int(words[index + 3]), None
                index += 4
                continue
            index += 2
            continue
        if word == "NEW":
            layer, width, last = words[index + 1], int(words[index + 2]), None
            index += 3
            continue
        if word == "(" and layer is not None:
            x, y = words[index + 1], words[index + 2]
            point = (int(x) if x != "*" else last[0], int(y) if y != "*" else last[1])
            if last is not None and width > 0 and point != last:
                wires.append((layer, wire_box(last, point, width)))
            last = point
            index = words.index(")", index) + 1
            continue
        index += 1
    return name, use, wires


def wire_box(start, end, width):
    half = width // 2
    if start[0] == end[0]:
        return (start[0] - half, min(start[1], end[1]), start[0] + half, max(start[1], end[1]))
    return (min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + half)


# --------------------------------------------------------------------------
# Feed points
# --------------------------------------------------------------------------

def overlap(first, second):
    box = (max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def feed_points(pad, straps, crossings):
    """Strap crossings under the pad, on every strap whose centre line passes under it."""
    points = []
    for strap in straps:
        part = overlap(pad, strap)
        centre = ((strap[0] + strap[2]) // 2, (strap[1] + strap[3]) // 2)
        upright = strap[3] - strap[1] > strap[2] - strap[0]
        if part is None or not (pad[0] <= centre[0] <= pad[2] if upright else pad[1] <= centre[1] <= pad[3]):
            continue
        inside = [((box[0] + box[2]) // 2, (box[1] + box[3]) // 2) for box in crossings if overlap(part, box)]
        inside = [point for point in inside if part[0] <= point[0] <= part[2] and part[1] <= point[1] <= part[3]]
        middle = (centre[0], (part[1] + part[3]) // 2) if upright else ((part[0] + part[2]) // 2, centre[1])
        points += inside or [middle]
    return sorted(set(points))


def main():
    parser = argparse.ArgumentParser(description="Supply feed points of a bump array, for the drop analysis")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--pitch", type=float, default=PITCH_UM, help="bump pitch in um, both axes")
    parser.add_argument("--pad", type=float, default=PAD_UM, help="landing pad side in um")
    parser.add_argument("--origin", type=float, nargs=2, metavar=("X", "Y"),
                        help="centre of the first power bump in um (default: half a pitch in from the die corner)")
    parser.add_argument("--layer", help="layer that the pads land on (default: the top supply layer)")
    parser.add_argument("--out", required=True, help="TOML lines for [power] of the sign-off configuration")
    args = parser.parse_args()

    if args.pitch <= 0 or args.pad <= 0 or args.pad >= args.pitch:
        stop(f"pitch {args.pitch} and pad {args.pad} do not make a bump array")
    units, die, nets = read_straps(args.def_path)
    power = sorted(name for name, (use, _) in nets.items() if use == "POWER")
    ground = sorted(name for name, (use, _) in nets.items() if use == "GROUND")
    if len(power) != 1 or len(ground) != 1:
        stop(f"expected one power and one ground net, found {power} and {ground}")

    layers = {layer for _, wires in nets.values() for layer, _ in wires}
    top = args.layer or max(layers, key=layer_level)
    if top not in layers:
        stop(f"no supply strap on {top}")
    below = max((layer for layer in layers if 0 < layer_level(layer) < layer_level(top)), key=layer_level, default=None)

    # Straps on the pad layer and their crossings with the layer below
    straps, crossings = {}, {}
    for net, (_, wires) in nets.items():
        straps[net] = [box for layer, box in wires if layer == top]
        lower = [box for layer, box in wires if layer == below]
        crossings[net] = [box for box in (overlap(strap, other) for strap in straps[net] for other in lower) if box]

    # Bump array on the die, checkerboard of the two rails
    origin = args.origin or (die[0] / units + args.pitch / 2, die[1] / units + args.pitch / 2)
    pitch, half_pad = round(args.pitch * units), round(args.pad * units / 2)
    first_x, first_y = round(origin[0] * units), round(origin[1] * units)
    columns = range(-((first_x - die[0]) // pitch), (die[2] - first_x) // pitch + 1)
    rows = range(-((first_y - die[1]) // pitch), (die[3] - first_y) // pitch + 1)

    sources = {power[0]: [], ground[0]: []}
    bumps = {power[0]: 0, ground[0]: 0}
    for column in columns:
        for row in rows:
            net = power[0] if (column + row) % 2 == 0 else ground[0]
            x, y = first_x + column * pitch, first_y + row * pitch
            pad = (x - half_pad, y - half_pad, x + half_pad, y + half_pad)
            points = feed_points(pad, straps[net], crossings[net])
            if points:
                bumps[net] += 1
                sources[net] += points

    for net, points in sources.items():
        if not points:
            stop(f"no bump of {net} lands on a {top} strap of its net")

    # TOML for [power]
    lines = [f"# Feed points of a {args.pitch:g} um bump array, {power[0]} and {ground[0]} alternating,",
             f"# {args.pad:g} um pads, first {power[0]} bump at ({origin[0]:g}, {origin[1]:g});",
             "# generated by tests/bump_sources.py (make bump-sources)"]
    for net, points in sources.items():
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{top}", {x / units:.3f}, {y / units:.3f}],' for x, y in points]
        lines.append("]")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for net, points in sources.items():
        print(f"bump sources: {net} {bumps[net]} bumps, {len(points)} points on {top}")


if __name__ == "__main__":
    main()
