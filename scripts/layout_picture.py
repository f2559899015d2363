import math
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# units by instance name prefix, longest match wins
UNITS = {
    "egress_port": [
        ("ingress capture", "#1f4e9c", ["u_store.u_ingress_capture", "ing_"]),
        ("bank writer and frame queue", "#7fb6e6", ["u_store.u_bank_writer", "u_store.u_frame_queue", "u_store."]),
        ("frame reader", "#2bb5b0", ["u_store.u_frame_reader"]),
        ("parser", "#8c6bc8", ["u_transmit.u_parser", "parser_enable"]),
        ("cipher and AES round", "#e0443a", ["u_transmit.u_cipher", "u_transmit.u_aes"]),
        ("GHASH and tag", "#f29b30", ["u_transmit.u_ghash", "u_transmit.u_tag"]),
        ("stamp unit", "#e8d13c", ["u_transmit.u_stamp", "tod_q"]),
        ("composer and scheduler", "#b0d95a", ["u_transmit.u_composer", "u_transmit.u_scheduler"]),
        ("transmit FIFO", "#3c9a48", ["u_transmit.u_fifo"]),
        ("transmit port", "#c0007a", ["u_transmit.u_port"]),
        ("registers and configuration", "#a0684a", ["u_registers", "cfg_"]),
        ("divider, resets, gates, scan", "#ff9ad5", ["u_divider", "u_reset_", "u_gate_", "scan_"]),
    ],
    "banteng": [
        ("fabric ingress", "#1f5fa8", ["u_fabric_ingress", "staging_enable", "u_staging_gate"]),
        ("association lookup", "#e0443a", ["u_assoc_lookup", "lookup_enable", "u_lookup_gate"]),
        ("header builder and dispatch", "#f29b30", ["u_header_builder", "header_enable", "u_header_gate", "ing_"]),
        ("time-of-day counter", "#e8d13c", ["u_tod_counter"]),
        ("register block and bridge", "#8c6bc8", ["u_register_unit.u_reg_", "u_register_unit.u_core_view"]),
        ("core registers", "#a0684a", ["u_register_unit.u_core_registers"]),
        ("partition configuration bus", "#3c9a48", ["u_register_unit.u_cfg_master", "port_cfg_", "cfg_"]),
        ("resets and scan", "#e87cc0", ["u_core_reset", "scan_"]),
    ],
}
CLOCK_TREE = ("clock tree buffers", "#303030")
HOLD = ("hold buffers", "#8f8f8f")
OTHER = ("not traced", "#d4d4d4")
CLOCK_WIRE = "#000000"

CLOCK_TREE_NAME = re.compile(r"(clkbuf_|clkload|clkpad_|delaybuf_)")
HOLD_NAME = re.compile(r"hold\d+$")
PHYSICAL_MASTER = re.compile(r"(FILLER|DECAP|TAPCELL)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")

# master sizes and classes
lef_files = [
    os.path.join(platform, "lef", name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x64.lef",
        "fakeram7_128x64.lef",
        "fakeregfile_128x64.lef",
    )
] + sys.argv[3:]

master_size = {}
block_masters = set()
for lef_file in lef_files:
    master = None
    with open(lef_file) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "CLASS" and master and words[1] == "BLOCK":
                block_masters.add(master)
            elif words[0] == "SIZE" and master:
                master_size[master] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None

# def header, rows, components and nets
design = None
dbu_per_micron = 1000
die = None
rows = db.Box()
components = []
nets = []
clock_wires = []

with open(def_file) as deffile:
    section = None
    statement = ""
    in_connections = False
    for line in deffile:
        words = line.split()
        if not words:
            continue

        if section is None:
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "UNITS":
                dbu_per_micron = int(words[3])
            elif words[0] == "DIEAREA":
                points = [(int(x), int(y)) for x, y in POINT.findall(line)]
                die = db.Box(points[0][0], points[0][1], points[1][0], points[1][1])
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                height = round(master_size.get(words[2], (0, 0.27))[1] * dbu_per_micron)
                rows += db.Box(x, y, x + count * step, y + height)
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue

        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue

        if section == "COMPONENTS":
            statement += line
            if ";" not in line:
                continue
            fields = statement.split()
            statement = ""
            if "PLACED" not in fields and "FIXED" not in fields:
                continue
            at = fields.index("PLACED") if "PLACED" in fields else fields.index("FIXED")
            name = fields[1].replace("\\", "")
            components.append((name, fields[2], int(fields[at + 2]), int(fields[at + 3]), fields[at + 5]))
            continue

        # nets: connections up to the first option, then clock wiring only
        if words[0] == "-":
            net_name = words[1]
            in_connections = True
            pins = []
            nets.append([pins, net_name.startswith("clk")])
            text = line[line.index(net_name) + len(net_name):]
        else:
            text = line
        if in_connections:
            cut = len(text)
            for mark in ("+", ";"):
                if mark in text:
                    cut = min(cut, text.index(mark))
            pins.extend((instance.replace("\\", ""), pin) for instance, pin in POINT.findall(text[:cut]) if instance != "PIN")
            if cut < len(text):
                in_connections = False
                text = text[cut:]
            else:
                continue
        if "USE CLOCK" in text:
            nets[-1][1] = True
        if not nets[-1][1] or ("ROUTED" not in words and words[0] != "NEW") or "RECT" in words:
            continue
        last_point = None
        for x, y in POINT.findall(text[text.index("ROUTED" if "ROUTED" in words else "NEW"):]):
            x = last_point[0] if x == "*" else int(x)
            y = last_point[1] if y == "*" else int(y)
            if last_point is not None:
                clock_wires.append(db.Edge(last_point[0], last_point[1], x, y))
            last_point = (x, y)

# seed units from the names
groups = UNITS.get(design, [])
unit_of = {}
missing = Counter()
for name, master, x, y, orient in components:
    if master in block_masters or PHYSICAL_MASTER.match(master) or CLOCK_TREE_NAME.match(name):
        continue
    matches = [(len(prefix), index) for index, (label, color, prefixes) in enumerate(groups)
               for prefix in prefixes if name.startswith(prefix)]
    if matches:
        unit_of[name] = max(matches)[1]
named = len(unit_of)

# flattened gates take the unit of the cells they connect to, by weighted vote
neighbours = defaultdict(list)
for pins, clock in nets:
    if clock:
        continue
    members = [instance for instance, pin in pins if pin not in ("SI", "SE", "CLK")]
    if 2 <= len(members) <= 24:
        weight = 1.0 / (len(members) - 1)
        for instance in members:
            neighbours[instance].append((members, weight))

logic = {name for name, master, x, y, orient in components
         if not (master in block_masters or PHYSICAL_MASTER.match(master) or CLOCK_TREE_NAME.match(name))}
frontier = set(unit_of)
while frontier:
    candidates = {other for name in frontier for members, weight in neighbours[name] for other in members
                  if other in logic and other not in unit_of}
    votes = {}
    for name in candidates:
        tally = Counter()
        for members, weight in neighbours[name]:
            for other in members:
                if other in unit_of:
                    tally[unit_of[other]] += weight
        votes[name] = tally.most_common(1)[0][0]
    unit_of.update(votes)
    frontier = set(votes)
print("%s: %d cells, %d named, %d traced through nets, %d not traced" % (
    design, len(logic), named, len(unit_of) - named, len(logic) - len(unit_of)))

# layout with one layer per unit
layout = db.Layout()
layout.dbu = 1.0 / dbu_per_micron
top = layout.create_cell(design or "top")
styles = []

def new_layer(color, pattern=0, width=1, style=0, fill=None):
    layer = layout.layer(len(styles) + 1, 0)
    styles.append((layer, color, fill or color, pattern, width, style))
    return layer

legend = groups + [CLOCK_TREE, HOLD, OTHER]
legend = [(entry[0], entry[1]) for entry in legend]
cell_layers = [new_layer(color) for label, color in legend]
clock_tree_index, hold_index, other_index = len(groups), len(groups) + 1, len(groups) + 2

counts = Counter()
blocks = []
for name, master, x, y, orient in components:
    if master in block_masters:
        blocks.append((name, master, x, y, orient))
        continue
    if PHYSICAL_MASTER.match(master):
        continue
    if master not in master_size:
        missing[master] += 1
        continue
    width, height = master_size[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if CLOCK_TREE_NAME.match(name):
        index = clock_tree_index
    elif HOLD_NAME.match(name):
        index = hold_index
    else:
        index = unit_of.get(name, other_index)
    counts[index] += 1
    top.shapes(cell_layers[index]).insert(
        db.Box(x, y, x + round(width * dbu_per_micron), y + round(height * dbu_per_micron)))
if missing:
    print("no LEF size for %s" % ", ".join(sorted(missing)))

# outlines, macros and clock wires
core_layer = new_layer("#606060", pattern=1, width=2, style=2)
if not rows.empty():
    top.shapes(core_layer).insert(rows)
block_layer = new_layer("#404040", pattern=5, width=3, fill="#9a9a9a")
partition_layer = new_layer("#202020", pattern=1, width=3)
wire_layer = new_layer(CLOCK_WIRE, width=2)
die_layer = new_layer("#000000", pattern=1, width=3)
top.shapes(die_layer).insert(die)
text_layer = new_layer("#000000")

for name, master, x, y, orient in blocks:
    width, height = master_size[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(x, y, x + round(width * dbu_per_micron), y + round(height * dbu_per_micron))
    label = name[:-len(".u_macro")] if name.endswith(".u_macro") else name
    center = box.center()
    row = re.search(r"\[(\d+)\]", name)
    if master in UNITS:
        top.shapes(partition_layer).insert(box)
        label = "%s (%s)" % (label, master)
    elif row:
        top.shapes(block_layer).insert(box)
        label = "rf%s" % row.group(1)
        # paired register files are narrower than their labels, which are staggered to stay apart
        center.y += box.height() // 4 * (1 if int(row.group(1)) % 2 == 0 else -1)
    else:
        top.shapes(block_layer).insert(box)
        label = label.split(".")[-1].replace("u_", "")
    text = db.Text(label, db.Trans(center.x, center.y))
    text.halign = db.HAlign.HAlignCenter
    text.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)

for edge in clock_wires:
    top.shapes(wire_layer).insert(edge)

# image size: die aspect, 1200 pixels on the longer side, legend beside it
longer = 1200
margin = 8
scale = (longer - 2 * margin) / max(die.width(), die.height())
pitch = 18
entries = legend + [("clock wires", CLOCK_WIRE)]
if die.height() >= die.width():
    columns = 1
    legend_width, legend_height = 300, 0
else:
    columns = 4
    legend_width, legend_height = 0, math.ceil(len(entries) / columns) * pitch + margin
image_width = round(die.width() * scale) + 2 * margin + legend_width
image_height = round(die.height() * scale) + 2 * margin + legend_height
window = db.Box(die.left - round(margin / scale), die.top + round(margin / scale) - round(image_height / scale),
                die.left - round(margin / scale) + round(image_width / scale), die.top + round(margin / scale))

# legend
swatch = 12
for entry, (label, color) in enumerate(entries):
    if columns == 1:
        left = round(die.width() * scale) + 2 * margin + 4
        upper = margin + 4 + entry * pitch
    else:
        left = margin + (entry % columns) * ((image_width - 2 * margin) // columns)
        upper = round(die.height() * scale) + 2 * margin + 4 + (entry // columns) * pitch
    x = window.left + round(left / scale)
    y = window.top - round(upper / scale)
    box = db.Box(x, y - round(swatch / scale), x + round(swatch / scale), y)
    if entry < len(legend):
        top.shapes(cell_layers[entry]).insert(box)
        top.shapes(die_layer).insert(box)
        label = "%s (%d)" % (label, counts[entry])
    else:
        top.shapes(wire_layer).insert(db.Edge(box.left, box.center().y, box.right, box.center().y))
        label = "%s (%d nets)" % (label, sum(1 for pins, clock in nets if clock))
    text = db.Text(label, db.Trans(x + round((swatch + 6) / scale), y - round(swatch / 2 / scale)))
    text.halign = db.HAlign.HAlignLeft
    text.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)

# render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("drawing-workers", "2")
view.show_layout(layout, False)
view.clear_layers()
for layer, frame, fill, pattern, width, style in styles:
    properties = lay.LayerProperties()
    properties.source_layer_index = layer
    properties.source_cellview = 0
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int(fill[1:], 16)
    properties.dither_pattern = pattern
    properties.width = width
    properties.line_style = style
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.save_image_with_options(png_file, image_width, image_height, 1, 2, 0, window.to_dtype(layout.dbu), False)
