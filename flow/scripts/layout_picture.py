# Floorplan picture of a placed or routed odb for the README
#   /opt/eda/bin/python flow/scripts/layout_picture.py ODB PNG [--title TEXT]
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("png")
parser.add_argument("--title", help="caption line, the block name by default")
parser.add_argument("--openroad", default=os.environ.get("OPENROAD_EXE", "openroad"))
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--json", help="keep the geometry dump at this path")
args = parser.parse_args()

# Geometry from the database
dump_script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "layout_picture_dump.py")
with tempfile.TemporaryDirectory() as scratch:
    dump_path = args.json or os.path.join(scratch, "picture.json")
    dump = subprocess.run([args.openroad, "-threads", "2", "-no_init", "-python", "-exit",
                           dump_script, args.odb, dump_path], capture_output=True, text=True)
    if dump.returncode != 0 or not os.path.isfile(dump_path):
        sys.stderr.write(dump.stdout + dump.stderr)
        sys.exit(f"layout_picture: no geometry from {args.odb} (openroad exit {dump.returncode})")
    with open(dump_path) as source:
        picture = json.load(source)

# Layers, bottom to top: (fill, frame, frame width in pixels)
STYLE = {
    "density1": (0xE4ECF3, 0xE4ECF3, 0),
    "density2": (0xC5D6E6, 0xC5D6E6, 0),
    "density3": (0x9DB9D4, 0x9DB9D4, 0),
    "density4": (0x7195BB, 0x7195BB, 0),
    "macro": (0xF6E3B4, 0x8A6420, 2),
    "macro_pins": (0xB07D22, 0xB07D22, 0),
    "clock_leaf": (None, 0xF4A5A5, 1),
    "clock_trunk": (None, 0xC0101A, 2),
    "die": (None, 0x404040, 2),
    "pins": (0x3A3AA0, 0x3A3AA0, 0),
    "text": (0x202020, 0x202020, 0),
}
DENSITY_STEPS = [0.05, 0.25, 0.5, 0.75]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(picture["design"])
layer = {name: layout.layer(number, 0) for number, name in enumerate(STYLE, start=1)}
font = db.TextGenerator.default_generator()


def text_width(string, height):
    return len(string) * 0.6 * height / 0.7


def put_text(string, x, y, height, anchor="center", rotate=False):
    """Writes string with its cap height in microns, placed by anchor (left or center) at x, y."""
    region = font.text(string, layout.dbu, height / 0.7, False, height * 0.02)
    bbox = region.bbox()
    dx = -bbox.left if anchor == "left" else -(bbox.left + bbox.right) // 2
    region.move(dx, -(bbox.bottom + bbox.top) // 2)
    if rotate:
        region.transform(db.Trans(db.Trans.R90))
    region.move(int(round(x / layout.dbu)), int(round(y / layout.dbu)))
    top.shapes(layer["text"]).insert(region)


# Short macro names: src L2 from u_src_walk.u_level2.u_macro, bucket 0 from u_bucket0
def macro_label(name):
    parts = [part for part in name.split(".") if part != "u_macro"]
    walk = re.fullmatch(r"u_(src|dst)_walk", parts[0])
    if walk and len(parts) > 1:
        level = re.fullmatch(r"u_(root|level(\d+))", parts[1])
        if level:
            return f"{walk.group(1)} L{level.group(2) or 0}"
    words = parts[-1].removeprefix("u_").replace("_", " ")
    return re.sub(r"(?<=[a-z])(?=\d)", " ", words)


die = picture["die"]
die_width = die[2] - die[0]
die_height = die[3] - die[1]

# Cell density shade
grid = picture["density"]
step = grid["bin"]
for index, value in enumerate(grid["values"]):
    level = sum(1 for threshold in DENSITY_STEPS if value >= threshold)
    if level == 0:
        continue
    row, column = divmod(index, grid["columns"])
    x = die[0] + column * step
    y = die[1] + row * step
    top.shapes(layer[f"density{level}"]).insert(
        db.DBox(x, y, min(x + step, die[2]), min(y + step, die[3])))

# Macros with their pin edge and short name
STRIP = 1.5
for macro in picture["macros"]:
    x0, y0, x1, y1 = macro["box"]
    top.shapes(layer["macro"]).insert(db.DBox(x0, y0, x1, y1))
    if macro["pins"]:
        px0, py0, px1, py1 = macro["pins"]
        if px1 - px0 < py1 - py0:
            px0, px1 = (x0, x0 + STRIP) if px0 - x0 < x1 - px1 else (x1 - STRIP, x1)
        else:
            py0, py1 = (y0, y0 + STRIP) if py0 - y0 < y1 - py1 else (y1 - STRIP, y1)
        top.shapes(layer["macro_pins"]).insert(db.DBox(px0, py0, px1, py1))

    # Largest of one line, one word a line, or one line along a tall narrow macro
    label = macro_label(macro["name"])
    across = 0.8 * (x1 - x0 - STRIP)
    along = 0.8 * (y1 - y0)
    words = label.split()
    flat = min(5.0, across * 0.7 / (0.6 * len(label)))
    longest = max(len(word) for word in words)
    stacked = min(5.0, across * 0.7 / (0.6 * longest), along / (1.5 * len(words)))
    upright = min(5.0, along * 0.7 / (0.6 * len(label)), across * 0.6)
    centre_x = (x0 + x1) / 2
    centre_y = (y0 + y1) / 2
    if upright > 1.3 * max(flat, stacked):
        put_text(label, centre_x, centre_y, upright, rotate=True)
        continue
    lines, height = ([label], flat) if flat >= stacked else (words, stacked)
    for number, line in enumerate(lines):
        put_text(line, centre_x, centre_y + ((len(lines) - 1) / 2 - number) * height * 1.5, height)

# Clock nets
for name in ("clock_leaf", "clock_trunk"):
    shapes = top.shapes(layer[name])
    for x0, y0, x1, y1 in picture[name]:
        shapes.insert(db.DEdge(x0, y0, x1, y1))

top.shapes(layer["die"]).insert(db.DBox(*die))

# Ports as ticks outside the die edge, one label for each run of pins on an edge
TICK = 2.0
PIN_TEXT = 3.5
edges = {"W": [], "E": [], "S": [], "N": []}
for pin in picture["pins"]:
    x0, y0, x1, y1 = pin["box"]
    distance = {"W": x0 - die[0], "E": die[2] - x1, "S": y0 - die[1], "N": die[3] - y1}
    edge = min(distance, key=distance.get)
    if edge in "WE":
        middle = (y0 + y1) / 2
        outside = die[0] - TICK if edge == "W" else die[2]
        mark = db.DBox(outside, middle - 0.15, outside + TICK, middle + 0.15)
    else:
        middle = (x0 + x1) / 2
        outside = die[1] - TICK if edge == "S" else die[3]
        mark = db.DBox(middle - 0.15, outside, middle + 0.15, outside + TICK)
    top.shapes(layer["pins"]).insert(mark)
    edges[edge].append((middle, pin["name"]))


def group_name(names):
    """hdr_in_data[7] and hdr_in_valid give hdr_in_*; a name alone stays whole."""
    families = {}
    for name in names:
        base = re.sub(r"\[\d+\]$", "", name)
        families.setdefault(base.rsplit("_", 1)[0] if "_" in base else base, set()).add(base)
    words = []
    for stem, bases in families.items():
        words.append(next(iter(bases)) if len(bases) == 1 else f"{stem}_*")
    return " ".join(sorted(words))


for edge, marks in edges.items():
    marks.sort()
    runs = []
    for middle, name in marks:
        if runs and middle - runs[-1][-1][0] < 6.0:
            runs[-1].append((middle, name))
        else:
            runs.append([(middle, name)])
    for run in runs:
        label = f"{group_name(name for _, name in run)} ({len(run)})"
        middle = (run[0][0] + run[-1][0]) / 2
        half = text_width(label, PIN_TEXT) / 2
        if edge in "WE":
            middle = min(max(middle, die[1] + half), die[3] - half)
            offset = TICK + 1.0 + PIN_TEXT / 2
            x = die[0] - offset if edge == "W" else die[2] + offset
            put_text(label, x, middle, PIN_TEXT, rotate=True)
        else:
            middle = min(max(middle, die[0] + half), die[2] - half)
            offset = TICK + 1.0 + PIN_TEXT / 2
            y = die[1] - offset if edge == "S" else die[3] + offset
            put_text(label, middle, y, PIN_TEXT)

# Legend and caption below the die, shrunk where they would be wider than the die and pin labels
side = TICK + 2.0 + PIN_TEXT
left = die[0] - side
room = die_width + 2 * side
entries = [
    ("macro", "SRAM macro (pin edge dark)"),
    (["density1", "density2", "density3", "density4"], "cell density 5/25/50/75%"),
    ("clock_trunk", "clock buffer nets"),
    ("clock_leaf", "clock leaf nets"),
    ("pins", "I/O pins"),
]
swatch_widths = [2.4 * len(source) if isinstance(source, list)
                 else 6.0 if source.startswith("clock") else 4.0 for source, _ in entries]
legend_width = (sum(swatch_widths) - 5.0
                + sum(text_width(label, 3.6) + 6.2 for _, label in entries))
scale = min(1.0, room / legend_width)
legend_text = 3.6 * scale
swatch_height = 4.0 * scale
legend_y = die[1] - side - 3.0 - swatch_height / 2
x = left
for (source, label), swatch_width in zip(entries, swatch_widths):
    swatch_width *= scale
    low = legend_y - swatch_height / 2
    high = legend_y + swatch_height / 2
    if isinstance(source, list):
        step = swatch_width / len(source)
        for number, name in enumerate(source):
            swatch = db.DBox(x + number * step, low, x + (number + 1) * step, high)
            top.shapes(layer[name]).insert(swatch)
    elif source.startswith("clock"):
        top.shapes(layer[source]).insert(db.DEdge(x, legend_y, x + swatch_width, legend_y))
    else:
        top.shapes(layer[source]).insert(db.DBox(x, low, x + swatch_width, high))
    x += swatch_width + 1.2 * scale
    put_text(label, x, legend_y, legend_text, anchor="left")
    x += text_width(label, legend_text) + 5.0 * scale

title = args.title or picture["design"]
clock = f"{picture['clock_nets']:,} clock nets ({picture['routed_clock_nets']:,} routed"
if picture["undrawn_clock_nets"]:
    clock += f", {picture['undrawn_clock_nets']} unbuffered not drawn"
caption = (f"{title}: die {die_width:.1f} x {die_height:.1f} um, {len(picture['macros'])} macros, "
           f"{picture['cells']:,} cells, {clock}), {os.path.basename(picture['odb'])}")
caption_text = min(3.6, room * 0.7 / (0.6 * len(caption)))
caption_y = legend_y - swatch_height / 2 - 2.0 - caption_text / 2
put_text(caption, left, caption_y, caption_text, anchor="left")

# Render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("drawing-workers", "2")
view.show_layout(layout, False)
view.clear_layers()
for name, (fill, frame, width) in STYLE.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer[name]).layer}/0@1"
    properties.name = name
    properties.frame_color = frame
    properties.width = width
    if fill is None:
        properties.transparent = True
        properties.dither_pattern = 1
    else:
        properties.fill_color = fill
        properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

drawn = top.dbbox()
world = db.DBox(left - 2.0, drawn.bottom - 2.0, left + room + 2.0, drawn.top + 2.0)
height = int(round(args.width * world.height() / world.width()))
os.makedirs(os.path.dirname(os.path.abspath(args.png)), exist_ok=True)
if os.path.exists(args.png):
    os.remove(args.png)
view.save_image_with_options(args.png, args.width, height, 0, 2, 0, world, False)
if not os.path.isfile(args.png):
    sys.exit(f"layout_picture: KLayout wrote no {args.png}")
print(f"layout_picture: {args.png} {args.width} x {height} px, {len(picture['macros'])} macros, "
      f"{len(picture['clock_trunk']) + len(picture['clock_leaf'])} clock lines, "
      f"{len(picture['pins'])} pins")
