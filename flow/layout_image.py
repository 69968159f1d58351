import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

gds, out = sys.argv[1], sys.argv[2]
width = int(os.environ.get("IMAGE_WIDTH", "1200"))
lef_folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")

CELL_BOUNDARY = (100, 0)  # ASAP7 standard-cell outline layer
TRUNK_PREFIX = "clk_trunk"
CLOCK_PORT = "clk"

# READ THE LAYOUT
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
die = top.dbbox()
dbu = layout.dbu

# The fakeram GDS views are empty, so the outlines come from the macros' LEF views.
macros = []
for cell in layout.each_cell():
    lef = os.path.join(lef_folder, cell.name + ".lef")
    if cell.name.startswith("VIA_") or not os.path.exists(lef):
        continue
    with open(lef) as file:
        view_text = file.read()
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", view_text)
    if not re.search(r"\bCLASS\s+BLOCK\b", view_text) or not size:
        continue
    outline = db.DBox(0, 0, float(size.group(1)), float(size.group(2)))
    for parent in cell.each_parent_inst():
        instance = parent.child_inst()
        macros.append((str(instance.property(1) or cell.name), instance.dcplx_trans * outline))
if not macros:
    sys.exit(f"{gds}: no macro with a LEF view in {lef_folder}")

boundary = layout.find_layer(*CELL_BOUNDARY)
if boundary is None:
    sys.exit(f"{gds}: no standard-cell outline on layer {CELL_BOUNDARY[0]}/{CELL_BOUNDARY[1]}")
cell_area = db.Region(top.begin_shapes_rec(boundary))
cell_area.merge()

# Net and instance names are GDS properties (key 1), as the flow's DEF import writes them.
trunk = db.Region()
net_names = {}
for index in layout.layer_indexes():
    for shape in top.shapes(index).each():
        if shape.is_text() or not shape.prop_id:
            continue
        if shape.prop_id not in net_names:
            net_names[shape.prop_id] = str(dict(layout.properties(shape.prop_id)).get(1, ""))
        net = net_names[shape.prop_id]
        if net == CLOCK_PORT or net.startswith(TRUNK_PREFIX):
            trunk.insert(shape.polygon)
if trunk.is_empty():
    sys.exit(f"{gds}: no wire of net {CLOCK_PORT} or {TRUNK_PREFIX}*")

buffers = []
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        continue
    for parent in cell.each_parent_inst():
        instance = parent.child_inst()
        name = str(instance.property(1))
        if name.startswith(TRUNK_PREFIX) or name.startswith("clkbuf_0_" + TRUNK_PREFIX):
            buffers.append((name, instance.dbbox().center()))
if not buffers:
    sys.exit(f"{gds}: no buffer {TRUNK_PREFIX}*")

# The supply pins sit on the bumps, so only signal pins lie on the die edge.
pins = []
for index in layout.layer_indexes():
    for shape in top.shapes(index).each():
        if not shape.is_text():
            continue
        point = shape.text_dpos
        gap, edge = min((point.x - die.left, "W"), (die.right - point.x, "E"),
                        (point.y - die.bottom, "S"), (die.top - point.y, "N"))
        if gap < 1.0:
            pins.append((shape.text_string, edge, point))
if not pins:
    sys.exit(f"{gds}: no pin label on the die edge")

# PICTURE LAYOUT
picture = db.Layout()
picture.dbu = dbu
sheet = picture.create_cell("picture")
styles = {}

def layer(name, fill, frame=None, line=1):
    index = picture.layer(len(styles) + 1, 0)
    styles[name] = (index, fill, frame if frame is not None else fill, line)
    return sheet.shapes(index)

# Drawn in this order, later layers on top.
die_fill = layer("die", 0xffffff, 0x606060)
cell_fill = layer("cells", 0xcfd8e3)
macro_fill = layer("macros", 0xf2b84b, 0x7a4b00, 2)
macro_text = layer("macro labels", 0x4a2c00)
pin_ticks = layer("pins", 0x1f5fa8)
pin_text = layer("pin labels", 0x1f3f66)
trunk_halo = layer("trunk halo", 0xffffff)
trunk_fill = layer("trunk", 0xd7191c)
buffer_fill = layer("buffers", 0x6b0000, 0xffffff, 1)
trunk_text = layer("trunk labels", 0x8b0000)
legend_text = layer("legend", 0x303030)

font = db.TextGenerator.default_generator()

def lettering(text, x, y, height, align="centre", vertical=False):
    glyphs = font.text(text, dbu, height / font.dheight())
    box = glyphs.bbox()
    shift_x = {"left": -box.left, "centre": -box.center().x, "right": -box.right}[align]
    glyphs.move(shift_x, -box.center().y)
    if vertical:
        glyphs.transform(db.Trans(db.Trans.R90))
    glyphs.move(int(round(x / dbu)), int(round(y / dbu)))
    return glyphs

def label(shapes, *args, **kwargs):
    shapes.insert(lettering(*args, **kwargs))

die_fill.insert(die)
cell_fill.insert(cell_area)

# CLOCK TRUNK
# The trunk's wires are a few pixels wide at this scale, so they are drawn 2.5 um wide with a
# white edge that keeps them clear of the macros and the cell area.
bold = int(1.25 / dbu)
trunk_line = trunk.sized(bold).merged()
trunk_halo.insert(trunk_line.sized(int(0.8 / dbu)))
trunk_fill.insert(trunk_line)

marker = 2.6
taken = trunk_line.dup()
for name, centre in buffers:
    box = db.DBox(centre.x - marker, centre.y - marker, centre.x + marker, centre.y + marker)
    buffer_fill.insert(box)
    trunk_halo.insert(box.enlarged(0.8, 0.8))
    taken.insert(box.to_itype(dbu))

# A buffer is named on the first side of it that is clear of the trunk and of other names,
# else further east.
inside = db.Region(die.to_itype(dbu))
for name, centre in buffers:
    text = name if name.startswith(TRUNK_PREFIX) else "tree root"
    height = 5.0
    side = marker + 1.5
    rise = marker + height / 2 + 0.5
    places = [(side, rise, "left"), (-side, rise, "right"), (side, -rise, "left"), (-side, -rise, "right")]
    places += [(side + step, rise, "left") for step in range(1, 80)]
    for x, y, align in places:
        glyphs = lettering(text, centre.x + x, centre.y + y, height, align)
        edge = glyphs.sized(int(0.6 / dbu))
        if (edge - inside).is_empty() and edge.interacting(taken).is_empty():
            break
    taken += edge
    trunk_halo.insert(edge)
    trunk_text.insert(glyphs)

# MACROS
# A label reads along the long side, at the largest height that fits the macro, and moves along
# it where the trunk would cross it.
for name, box in macros:
    macro_fill.insert(box)
    short = name.split(".")[-2] if name.count(".") else name
    short = re.sub(r"^u_", "", short)
    vertical = box.height() > box.width()
    across, along = (box.width(), box.height()) if vertical else (box.height(), box.width())
    length = len(short) * font.dwidth() / font.dheight()
    height = min(0.45 * across, 0.85 * along / length)
    room = max(0.0, (along - height * length) / 2 - 1.0)
    for shift in sorted((step * 0.5 for step in range(-int(room * 2), int(room * 2) + 1)), key=abs):
        x, y = (box.center().x, box.center().y + shift) if vertical else (box.center().x + shift, box.center().y)
        glyphs = lettering(short, x, y, height, vertical=vertical)
        if glyphs.sized(int(1.0 / dbu)).interacting(trunk_line).is_empty():
            break
    macro_text.insert(glyphs)

# PINS
tick = 3.0
for name, edge, point in pins:
    if edge == "W":
        pin_ticks.insert(db.DBox(die.left - tick, point.y - 0.15, die.left, point.y + 0.15))
    elif edge == "E":
        pin_ticks.insert(db.DBox(die.right, point.y - 0.15, die.right + tick, point.y + 0.15))
    elif edge == "S":
        pin_ticks.insert(db.DBox(point.x - 0.15, die.bottom - tick, point.x + 0.15, die.bottom))
    else:
        pin_ticks.insert(db.DBox(point.x - 0.15, die.top, point.x + 0.15, die.top + tick))

# Each interface is named by the first word of its ports at the middle of its stretch of edge.
# Runs of single ports are named in full where the text fits between those labels.
text_height = 6.0
offset = tick + 1.0 + text_height / 2
placed = []

def edge_label(shapes, text, edge, middle, height):
    half = len(text) * height * font.dwidth() / font.dheight() / 2 + 1.0
    if any(other == edge and middle - half < right and left < middle + half for other, left, right in placed):
        return
    placed.append((edge, middle - half, middle + half))
    if edge == "W":
        label(shapes, text, die.left - offset, middle, height, vertical=True)
    elif edge == "E":
        label(shapes, text, die.right + offset, middle, height, vertical=True)
    elif edge == "S":
        label(shapes, text, middle, die.bottom - offset, height)
    else:
        label(shapes, text, middle, die.top + offset, height)

groups = {}
for name, edge, point in pins:
    prefix = name.split("_")[0] if "_" in name else name
    groups.setdefault((edge, prefix), []).append((point.y if edge in "WE" else point.x, name))
singles = []
for (edge, prefix), ports in groups.items():
    if len(ports) >= 4:
        ports.sort()
        edge_label(pin_text, prefix + "_*", edge, (ports[0][0] + ports[-1][0]) / 2, text_height)
    else:
        singles += [(edge, along, name) for along, name in ports]

for edge, along, name in singles:
    if name == CLOCK_PORT:
        edge_label(trunk_text, name, edge, along, text_height)

runs = []
for edge, along, name in sorted(singles):
    if name == CLOCK_PORT:
        continue
    if runs and runs[-1][0] == edge and along - runs[-1][2] < 12.0:
        runs[-1][2] = along
        runs[-1][3].append(name)
    else:
        runs.append([edge, along, along, [name]])
for edge, first, last, run in runs:
    edge_label(pin_text, " ".join(run), edge, (first + last) / 2, 4.5)

# LEGEND
legend_y = die.bottom - offset - text_height - 6.0
entries = [("cells", "standard cells"), ("macros", "SRAM macro"), ("trunk", f"clock trunk ({TRUNK_PREFIX}*)"),
           ("buffers", "trunk buffer"), ("pins", "pins")]
swatch = {name: sheet.shapes(styles[name][0]) for name, _ in entries}
x = die.left
for name, text in entries:
    if name == "trunk":
        swatch[name].insert(db.DBox(x, legend_y - 1.25, x + 8.0, legend_y + 1.25))
    elif name == "pins":
        for step in range(6):
            swatch[name].insert(db.DBox(x + step * 1.4, legend_y - 2.5, x + step * 1.4 + 0.3, legend_y + 2.5))
    else:
        swatch[name].insert(db.DBox(x, legend_y - 2.5, x + 8.0, legend_y + 2.5))
    label(legend_text, text, x + 10.0, legend_y, 5.0, align="left")
    x += 10.0 + len(text) * 5.0 * font.dwidth() / font.dheight() + 14.0

# Free the routed layout before drawing.
layout._destroy()

# DRAWING
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for index, fill, frame, line in sorted(styles.values()):
    properties = lay.LayerProperties()
    info = picture.get_info(index)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.width = line
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

frame = sheet.dbbox().enlarged(4.0, 4.0)
height = int(round(width * frame.height() / frame.width()))
view.save_image_with_options(out, width, height, 0, 3, 0, frame, False)
print(f"{out}: {width} x {height} pixels, {len(macros)} macros, {len(buffers)} trunk buffers, {len(pins)} pins")
