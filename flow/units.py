# ===========================================================================
# units.py
# Netlist reading and cell attribution to design units
# ===========================================================================

import collections
import os
import re
import sys

from cell_kinds import kind_of

UNITS = ["sequencer", "window", "FIR", "gain", "channel output",
         "descriptor RAM", "tap RAM", "crossbar", "bank array", "loader",
         "AHB and CDC", "clock tree", "other"]

UNIT_RULE = (
    "Cells with a hierarchical name belong to their unit. Every other cell "
    "takes the unit that most of the registers, clock gates and memories "
    "reached first by its forward cone carry (breadth first through unnamed "
    "cells), or, where the cone ends only at ports, that of its nearest "
    "fan-in registers. Ties go to the unit listed first. Clock tree buffers "
    "below a channel's clock gate go to the channel's units by the same vote "
    "over their clock sinks, and all others to the clock tree.")

BY_HIERARCHY = [
    ("sequencer",      r"^g_channel\[\d+\]\.u_channel\.u_sequencer\."),
    ("window",         r"^g_channel\[\d+\]\.u_channel\.u_window\."),
    ("FIR",            r"^g_channel\[\d+\]\.u_channel\.u_fir\."),
    ("gain",           r"^g_channel\[\d+\]\.u_channel\.u_gain\."),
    ("descriptor RAM", r"^g_channel\[\d+\]\.u_channel\.u_desc_ram\."),
    ("tap RAM",        r"^g_channel\[\d+\]\.u_channel\.u_tap_ram\."),
    ("channel output", r"^g_channel\[\d+\]\.u_channel\."),
    ("crossbar",       r"^u_crossbar\."),
    ("bank array",     r"^u_bank_array\."),
    ("loader",         r"^u_loader\."),
    ("AHB and CDC",    r"^(u_ahb_slave|u_cdc|u_\w*rst\w*)\."),
    ("AHB and CDC",    r"^trigger_\w+\$_"),
]
BY_HIERARCHY = [(unit, re.compile(pattern)) for unit, pattern in BY_HIERARCHY]

CLOCK_TREE = re.compile(r"^(clkbuf_|clock_memory_|clock_fabric_delay)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def fail(message):
    sys.exit("units: " + message)


def unit_by_name(name):
    for unit, pattern in BY_HIERARCHY:
        if pattern.match(name):
            return unit
    return None


def unit_rank(unit):
    return UNITS.index(unit)


def vote(counter):
    return min(counter, key=lambda unit: (-counter[unit], unit_rank(unit)))


# ---------------------------------------------------------------------------
# Cell library
# ---------------------------------------------------------------------------

def lef_files(flow_home=None, macros=("fakeram_256x64", "fakeram7_128x64",
                                      "fakeregfile_64x64")):
    flow_home = flow_home or os.environ.get("FLOW_HOME") or "/opt/orfs/flow"
    folder = os.path.join(flow_home, "platforms", "asap7", "lef")
    paths = [os.path.join(folder, f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
             for vt in ("R", "L", "SL")]
    paths += [os.path.join(folder, f"{macro}.lef") for macro in macros]
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing LEF {path}")
    return paths


class Library:
    def __init__(self, paths):
        self.size = {}
        self.direction = {}
        for path in paths:
            self.read(path)
        if not self.size:
            fail("no cells in the LEF files")

    def read(self, path):
        macro = pin = None
        with open(path) as text:
            for line in text:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                    self.direction[macro] = {}
                elif macro and fields[0] == "SIZE":
                    self.size[macro] = (float(fields[1]), float(fields[3]))
                elif macro and fields[0] == "PIN":
                    pin = fields[1]
                elif macro and pin and fields[0] == "DIRECTION":
                    self.direction[macro][pin] = fields[1]
                    self.direction[macro][pin.split("[")[0]] = fields[1]
                elif fields[0] == "END" and len(fields) > 1:
                    if fields[1] == pin:
                        pin = None
                    elif fields[1] == macro:
                        macro = None

    def area(self, cell):
        if cell not in self.size:
            fail(f"cell {cell} not in the LEF files")
        width, height = self.size[cell]
        return width * height

    def is_output(self, cell, pin):
        pins = self.direction.get(cell)
        if pins is None:
            fail(f"cell {cell} not in the LEF files")
        base = pin.split("[")[0]
        direction = pins.get(pin) or pins.get(base)
        if direction is None:
            fail(f"pin {pin} of {cell} not in the LEF files")
        return direction == "OUTPUT"


# ---------------------------------------------------------------------------
# Flat Verilog netlist
# ---------------------------------------------------------------------------

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Netlist:
    def __init__(self, path, library):
        if not os.path.isfile(path):
            fail(f"missing netlist {path}")
        self.path = path
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        self.vectors = {}
        self.read(path)
        self.connect(library)

    def tokens(self, path):
        with open(path) as text:
            source = text.read()
        source = re.sub(r"/\*.*?\*/", " ", source, flags=re.S)
        source = re.sub(r"//[^\n]*", " ", source)
        for match in TOKEN.finditer(source):
            escaped, word, constant, number, mark = match.groups()
            if escaped is not None:
                yield ("id", escaped)
            elif word is not None:
                yield ("id", word)
            elif constant is not None:
                yield ("const", constant)
            elif number is not None:
                yield ("num", number)
            else:
                yield ("mark", mark)

    def read(self, path):
        stream = list(self.tokens(path))
        position = 0
        count = len(stream)

        def take():
            nonlocal position
            if position >= count:
                fail(f"{path}: unexpected end of file")
            token = stream[position]
            position += 1
            return token

        def expect(mark):
            kind, value = take()
            if value != mark:
                fail(f"{path}: expected '{mark}' near token {position}, found '{value}'")

        def select(name):
            nonlocal position
            if position < count and stream[position] == ("mark", "["):
                position += 1
                high = int(take()[1])
                low = high
                kind, value = take()
                if value == ":":
                    low = int(take()[1])
                    kind, value = take()
                if value != "]":
                    fail(f"{path}: bad select on {name}")
                return self.bits(name, high, low)
            if name in self.vectors:
                high, low = self.vectors[name]
                return self.bits(name, high, low)
            return [name]

        def expression():
            kind, value = take()
            if kind == "id":
                return select(value)
            if kind == "const":
                return ["<const>"] * constant_width(value)
            if value == "{":
                nets = []
                while True:
                    nets += expression()
                    kind, value = take()
                    if value == "}":
                        return nets
                    if value != ",":
                        fail(f"{path}: bad concatenation")
            fail(f"{path}: unexpected '{value}' in a connection")

        while position < count:
            kind, value = take()
            if value in ("module", "endmodule"):
                if value == "module":
                    while take()[1] != ";":
                        pass
                continue
            if value in ("input", "output", "inout", "wire"):
                width = None
                names = []
                while True:
                    kind, item = take()
                    if item == ";":
                        break
                    if item == "[":
                        high = int(take()[1])
                        expect(":")
                        low = int(take()[1])
                        expect("]")
                        width = (high, low)
                    elif kind == "id":
                        names.append(item)
                for name in names:
                    if width:
                        self.vectors[name] = width
                    if value != "wire":
                        for bit in (self.bits(name, *width) if width else [name]):
                            self.ports[bit] = value
                continue
            if value == "assign":
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                if len(left) != len(right):
                    fail(f"{path}: assign of unequal widths")
                for target, source in zip(left, right):
                    self.cells[f"<assign {target}>"] = "<assign>"
                    self.pins[f"<assign {target}>"] = {"Y": [target], "A": [source]}
                continue
            if kind != "id":
                fail(f"{path}: unexpected '{value}' at token {position}")
            cell = value
            kind, name = take()
            if kind != "id":
                fail(f"{path}: instance of {cell} without a name")
            expect("(")
            pins = {}
            while True:
                kind, item = take()
                if item == ")":
                    break
                if item == ",":
                    continue
                if item != ".":
                    fail(f"{path}: positional connection on {name}")
                pin = take()[1]
                expect("(")
                if stream[position] == ("mark", ")"):
                    position += 1
                    continue
                pins[pin] = expression()
                expect(")")
            expect(";")
            if name in self.cells:
                fail(f"{path}: instance {name} twice")
            self.cells[name] = cell
            self.pins[name] = pins
        if not self.cells:
            fail(f"{path}: no instances")

    @staticmethod
    def bits(name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def connect(self, library):
        self.outputs = {}
        self.inputs = {}
        for name, cell in self.cells.items():
            outputs = []
            inputs = []
            for pin, nets in self.pins[name].items():
                if cell == "<assign>":
                    output = pin == "Y"
                else:
                    output = library.is_output(cell, pin)
                for index, net in enumerate(nets):
                    if net == "<const>":
                        continue
                    bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    if output:
                        outputs.append(net)
                        self.driver[net] = (name, bit)
                    else:
                        inputs.append(net)
                        self.sinks[net].append((name, bit))
            self.outputs[name] = outputs
            self.inputs[name] = inputs
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("<port>", port)
            else:
                self.sinks[port].append(("<port>", port))

    def fanout_cells(self, name):
        for net in self.outputs[name]:
            for sink, pin in self.sinks.get(net, ()):
                yield sink, pin

    def fanin_cells(self, name):
        for net in self.inputs[name]:
            source = self.driver.get(net)
            if source:
                yield source


def constant_width(text):
    return int(text.split("'")[0])


# ---------------------------------------------------------------------------
# Attribution
# ---------------------------------------------------------------------------

def attribute(netlist):
    """Return {instance: unit} for every cell of the netlist but fillers and taps."""
    named = {}
    kinds = {}
    for name, cell in netlist.cells.items():
        if PHYSICAL.match(cell):
            continue
        kinds[name] = "logic" if cell == "<assign>" else kind_of(name, cell)
        unit = unit_by_name(name)
        if unit:
            named[name] = unit

    clock = {name for name in kinds if kinds[name] == "clock tree buffers"}
    gated = gated_clock_cells(netlist, kinds, clock)

    def walk(start, forward):
        seen = {start}
        frontier = [start]
        while frontier:
            reached = collections.Counter()
            ports = False
            following = []
            for name in frontier:
                neighbours = (netlist.fanout_cells(name) if forward
                              else netlist.fanin_cells(name))
                for other, pin in neighbours:
                    if other == "<port>":
                        ports = True
                        continue
                    if other in seen:
                        continue
                    seen.add(other)
                    if other not in kinds or other in clock:
                        continue
                    if other in named:
                        reached[named[other]] += 1
                    else:
                        following.append(other)
            if reached:
                return vote(reached)
            frontier = following
        return None

    units = dict(named)
    for name in kinds:
        if name in named or name in clock:
            continue
        unit = walk(name, True) or walk(name, False)
        units[name] = unit or "other"

    for name in clock:
        if name in gated:
            sinks = gated[name]
            units[name] = vote(collections.Counter(units.get(sink, "other") for sink in sinks)) \
                if sinks else "other"
        else:
            units[name] = "clock tree"
    return units, kinds


def gated_clock_cells(netlist, kinds, clock):
    """Map each clock tree cell below a named clock gate to its clock sinks."""
    below = {}
    for gate in [name for name, kind in kinds.items() if kind == "clock gates"]:
        if not unit_by_name(gate):
            continue
        stack = [gate]
        while stack:
            name = stack.pop()
            for sink, pin in netlist.fanout_cells(name):
                if sink in clock and sink not in below:
                    below[sink] = None
                    stack.append(sink)
    memo = {}

    def leaves(name):
        if name in memo:
            return memo[name]
        found = []
        for sink, pin in netlist.fanout_cells(name):
            if sink in below:
                found += leaves(sink)
            elif sink != "<port>":
                found.append(sink)
        memo[name] = found
        return found

    sys.setrecursionlimit(10000)
    return {name: leaves(name) for name in below}


# ---------------------------------------------------------------------------
# reStructuredText
# ---------------------------------------------------------------------------

def rst_banner(name, description):
    rule = ".. " + "=" * 74
    return [rule, f".. {name}", f".. {description}", rule]


def rst_table(header, rows):
    widths = [max(len(str(line[index])) for line in [header] + rows)
              for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    # Figures right-aligned, names left-aligned
    figure = re.compile(r"[-+]?[\d,.]+|--")
    numeric = [index > 0 and all(figure.fullmatch(str(cells[index])) for cells in rows)
               for index in range(len(header))]

    def line(cells):
        text = []
        for index, cell in enumerate(cells):
            cell = str(cell)
            text.append(cell.rjust(widths[index]) if numeric[index] else cell.ljust(widths[index]))
        return "  ".join(text).rstrip()

    return [rule, line(header), rule] + [line(cells) for cells in rows] + [rule]


def rst_comment(text, width=76):
    lines = []
    line = ".."
    for word in text.split():
        if len(line) + 1 + len(word) > width:
            lines.append(line)
            line = "  "
        line += " " + word
    return lines + [line]
