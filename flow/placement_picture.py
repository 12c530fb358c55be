# ===========================================================================
# placement_picture.py
# Placement picture by unit, with macros and pin groups
# ===========================================================================

import collections
import os
import re
import sys
import time

import pya

started = time.time()


def fail(message):
    print(f"placement_picture: {message}", file=sys.stderr)
    sys.exit(1)


for name in ("def_file", "netlist", "png"):
    if name not in globals():
        fail(f"missing -rd {name}=...")
image_width = int(globals().get("width", "1300"))

# ---------------------------------------------------------------------------
# Units, macros and pin groups
# ---------------------------------------------------------------------------

# name, color, instance name pattern
units = [
    ("channel 0",               0x4E79A7, r"g_channel\[0\]\."),
    ("channel 1",               0xF28E2B, r"g_channel\[1\]\."),
    ("channel 2",               0x59A14F, r"g_channel\[2\]\."),
    ("channel 3",               0xE15759, r"g_channel\[3\]\."),
    ("bank array and crossbar", 0xB07AA1, r"u_bank_array\.|u_crossbar\."),
    ("loader",                  0x9C755F, r"u_loader\."),
    ("AHB slave and crossing",  0x2AA198, r"u_ahb_slave\.|u_cdc\."),
]
unit_patterns = [re.compile(pattern) for _, _, pattern in units]
unassigned = len(units)
unassigned_color = 0xB8B8B8

macro_labels = [
    (re.compile(r"g_bank\[(\d+)\]"), "bank"),
    (re.compile(r"g_channel\[(\d+)\]\.u_channel\.u_tap_ram\."), "taps"),
    (re.compile(r"g_channel\[(\d+)\]\.u_channel\.u_desc_ram\."), "desc"),
]

# label, unit whose color marks the pins (None for dark grey), port pattern
pin_groups = [
    ("DAC 0",          0,    r"dac0_data\["),
    ("DAC 1",          1,    r"dac1_data\["),
    ("DAC 2",          2,    r"dac2_data\["),
    ("DAC 3",          3,    r"dac3_data\["),
    ("load port",      5,    r"load_"),
    ("trigger",        None, r"trigger$"),
    ("AHB-Lite",       6,    r"ahb_|irq$"),
    ("clocks, resets", None, r"clk_|rst_"),
    ("scan",           None, r"scan_|test_mode$"),
]

# ---------------------------------------------------------------------------
# Cell sizes
# ---------------------------------------------------------------------------

lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
cell_sizes = {}
cell_classes = {}
for lef_name in sorted(os.listdir(lef_dir)):
    if not lef_name.endswith(".lef"):
        continue
    macro = None
    with open(os.path.join(lef_dir, lef_name)) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                cell_sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "CLASS":
                cell_classes[macro] = " ".join(word for word in words[1:] if word != ";")
block_cells = {cell for cell, kind in cell_classes.items() if kind.startswith("BLOCK")}
physical_cells = {cell for cell, kind in cell_classes.items()
                  if kind in ("CORE SPACER", "CORE WELLTAP") or kind.startswith("ENDCAP")}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

component_re = re.compile(r"-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
pin_re = re.compile(r"-\s+(\S+)\s+\+\s+NET\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)

placement = {}
pins = {}
die = None
section = None
pin_lines = []
with open(def_file) as layout_def:
    for line in layout_def:
        words = line.split()
        if not words:
            continue
        if words[0] == "DIEAREA":
            numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
            die = pya.Box(min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            if section == "PINS":
                break
            section = None
        elif section == "COMPONENTS":
            match = component_re.match(line.strip())
            if match:
                name, cell, x, y, orientation = match.groups()
                placement[name.replace("\\", "")] = (cell, int(x), int(y), orientation)
        elif section == "PINS":
            pin_lines.append(line)

# Supply pins carry many shapes and no position that means anything here.
for match in pin_re.finditer("".join(pin_lines)):
    if "+ SPECIAL" in match.group(0) or "USE POWER" in match.group(0) or "USE GROUND" in match.group(0):
        continue
    pins[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))

if die is None or not placement or not pins:
    fail(f"no die area, components or pins in {def_file}")

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

instance_re = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
connection_re = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
net_re = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")
keywords = {"module", "input", "output", "inout", "wire", "assign"}

instance_nets = {}
net_instances = collections.defaultdict(list)
with open(netlist) as source:
    text = source.read()
for match in instance_re.finditer(text):
    cell, name, body = match.groups()
    if cell in keywords:
        continue
    name = name.lstrip("\\")
    nets = set()
    for pin, expression in connection_re.findall(body):
        # The scan input joins flops that are neighbours on the die, not in
        # the logic, so it is left out of the walk.
        if pin == "SI":
            continue
        nets.update(net.lstrip("\\") for net in net_re.findall(expression))
    instance_nets[name] = nets
    for net in nets:
        net_instances[net].append(name)
del text

# The DEF and the netlist must be of one layout. Only fillers and taps are
# placed without being in the netlist.
logic = [name for name in placement if name in instance_nets]
missing = [name for name in instance_nets if name not in placement]
if not instance_nets or missing:
    fail(f"{len(missing)} netlist instances are not in the DEF ({', '.join(missing[:3])})")
extra = [name for name, (cell, _, _, _) in placement.items()
         if name not in instance_nets and cell not in physical_cells]
if extra:
    fail(f"{len(extra)} placed cells are not in the netlist ({', '.join(extra[:3])})")

# ---------------------------------------------------------------------------
# Cells to units
# ---------------------------------------------------------------------------

unit_of = {}
for name in logic:
    for index, pattern in enumerate(unit_patterns):
        if pattern.match(name):
            unit_of[name] = index
            break
named = len(unit_of)

# Flops and macros keep their hierarchical names, but most logic and repair
# cells are renamed (_123_, rebuffer*, load_slew*). Each renamed cell takes
# the unit that owns most of the named cells on its own nets. A cell with no
# named neighbour takes the majority of its neighbours that were assigned in
# the level before, for up to walk_levels levels. Cells still without one
# are drawn as unassigned.
walk_levels = 6
for level in range(walk_levels):
    assigned = {}
    for name in logic:
        if name in unit_of:
            continue
        neighbours = set()
        for net in instance_nets[name]:
            neighbours.update(net_instances[net])
        neighbours.discard(name)
        votes = collections.Counter(unit_of[other] for other in neighbours if other in unit_of)
        if votes:
            assigned[name] = min(votes, key=lambda unit: (-votes[unit], unit))
    if not assigned:
        break
    unit_of.update(assigned)
    print(f"level {level + 1:<2} {len(assigned):>7} cells assigned")

counts = collections.Counter(unit_of.get(name, unassigned) for name in logic)
print(f"{'unit':<25} {'cells':>7} {'share':>7}")
for index, (label, _, _) in enumerate(units + [("unassigned", 0, "")]):
    print(f"{label:<25} {counts[index]:>7} {100.0 * counts[index] / len(logic):>6.1f}%")
print(f"{'named':<25} {named:>7} {100.0 * named / len(logic):>6.1f}%")

# ---------------------------------------------------------------------------
# Scratch layout
# ---------------------------------------------------------------------------

# Drawing is in microns from here on, except for the cell regions.
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("lysekil_awc")
micron = int(round(1 / layout.dbu))

die_layer   = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
pin_layer   = layout.layer(3, 0)
text_layer  = layout.layer(4, 0)
unit_layers = [layout.layer(10 + index, 0) for index in range(len(units) + 1)]


# Estimate for the sans font below, which has no metrics to query.
def text_width(label, size):
    return 0.9 * size * len(label)


# A text has no extent in the layout, so the frame of the picture is
# widened by an estimate of each one.
text_extent = pya.DBox()


def text(label, size, x, y, align=pya.HAlign.HAlignCenter, rotate=False):
    global text_extent
    shape = pya.DText(label, pya.DTrans(pya.DTrans.R90 if rotate else pya.DTrans.R0, pya.DVector(x, y)))
    shape.size = size
    shape.halign = align
    shape.valign = pya.VAlign.VAlignCenter
    top.shapes(text_layer).insert(shape)
    width = text_width(label, size)
    left = {pya.HAlign.HAlignLeft: x, pya.HAlign.HAlignCenter: x - width / 2, pya.HAlign.HAlignRight: x - width}[align]
    extent = pya.DBox(left, y - size / 2, left + width, y + size / 2)
    if rotate:
        extent = pya.DBox(x - size / 2, y - width / 2, x + size / 2, y + width / 2)
    text_extent += extent


die_box = die.to_dtype(layout.dbu)
top.shapes(die_layer).insert(die_box)

# standard cells
cell_regions = collections.defaultdict(pya.Region)
for name in logic:
    cell, x, y, orientation = placement[name]
    if cell in block_cells:
        continue
    if cell not in cell_sizes:
        fail(f"no LEF size for {cell}")
    width, height = cell_sizes[cell]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(x, y, x + int(round(width * micron)), y + int(round(height * micron)))
    cell_regions[unit_of.get(name, unassigned)].insert(box)
for index, region in cell_regions.items():
    top.shapes(unit_layers[index]).insert(region.merged())

# macros
macro_label_size = 2.4
macro_count = collections.Counter()
for name, (cell, x, y, orientation) in sorted(placement.items()):
    if cell not in block_cells:
        continue
    width, height = cell_sizes[cell]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.DBox(x * layout.dbu, y * layout.dbu, x * layout.dbu + width, y * layout.dbu + height)
    top.shapes(macro_layer).insert(box)
    for pattern, kind in macro_labels:
        found = pattern.search(name)
        if found:
            label = f"{kind} {found.group(1)}"
            break
    else:
        fail(f"macro {name} has no label")
    macro_count[kind] += 1
    rotate = text_width(label, macro_label_size) > box.width()
    text(label, macro_label_size, box.center().x, box.center().y, rotate=rotate)
print("macros " + ", ".join(f"{kind} {count}" for kind, count in sorted(macro_count.items())))

# ---------------------------------------------------------------------------
# Pin groups
# ---------------------------------------------------------------------------

# Each group is marked on every edge where it has pins: a tick per pin, a
# bar along the group and a label. A label that would touch the one before
# it on the same edge moves out by one line.
tick           = 1.5
tick_width     = 0.4
bar_gap        = 2.5
bar_width      = 0.5
pin_label_size = 3.4
line_pitch     = 4.4
label_gap      = 1.5

group_pins = collections.defaultdict(list)
for name, (x, y) in pins.items():
    for index, (label, _, pattern) in enumerate(pin_groups):
        if re.match(pattern, name):
            break
    else:
        fail(f"pin {name} is in no group")
    distances = {"south": y - die.bottom, "north": die.top - y, "west": x - die.left, "east": die.right - x}
    edge = min(distances, key=distances.get)
    position = (x if edge in ("south", "north") else y) * layout.dbu
    group_pins[(edge, index)].append(position)

edge_labels = collections.defaultdict(list)
for (edge, index), positions in sorted(group_pins.items(), key=lambda item: (item[0][0], min(item[1]))):
    label, color_unit, _ = pin_groups[index]
    shapes = top.shapes(unit_layers[color_unit] if color_unit is not None else pin_layer)
    low = min(positions)
    high = max(max(positions), low + 1.0)
    center = (low + high) / 2

    if edge in ("east", "west"):
        side = 1 if edge == "east" else -1
        base = die_box.right if edge == "east" else die_box.left
        for position in positions:
            shapes.insert(pya.DBox(base, position - tick_width / 2, base + side * tick, position + tick_width / 2))
        outer = base + side * bar_gap
        shapes.insert(pya.DBox(outer, low, outer + side * bar_width, high))
        text(label, pin_label_size, outer + side * (bar_width + label_gap + pin_label_size / 2), center, rotate=True)
        continue

    side = 1 if edge == "north" else -1
    base = die_box.top if edge == "north" else die_box.bottom
    for position in positions:
        shapes.insert(pya.DBox(position - tick_width / 2, base, position + tick_width / 2, base + side * tick))
    outer = base + side * bar_gap
    shapes.insert(pya.DBox(low, outer, high, outer + side * bar_width))
    half = text_width(label, pin_label_size) / 2
    line = 0
    while any(center - half < right + label_gap and center + half > left - label_gap
              for left, right, used in edge_labels[edge] if used == line):
        line += 1
    edge_labels[edge].append((center - half, center + half, line))
    text(label, pin_label_size, center, outer + side * (bar_width + label_gap + pin_label_size / 2 + line * line_pitch))

# ---------------------------------------------------------------------------
# Legend
# ---------------------------------------------------------------------------

legend_label_size = 3.4
swatch            = 3.0
entry_gap         = 6.0
row_pitch         = 5.5

south_lines = 1 + max([line for _, _, line in edge_labels["south"]], default=0)
row = die_box.bottom - bar_gap - bar_width - label_gap - south_lines * line_pitch - 4.0

entries = [(label, unit_layers[index]) for index, (label, _, _) in enumerate(units)]
if counts[unassigned]:
    entries.append(("unassigned", unit_layers[unassigned]))
x = die_box.left
for label, entry_layer in entries:
    width = swatch + label_gap + text_width(label, legend_label_size)
    if x > die_box.left and x + width > die_box.right:
        x = die_box.left
        row -= row_pitch
    top.shapes(entry_layer).insert(pya.DBox(x, row - swatch / 2, x + swatch, row + swatch / 2))
    text(label, legend_label_size, x + swatch + label_gap, row, align=pya.HAlign.HAlignLeft)
    x += width + entry_gap

# scale bar, right-aligned on the last row
scale = 50.0
scale_label = "50 um"
scale_left = die_box.right - scale
if x > scale_left - text_width(scale_label, legend_label_size) - label_gap:
    row -= row_pitch
top.shapes(pin_layer).insert(pya.DBox(scale_left, row - bar_width, die_box.right, row + bar_width))
text(scale_label, legend_label_size, scale_left - label_gap, row, align=pya.HAlign.HAlignRight)

# ---------------------------------------------------------------------------
# Drawing
# ---------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("drawing-workers", "1")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")

# Font 2 is KLayout's sans font, which scales with the text size. The
# default font keeps a fixed pixel size.
view.set_config("text-font", "2")
view.show_layout(layout, False)
view.clear_layers()

# Layers later in the list are drawn on top.
styles = [(die_layer, 0xEEEEEE, 0x000000, 2)]
styles.append((unit_layers[unassigned], unassigned_color, unassigned_color, 1))
for index, (_, color, _) in enumerate(units):
    styles.append((unit_layers[index], color, color, 1))
styles.append((pin_layer, 0x404040, 0x404040, 1))
styles.append((macro_layer, 0xFFFFFF, 0x303030, 2))
styles.append((text_layer, 0x000000, 0x000000, 1))
for number, fill, frame, line_width in styles:
    info = layout.get_info(number)
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.text_color = frame
    node.width = line_width
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

view.max_hier()
frame = (top.dbbox() + text_extent).enlarged(3.0, 3.0)
image_height = int(round(image_width * frame.height() / frame.width()))
view.save_image_with_options(png, image_width, image_height, 0, 3, 0, frame, False)
print(f"wrote {png} ({image_width} x {image_height} px) in {time.time() - started:.0f} s")
