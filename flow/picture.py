# Layout picture of the routed design
# Usage: python3 flow/picture.py DEF PNG RUN; FLOW_HOME names the platforms.
import collections
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

def_file, png_file, run = sys.argv[1], sys.argv[2], sys.argv[3]
if not run.strip():
    sys.exit("picture: no run name given, for example make picture PICTURE_RUN='run 15'")
lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lef_files = [os.path.join(lef, "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(lef, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lef_files += [os.path.join(lef, f"{macro}.lef") for macro in ("fakeram_256x128", "fakeram7_64x256", "fakeram7_128x64")]
# Release 1.7 (plans wide_trial and wide) puts the line stores on fakeram7_256x256
if os.environ.get("FLOORPLAN_PLAN", "") in ("wide_trial", "wide"):
    lef_files.append(os.path.join(lef, "fakeram7_256x256.lef"))

# Units in legend order: stage, instance, job
# The order follows the data from west to east ("Eidsvoll-RECON units", Stages).
UNITS = [
    ("S0", "u_port_ent", "entropy link port", "#8c564b"),
    ("S0", "u_ingress", "header, coefficients", "#ff7f0e"),
    ("S0", "u_refetch", "AXI4 read master", "#17becf"),
    ("S0", "u_port_ar", "AXI4 AR port", "#393b79"),
    ("S0", "u_port_r", "AXI4 R port", "#e377c2"),
    ("S1", "u_dq", "dequantiser", "#ff9896"),
    ("S1", "u_itx", "inverse transform", "#9467bd"),
    ("S1", "u_mc", "interpolator", "#2ca02c"),
    ("S1", "u_rec", "intra, reconstruction", "#d62728"),
    ("S2", "u_lf", "loop filter", "#1f77b4"),
    ("S3", "u_egress", "pixel link", "#e7ba52"),
    ("control", "u_seq", "sequencer", "#bcbd22"),
    ("control", "u_ahb", "AHB-Lite registers", "#637939"),
    ("control", "u_clkrst", "resets, clock gates", "#000000"),
]
WRAPPERS = ("SRAM wrappers", "#7f7f7f")
CLOCK_TREE = ("clock tree", "#525252")
UNREACHED = ("no flop reached", "#c7c7c7")
SPARES = ("spare cells", "#000000")

# Pin groups by port name, with the edge the floorplan gives them
PIN_GROUPS = [
    (r"^ent_", "entropy link", "#8c564b"),
    (r"^axi_", "AXI4", "#17becf"),
    (r"^pix_", "pixel link", "#b8860b"),
    (r"^(ahb_|hclk$|hresetn$)", "AHB-Lite", "#637939"),
    (r"^(clk|rst_n)$", "clk, rst_n", "#000000"),
    (r"^scan_", "scan", "#d62728"),
]

# Macros by their wrapper instance names, as the floorplan finds them
MACRO_NAME = re.compile(r"^u_(ls_[yc][if][0-3]?|rw_[yc][01]|cb[01]|mbb_[rf])$")

# Advance of one character of the picture's font, over the text size
CHAR = 0.74


# Read the masters' classes from the platform LEFs
def lef_classes(paths):
    classes = {}
    for path in paths:
        master = None
        with open(path) as lines:
            for line in lines:
                words = line.replace(";", " ").split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["CLASS"] and master:
                    classes[master] = " ".join(words[1:])
                    master = None
    return classes


# Read each net's cell members from the DEF
# Members stand on the net's first line and on lines that begin with "(";
# routing lines begin with "+" or NEW and are passed over.
def net_members(path):
    nets = []
    with open(path) as lines:
        for line in lines:
            if line.startswith("NETS "):
                break
        for line in lines:
            rest = line.lstrip()
            if rest.startswith("END NETS"):
                return nets
            if rest.startswith("- "):
                nets.append([])
            elif not rest.startswith("("):
                continue
            rest = rest.split(" + ")[0]
            nets[-1] += [name.replace("\\", "") for name, _ in re.findall(r"\( (\S+) (\S+) \)", rest) if name != "PIN"]
    sys.exit(f"picture: no END NETS in {path}")


classes = lef_classes(lef_files)
print(f"picture: {len(classes)} masters in the LEFs")

# Read the placed design without signal routing
print(f"picture: reading {def_file}")
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"
config.produce_routing = False
config.produce_via_geometry = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_lef_pins = False
config.produce_labels = False
config.instance_property_name = "name"
config.pin_property_name = "pin"
source = db.Layout()
source.read(def_file, options)
top = source.top_cell()
die = top.dbbox()
print(f"picture: die {die.width():.3f} x {die.height():.3f} um")

# Sort the instances into macros, logic cells and the rest
macros = {}
cells = []
unknown = set()
for inst in top.each_inst():
    name = inst.property("name")
    if name is None:
        continue
    name = name.replace("\\", "")
    kind = classes.get(inst.cell.name)
    if kind is None:
        unknown.add(inst.cell.name)
    elif kind == "BLOCK":
        wrapper = [part for part in re.split(r"[./]", name) if MACRO_NAME.match(part)]
        if len(wrapper) != 1:
            sys.exit(f"picture: macro {name} has no wrapper name")
        macros[wrapper[0]] = inst.dbbox()
    elif kind.startswith("CORE") and kind not in ("CORE SPACER", "CORE WELLTAP"):
        cells.append((name, inst.dbbox()))
if unknown:
    sys.exit(f"picture: masters without a LEF class: {sorted(unknown)}")
if len(macros) != 18:
    sys.exit(f"picture: found {len(macros)} of 18 macros: {sorted(macros)}")
print(f"picture: {len(macros)} macros, {len(cells)} placed cells without fill and taps")

# Name the units of the flops that keep their hierarchy
unit_names = {unit for _, unit, _, _ in UNITS}
unit_of = {}
for name, _ in cells:
    prefix = re.split(r"[./]", name)[0]
    if name.startswith("clkbuf_"):
        unit_of[name] = CLOCK_TREE[0]
    elif name.startswith("spare_"):
        unit_of[name] = SPARES[0]
    elif prefix in unit_names:
        unit_of[name] = prefix
    elif MACRO_NAME.match(prefix):
        unit_of[name] = WRAPPERS[0]
    elif prefix.startswith("u_"):
        sys.exit(f"picture: unit {prefix} is not in the legend")
named = len(unit_of)
missing = unit_names - set(unit_of.values())
if missing:
    sys.exit(f"picture: units without a cell: {sorted(missing)}")

# Give every other cell the unit of the nearest named cells, one net at a time
# Synthesis keeps the unit in the flop names only. Clock nets and nets of more
# than 32 cells (resets, enables) would tie distant units, so they are left out.
cell_names = {name for name, _ in cells}
nets_of = collections.defaultdict(list)
members = []
for net in net_members(def_file):
    net = [name for name in net if name in cell_names]
    if 2 <= len(net) <= 32 and not any(unit_of.get(name) == CLOCK_TREE[0] for name in net):
        for name in net:
            nets_of[name].append(len(members))
        members.append(net)
frontier = set(unit_of)
while frontier:
    votes = collections.defaultdict(collections.Counter)
    for name in frontier:
        for net in nets_of[name]:
            for other in members[net]:
                if other not in unit_of:
                    votes[other][unit_of[name]] += 1
    for name, counter in votes.items():
        unit_of[name] = min(counter.items(), key=lambda vote: (-vote[1], vote[0]))[0]
    frontier = set(votes)
for name, _ in cells:
    unit_of.setdefault(name, UNREACHED[0])
counts = collections.Counter(unit_of.values())
print(f"picture: {named} cells named by unit, {len(cells) - named - counts[UNREACHED[0]]} assigned by net, {counts[UNREACHED[0]]} unreached")

# Start the picture, in um with 1 nm units
# Every text is black (the view's text colour); the layer colour of the texts
# is the macro fill, since the view also marks each text's origin with a dot.
picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("picture")
# A picture that marks an ECO (PICTURE_ECO, below) has a second title line
title_top = 28 if os.environ.get("PICTURE_ECO", "") else 22
frame = db.DBox(die.left - 16, die.bottom - 51, die.right + 16, die.top + title_top)
width = 1800
height = round(width * frame.height() / frame.width())
pixel = frame.width() / width
layers = []
MACRO_FILL = "#f4f4f4"


def layer(fill, edge=None, width=1):
    index = picture.layer(len(layers) + 1, 0)
    layers.append((index, fill, edge or fill, width))
    return canvas.shapes(index)


# Draw a label twice, one pixel apart along its line, so that the stroke font
# reads at this size
def text(string, x, y, size, angle=0, align="left"):
    for step in (0, pixel):
        label = db.DText(string, db.DTrans(angle, False, x + (0 if angle else step), y + (step if angle else 0)))
        label.size = size
        label.halign = db.HAlign.HAlignCenter if align == "center" else db.HAlign.HAlignLeft
        label.valign = db.VAlign.VAlignCenter
        labels.insert(label)


# Draw the power straps on M5 to M7, faint
straps = layer("#dde3ea")
for name in ("M5", "M6", "M7"):
    index = source.find_layer(db.LayerInfo(name))
    if index is None:
        sys.exit(f"picture: no {name} straps in {def_file}")
    for shape in top.shapes(index).each():
        straps.insert(shape.dpath.polygon() if shape.is_path() else shape.dpolygon)

# Draw the logic cells, one colour per unit
colours = [(unit, colour) for _, unit, _, colour in UNITS] + [WRAPPERS, CLOCK_TREE, UNREACHED, SPARES]
unit_shapes = {unit: layer(colour) for unit, colour in colours}
for name, box in cells:
    unit_shapes[unit_of[name]].insert(box)

# Outline the macros and the die
macro_shapes = layer(MACRO_FILL, "#202020", width=2)
for box in macros.values():
    macro_shapes.insert(box)
ink = layer("#000000")
for edge in (db.DBox(die.left, die.bottom, die.right, die.bottom + pixel), db.DBox(die.left, die.top - pixel, die.right, die.top),
             db.DBox(die.left, die.bottom, die.left + pixel, die.top), db.DBox(die.right - pixel, die.bottom, die.right, die.top)):
    ink.insert(edge)
labels = layer(MACRO_FILL)

# Name the macros, along the long side of the tall ones
for name, box in sorted(macros.items()):
    text(name, box.center().x, box.center().y, 3.4, 1 if box.height() > 2 * box.width() else 0, "center")

# Group the pins by edge
pins = collections.defaultdict(list)
for info in source.layer_infos():
    if not info.name.endswith(".PIN"):
        continue
    for shape in top.shapes(source.find_layer(info)).each():
        pin = shape.property("pin")
        if pin in ("VDD", "VSS"):
            continue
        group = [label for pattern, label, _ in PIN_GROUPS if re.match(pattern, pin)]
        if len(group) != 1:
            sys.exit(f"picture: pin {pin} is in {len(group)} groups")
        pins[group[0]].append(shape.dbbox())
spans = []
for _, label, colour in PIN_GROUPS:
    if not pins[label]:
        sys.exit(f"picture: no {label} pins")
    span = db.DBox()
    for box in pins[label]:
        span += box
    if span.left <= die.left:
        spans.append(("west", span.bottom, span.top, label, colour))
    elif span.right >= die.right:
        spans.append(("east", span.bottom, span.top, label, colour))
    elif span.top >= die.top and span.bottom > die.center().y:
        spans.append(("north", span.left, span.right, label, colour))
    else:
        sys.exit(f"picture: {label} pins are off the west, east and north edges")

# Mark the pins outside the die, a lane per group where groups share an edge
tick = 2.0
lane_of = {}
for edge, low, high, label, _ in spans:
    taken = {lane_of[other] for other_edge, other_low, other_high, other, _ in spans
             if other in lane_of and other_edge == edge and other_low < high and low < other_high}
    lane_of[label] = min(set(range(len(spans))) - taken)
lanes = 1 + max(lane_of.values())
for edge, low, high, label, colour in spans:
    shapes = layer(colour)
    near = 0.5 + lane_of[label] * (tick + 0.5)
    for box in pins[label]:
        if edge == "west":
            shapes.insert(db.DBox(die.left - near - tick, box.bottom - 0.1, die.left - near, box.top + 0.1))
        elif edge == "east":
            shapes.insert(db.DBox(die.right + near, box.bottom - 0.1, die.right + near + tick, box.top + 0.1))
        else:
            shapes.insert(db.DBox(box.left - 0.1, die.top + near, box.right + 0.1, die.top + near + tick))

# Name each group beyond its lanes, with its colour, pushed apart where spans overlap
size = 3.6
out = 0.5 + lanes * (tick + 0.5) + 2.5
for edge in ("west", "east", "north"):
    end = -1e9
    for low, high, label, colour in sorted((low, high, label, colour) for side, low, high, label, colour in spans if side == edge):
        length = 4 + CHAR * size * len(label)
        start = max((low + high - length) / 2, end + 4)
        end = start + length
        if edge == "west":
            layer(colour).insert(db.DBox(die.left - out - 1.5, start, die.left - out + 1.5, start + 3))
            text(label, die.left - out, start + 4, size, 1)
        elif edge == "east":
            layer(colour).insert(db.DBox(die.right + out - 1.5, start, die.right + out + 1.5, start + 3))
            text(label, die.right + out, start + 4, size, 1)
        else:
            layer(colour).insert(db.DBox(start, die.top + out - 1.5, start + 3, die.top + out + 1.5))
            text(label, start + 4, die.top + out, size)

# Draw the x axis in um under the die
for x in range(0, int(die.right) + 1, 10):
    length = 2.0 if x % 50 == 0 else 1.0
    ink.insert(db.DBox(x - pixel / 2, die.bottom - 1 - length, x + pixel / 2, die.bottom - 1))
    if x % 50 == 0:
        text(f"{x}", x, die.bottom - 6, 3.4, 0, "center")
ink.insert(db.DBox(0, die.bottom - 1 - pixel, die.right, die.bottom - 1))
text("um", die.right + 3, die.bottom - 6, 3.4)

# Mark an ECO's cells, when PICTURE_ECO names its list of spares used
# (build/recon_eco2/eco2_spares_used.csv): a red frame round each cell, and a
# line through the cells of the busy wire (eco2_fetch_busy*, then the AOI22 it
# feeds) in their order, which stands for the wire and not its route.
eco_marked = 0
eco_list = os.environ.get("PICTURE_ECO", "")
if eco_list:
    import csv
    places = dict(cells)
    used = [row["function"] for row in csv.DictReader(open(eco_list))]
    missing = [name for name in used if name not in places]
    if missing:
        sys.exit(f"picture: ECO cells not in the layout: {missing}")
    frames = layer("#e41a1c")
    for name in used:
        centre = places[name].center()
        frames.insert(db.DBox(centre.x - 2.5, centre.y - 2.5, centre.x + 2.5, centre.y + 2.5))
    wire = [places[name].center() for name in used if name.startswith("eco2_fetch_busy")] + \
           [places[name].center() for name in used if name == "eco2_attr_req_take"]
    wires = layer("#e41a1c")
    for start, end in zip(wire, wire[1:]):
        wires.insert(db.DPath([start, end], 0.8))
    eco_marked = len(used)
    text(f"red: the {eco_marked} spare cells that release 1.3 uses; red line: their busy wire, cell to cell",
         die.left, die.top + 16, 3.4)

# Write the title
# Text shrinks with a die narrower than release 1.0's 448.416 um (release
# 1.6: 356.4 um), so that the title and the legend stay inside the picture
shrink = min(1.0, die.width() / 448.416)
text(f"recon, {run}: routed layout, die {die.width():.3f} x {die.height():.3f} um, "
     f"{len(macros)} macros, {len(cells):,} placed cells (fill and taps apart), north up", die.left, die.top + title_top - 6, 4.6 * shrink)

# Draw the legend under the axis, one column per stage, arrows between stages
columns = collections.OrderedDict()
for stage, unit, job, colour in UNITS:
    columns.setdefault(stage, []).append((f"{unit}  {job}", colour))
columns["other"] = [(f"{label}  ({counts[label]:,})", colour) for label, colour in (WRAPPERS, CLOCK_TREE, UNREACHED, SPARES) if label != SPARES[0] or counts[label]]
size = 3.4 * shrink
x = die.left
arrow_from = None
for stage, entries in columns.items():
    y = die.bottom - 15
    if arrow_from is not None and stage.startswith("S"):
        head = x - 3
        ink.insert(db.DPolygon([db.DPoint(arrow_from, y - 0.3), db.DPoint(head - 2.5, y - 0.3), db.DPoint(head - 2.5, y - 1.4),
                                db.DPoint(head, y), db.DPoint(head - 2.5, y + 1.4), db.DPoint(head - 2.5, y + 0.3),
                                db.DPoint(arrow_from, y + 0.3)]))
    text(stage, x, y, 3.6 * shrink)
    if stage == "control":
        note_x = x
    arrow_from = x + CHAR * 3.6 * shrink * len(stage) + 3
    for row, (label, colour) in enumerate(entries):
        y = die.bottom - 20.5 - 5 * row
        layer(colour).insert(db.DBox(x, y - 1.6, x + 4, y + 1.6))
        text(label, x + 6, y, size)
    x += 6 + CHAR * size * max(len(label) for label, _ in entries) + 6

text("Flops take the unit in their names, other cells", note_x, die.bottom - 42, 3.2 * shrink)
text("the unit of the nearest flops on their nets.", note_x, die.bottom - 46, 3.2 * shrink)

# Render the picture
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "3")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "true")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for index, fill, edge, line in layers:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{picture.get_info(index).layer}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(edge[1:], 16)
    properties.dither_pattern = 0
    properties.width = line
    view.insert_layer(view.end_layers(), properties)
view.save_image_with_options(png_file, width, height, 0, 1, 0, frame, False)

# Say in the file what made it, in a text chunk after the header
with open(png_file, "rb") as image:
    data = image.read()
if data[12:16] != b"IHDR":
    sys.exit(f"picture: {png_file} has no PNG header")
note = f"Comment\0Generated by flow/picture.py from {def_file}, {run}".encode("latin-1")
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
with open(png_file, "wb") as image:
    image.write(data[:33] + chunk + data[33:])
print(f"picture: wrote {png_file}, {width} x {height} px, {os.path.getsize(png_file):,} bytes")
