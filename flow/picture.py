import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_128x64")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CLOCK_GATE = re.compile(r"^ICG")

UNITS = [
    ("array", ("u_array.",), 0x4E79A7),
    ("requantizer", ("u_requant.",), 0xF28E2B),
    ("feeders", ("u_act_feed.", "u_weight_feed."), 0x59A14F),
    ("memories' logic", ("u_act_mem.", "u_weight_mem."), 0xB07AA1),
    ("pool", ("u_pool.",), 0xE15759),
    ("intake", ("u_intake.",), 0xD4A017),
    ("APB and registers", ("u_apb.", "u_regs."), 0x2CA6A4),
    ("sequencer", ("u_sequencer.",), 0xFF7FBF),
]
OTHER = ("clock tree, buffers, top level", 0x9A9A9A)

# cells named in HIGHLIGHT ("label=prefix,prefix"), such as an ECO's, are drawn as a class of their own
highlight = os.environ.get("HIGHLIGHT", "")
if highlight:
    label, _, prefixes = highlight.partition("=")
    UNITS.insert(0, (label, tuple(prefixes.split(",")), 0x00C8FF))

PIN_GROUPS = [
    ("patch stream pins", re.compile(r"^patch_"), 0x1B5E20),
    ("score stream pins", re.compile(r"^score_"), 0xC62828),
    ("APB pins", re.compile(r"^(apb_|pclk$|presetn$)"), 0x0D47A1),
    ("clock, reset, scan pins", re.compile(r"^(clk$|rst_n$|scan_)"), 0x000000),
]


def fail(message):
    sys.exit(f"picture: {message}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def statements(text, name, path):
    start = re.search(rf"^{name} (\d+) ;$", text, re.M)
    end = text.find(f"\nEND {name}\n")
    if start is None or end < start.end():
        fail(f"{path} has no complete {name} section")
    items = [item.strip() for item in text[start.end():end].split(";")]
    items = [item for item in items if item]
    if len(items) != int(start.group(1)):
        fail(f"{path} declares {start.group(1)} {name} but holds {len(items)}")
    return items


def marker(center, side):
    half = round(side * scale / 2)
    return db.Box(center.x - half, center.y - half, center.x + half, center.y + half)


# sizes of cells and macros

if len(sys.argv) != 4:
    fail("usage: picture.py DEF LAYOUT_PNG CLOCK_PNG")
def_path, layout_png, clock_png = sys.argv[1:]
if "PLATFORM_DIR" not in os.environ:
    fail("PLATFORM_DIR is not set")
lef_dir = os.path.join(os.environ["PLATFORM_DIR"], "lef")
lef_files = [f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("L", "R", "SL")]
lef_files += [f"{macro}.lef" for macro in MACROS]
sizes = {}
for lef_file in lef_files:
    lef = read_text(os.path.join(lef_dir, lef_file))
    for name, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE (\S+) BY (\S+) ;", lef, re.M | re.S):
        sizes[name] = (float(width), float(height))
for macro in MACROS:
    if macro not in sizes:
        fail(f"no size for {macro} in {lef_dir}")

# die

text = read_text(def_path)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
if units is None or die is None:
    fail(f"{def_path} has no UNITS or DIEAREA")
scale = int(units.group(1))
corners = [db.Point(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
outline = db.Polygon(db.Box(corners[0], corners[1]) if len(corners) == 2 else corners)

# the legend goes into the notch
notches = list((db.Region(outline.bbox()) - db.Region(outline)).each_merged())
if len(notches) != 1:
    fail(f"the die in {def_path} has {len(notches)} notches, expected one")
notch = notches[0].bbox()

layout = db.Layout()
layout.dbu = 1.0 / scale
top = layout.create_cell("picture")


def new_layer():
    return layout.layer(layout.layers() + 1, 0)


# components by class

component = re.compile(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", re.S)
unit_layers = [new_layer() for _ in UNITS]
other_layer = new_layer()
faint_layer = new_layer()
macro_layer = new_layer()
counts = {label: 0 for label, _, _ in UNITS}
counts[OTHER[0]] = 0
physical_count = 0
macros = []
tree_cells = {}

for item in statements(text, "COMPONENTS", def_path):
    match = component.match(item)
    if match is None:
        fail(f"unparsed component in {def_path}: {item[:120]}")
    name, master, x, y, orient = match.groups()
    if master not in sizes:
        fail(f"no LEF size for {master} of {name}")
    width, height = (round(value * scale) for value in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
    if PHYSICAL.match(master):
        physical_count += 1
        continue
    if master in MACROS:
        macros.append((name, box))
        continue
    if name.startswith("clkbuf_") or CLOCK_GATE.match(master):
        tree_cells[name] = (master, box)
    top.shapes(faint_layer).insert(box)
    for index, (label, prefixes, _) in enumerate(UNITS):
        if name.startswith(prefixes):
            # highlighted cells are drawn as squares of 2.5 um, since a single cell is too small to see
            top.shapes(unit_layers[index]).insert(marker(box.center(), 2.5) if highlight and index == 0 else box)
            counts[label] += 1
            break
    else:
        top.shapes(other_layer).insert(box)
        counts[OTHER[0]] += 1

for label, count in counts.items():
    print(f"cells {label}: {count}")
print(f"cells physical only, not drawn: {physical_count}")
print(f"macros: {len(macros)}")
for label, _, _ in UNITS:
    if counts[label] == 0:
        fail(f"no cells of the {label} class in {def_path}")
if len(macros) != 15:
    fail(f"{len(macros)} macros in {def_path}, expected 15")

# signal pins

pin_layers = [new_layer() for _ in PIN_GROUPS]
clock_pin_layer = new_layer()
pin_counts = [0] * len(PIN_GROUPS)
for item in statements(text, "PINS", def_path):
    if "+ SPECIAL" in item:
        continue
    name = item.split()[1]
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
    if place is None:
        fail(f"pin {name} is not placed")
    for index, (_, pattern, _) in enumerate(PIN_GROUPS):
        if pattern.match(name):
            break
    else:
        fail(f"pin {name} belongs to no interface")
    location = db.Point(int(place.group(1)), int(place.group(2)))
    top.shapes(pin_layers[index]).insert(marker(location, 2.0))
    pin_counts[index] += 1
    if name == "clk":
        top.shapes(clock_pin_layer).insert(marker(location, 4.0))

for (label, _, _), count in zip(PIN_GROUPS, pin_counts):
    print(f"{label}: {count}")
    if count == 0:
        fail(f"no {label} in {def_path}")

# clock nets

net_head = re.compile(r"^- (\S+)((?:\s+\( \S+ \S+ \))*)\s+\+ ")
clock_nets = {}
for item in statements(text, "NETS", def_path):
    if "+ USE CLOCK" not in item:
        continue
    match = net_head.match(item)
    if match is None:
        fail(f"unparsed net in {def_path}: {item[:120]}")
    pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    clock_nets[match.group(1)] = (pins, item)
if "clk" not in clock_nets:
    fail(f"no clock net clk in {def_path}")

nets_of = {}
for net, (pins, _) in clock_nets.items():
    for instance, _ in pins:
        nets_of.setdefault(instance, []).append(net)

# walk from the clk port and mark every net behind a clock gate
gated = {}
pending = [("clk", False)]
while pending:
    net, behind_gate = pending.pop()
    if net in gated:
        continue
    gated[net] = behind_gate
    for instance, _ in clock_nets[net][0]:
        if instance in tree_cells:
            through_gate = behind_gate or bool(CLOCK_GATE.match(tree_cells[instance][0]))
            pending.extend((following, through_gate) for following in nets_of[instance])

# clock wires and tree cells

trunk_layer = new_layer()
leaf_layer = new_layer()
gated_layer = new_layer()
buffer_layer = new_layer()
gated_buffer_layer = new_layer()
gate_layer = new_layer()
point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
tree_members = {"root buffers": set(), "gated buffers": set(), "clock gates": set()}

for net in sorted(gated):
    pins, item = clock_nets[net]
    if gated[net]:
        layer, width = gated_layer, scale // 5
    elif any(instance.startswith("clkbuf_") for instance, pin in pins if pin == "A"):
        layer, width = trunk_layer, scale * 3 // 5
    else:
        layer, width = leaf_layer, scale // 4
    for instance, pin in pins:
        if instance not in tree_cells:
            continue
        if CLOCK_GATE.match(tree_cells[instance][0]):
            tree_members["clock gates"].add(instance)
        elif pin == "A":
            tree_members["gated buffers" if gated[net] else "root buffers"].add(instance)
    routing = re.split(r"\+ (?:ROUTED|FIXED|COVER) ", item, maxsplit=1)
    if len(routing) < 2:
        fail(f"clock net {net} is not routed")
    for segment in re.split(r"\bNEW\b", routing[1]):
        segment = re.sub(r"RECT \([^)]*\)", "", segment)
        points = []
        for x, y in point.findall(segment):
            previous = points[-1] if points else None
            points.append(db.Point(previous.x if x == "*" else int(x), previous.y if y == "*" else int(y)))
        if len(points) > 1:
            top.shapes(layer).insert(db.Path(points, width))

print(f"clk nets: {len(gated)}, behind clock gates: {sum(gated.values())}")
for label, members in tree_members.items():
    print(f"clk {label}: {len(members)}")
    if not members:
        fail(f"no clk {label} in {def_path}")
for label, layer, side in (
    ("root buffers", buffer_layer, 1.6),
    ("gated buffers", gated_buffer_layer, 0.9),
    ("clock gates", gate_layer, 1.6),
):
    for instance in sorted(tree_members[label]):
        top.shapes(layer).insert(marker(tree_cells[instance][1].center(), side))

# outline, macros and labels

die_layer = new_layer()
text_layer = new_layer()
top.shapes(die_layer).insert(outline)
generator = db.TextGenerator.default_generator()


def lettering(string, height):
    return generator.text(string, layout.dbu, height / generator.dheight())


for name, box in macros:
    top.shapes(macro_layer).insert(box)
    region = lettering(name.split(".")[1].removeprefix("u_"), 2.6)
    offset = box.center() - region.bbox().center()
    top.shapes(text_layer).insert(region.moved(offset.x, offset.y))


def render(path, styles):
    copy = layout.dup()
    cell = copy.cell(top.cell_index())
    x = notch.left + 6 * scale
    y = notch.top - 8 * scale
    swatch = 3 * scale
    for layer, _, _, label in styles:
        if label is None:
            continue
        if layer in (trunk_layer, leaf_layer, gated_layer):
            line = [db.Point(x, y + swatch // 2), db.Point(x + swatch, y + swatch // 2)]
            cell.shapes(layer).insert(db.Path(line, scale // 2))
        else:
            cell.shapes(layer).insert(db.Box(x, y, x + swatch, y + swatch))
        cell.shapes(text_layer).insert(lettering(label, 3.0).moved(x + swatch + scale, y))
        y -= int(5.5 * scale)
    die_box = outline.bbox()
    size = f"die {die_box.width() / scale:.2f} x {die_box.height() / scale:.2f} um"
    cell.shapes(text_layer).insert(lettering(size, 3.0).moved(x, y - 2 * scale))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(copy, False)
    view.max_hier()
    view.clear_layers()
    for layer, fill, frame, _ in styles + [(text_layer, 0x000000, 0x000000, None)]:
        node = lay.LayerPropertiesNode()
        info = copy.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    target = die_box.enlarged(4 * scale, 4 * scale).to_dtype(layout.dbu)
    width = 1100
    height = round(width * target.height() / target.width())
    view.save_image_with_options(path, width, height, 0, 2, 0, target, False)

    # a text chunk after the header names the generator of the committed picture
    with open(path, "rb") as handle:
        image = handle.read()
    note = b"Comment\0generated by flow/picture.py from " + os.path.basename(def_path).encode()
    chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
    with open(path, "wb") as handle:
        handle.write(image[:33] + chunk + image[33:])


# pictures

units_styles = [(die_layer, 0xF3F3F3, 0x000000, None)]
units_styles += [(unit_layers[index], colour, colour, label) for index, (label, _, colour) in enumerate(UNITS)]
units_styles += [(other_layer, OTHER[1], OTHER[1], OTHER[0])]
units_styles += [(macro_layer, 0xE0E0E0, 0x303030, "SRAM macro")]
units_styles += [(pin_layers[index], colour, colour, label) for index, (label, _, colour) in enumerate(PIN_GROUPS)]
if highlight:
    units_styles.append(units_styles.pop(1))
render(layout_png, units_styles)

clock_styles = [
    (die_layer, 0xF3F3F3, 0x000000, None),
    (faint_layer, 0xD8D8D8, 0xD8D8D8, "logic cells"),
    (macro_layer, 0xE0E0E0, 0x303030, "SRAM macro"),
    (gated_layer, 0xB3D4F0, 0xB3D4F0, "nets behind clock gates"),
    (gated_buffer_layer, 0xF5B183, 0xF5B183, "buffers behind clock gates"),
    (leaf_layer, 0x4A90D9, 0x4A90D9, "clk nets to gates and registers"),
    (trunk_layer, 0x0D2F6B, 0x0D2F6B, "clk nets between buffers"),
    (buffer_layer, 0xE65100, 0xE65100, "clk buffers"),
    (gate_layer, 0x2E7D32, 0x2E7D32, "clock gates"),
    (clock_pin_layer, 0x000000, 0x000000, "clk pin"),
]
render(clock_png, clock_styles)
