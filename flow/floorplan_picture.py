"""Floorplan picture from a DEF: outline, macros by group, pins by interface and cell density."""

import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from lef_classes import lef_macros

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
parser.add_argument("--group", nargs="*", default=[], help="macro groups as NAME=MASTER[:INSTANCE_PATTERN]")
parser.add_argument("--pins", nargs="*", default=[], help="pin labels as LABEL=PREFIX[,PREFIX]")
parser.add_argument("--width", type=int, default=1100, help="image width in pixels")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Cell sizes and classes
macros = lef_macros(args.lef)
sizes = {name: macro["size"] for name, macro in macros.items() if macro["size"]}
classes = {name: macro["class"] or "" for name, macro in macros.items()}

# DEF up to the nets
text = []
with open(args.def_file) as def_file:
    for line in def_file:
        text.append(line)
        if line.startswith("END PINS"):
            break
text = "".join(text)


def section(name):
    return text[text.index(f"\n{name} "):text.index(f"\nEND {name}")]


point = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
corners = [db.Point(int(x), int(y)) for x, y in re.findall(point, re.search(r"DIEAREA([^;]*);", text).group(1))]
if len(corners) == 2:
    die = db.Polygon(db.Box(corners[0], corners[1]))
else:
    die = db.Polygon(corners)
components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s*(?:PLACED|FIXED)\s*" + point + r"\s*(\w+)",
                        section("COMPONENTS"), re.M)
pins = [(name, int(x), int(y)) for name, body, x, y in
        re.findall(r"^\s*-\s+(\S+)([^;]*?)\+\s*(?:PLACED|FIXED)\s*" + point, section("PINS"), re.M)
        if not re.search(r"\+\s*SPECIAL|USE\s+(POWER|GROUND)", body)]

# Drawing layers, bottom first
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("floorplan")
styles = []


def layer(fill, frame=None, width=1):
    styles.append((len(styles), fill, fill if frame is None else frame, width))
    return layout.layer(len(styles) - 1, 0)


outline_layer = layer(0xf6f6f6, 0x202020, 2)
shades = [0xedf1f6, 0xe0e7f0, 0xd2dce9, 0xc3d0e1, 0xb3c3d9]
shade_layers = [layer(color) for color in shades]
macro_colors = [0x2e7d32, 0x1565c0, 0x6a1b9a, 0xef6c00, 0xad1457, 0x00838f, 0x5d4037]
macro_layers = [layer(0xffffff, color, 2) for color in macro_colors]
text_layer = layer(0x303030)
pin_colors = [0xc0392b, 0x1f6fb4, 0x23893a, 0x8e44ad, 0xd35400, 0x7f5a2e, 0xc2185b, 0x00838f, 0x827717, 0x555555]
pin_layers = [layer(color) for color in pin_colors]

font = db.TextGenerator.default_generator()


def label(string, height, rotate=False):
    region = font.text(string, layout.dbu, height * layout.dbu / font.dheight(), False, 0.02 * height * layout.dbu)
    if rotate:
        region.transform(db.Trans(db.Trans.R90))
    return region.moved(-region.bbox().center().x, -region.bbox().center().y)


def um(value):
    return int(round(value * units))


top.shapes(outline_layer).insert(die)
box = die.bbox()
text_height = int(0.014 * max(box.width(), box.height()))

# Density of the logic cells in bins, without fillers, decaps, taps and ties
step = max(box.width(), box.height()) // 128
area = {}
macros = []
for name, master, x, y, orient in components:
    width, height = (um(v) for v in sizes.get(master, (0, 0)))
    if orient.endswith(("E", "W")):
        width, height = height, width
    kind = classes.get(master, "")
    if kind.startswith("BLOCK"):
        macros.append((name.replace("\\", ""), master, db.Box(int(x), int(y), int(x) + width, int(y) + height)))
    elif kind == "CORE":
        key = ((int(x) + width // 2 - box.left) // step, (int(y) + height // 2 - box.bottom) // step)
        area[key] = area.get(key, 0) + width * height
# Shades step by a fifth of 80% of the bin, so that the usual 50-70% of a placed core is not
# all one shade.
levels = [db.Region() for _ in shades]
for (i, j), used in area.items():
    level = min(len(shades) - 1, int(used / step**2 / 0.8 * len(shades)))
    levels[level].insert(db.Box(box.left + i * step, box.bottom + j * step,
                                box.left + (i + 1) * step, box.bottom + (j + 1) * step))
for index, region in zip(shade_layers, levels):
    top.shapes(index).insert(region.merged() & db.Region(die))

# Macros by group
groups = [spec.split("=", 1) for spec in args.group]
names = [name for name, _ in groups]
for instance, master, outline in macros:
    group = master
    for name, match in groups:
        wanted, _, pattern = match.partition(":")
        if wanted == master and fnmatch.fnmatchcase(instance, pattern or "*"):
            group = name
            break
    if group not in names:
        names.append(group)
    top.shapes(macro_layers[names.index(group) % len(macro_layers)]).insert(outline)
    tag = label(group, text_height, rotate=outline.height() > outline.width())
    top.shapes(text_layer).insert(tag.moved(outline.center().x, outline.center().y))

# Pins by interface, one bar per interface and edge
prefixes = {}
for spec in args.pins:
    name, _, match = spec.partition("=")
    for prefix in match.split(","):
        prefixes[prefix] = name
edges = list(die.each_edge())


def gap(edge, x, y):
    x1, x2 = sorted((edge.p1.x, edge.p2.x))
    y1, y2 = sorted((edge.p1.y, edge.p2.y))
    return abs(x - min(max(x, x1), x2)) + abs(y - min(max(y, y1), y2))


bars = {}
for name, x, y in pins:
    prefix = name.split("_")[0]
    side = min(range(len(edges)), key=lambda k: gap(edges[k], x, y))
    bars.setdefault((side, prefixes.get(prefix, prefix)), []).append((x, y))

# An interface on two edges is labelled on the one with more pins.
labelled = {}
for (side, name), points in bars.items():
    if len(points) > len(bars.get((labelled.get(name), name), [])):
        labelled[name] = side

pin_names = []
depth = um(1.5)
labels = {}
for (side, name), points in bars.items():
    edge = edges[side]
    flat = edge.dy() == 0
    normal = db.Vector(0, 1) if flat else db.Vector(1, 0)
    if die.inside(edge.bbox().center() + normal * 10):
        normal = -normal
    along = sorted(p[0] if flat else p[1] for p in points)
    low, high = along[0] - um(0.5), along[-1] + um(0.5)
    sign = normal.y if flat else normal.x
    base = (edge.p1.y if flat else edge.p1.x) + sign * um(0.4)
    outer = base + sign * depth
    if flat:
        bar = db.Box(low, min(base, outer), high, max(base, outer))
    else:
        bar = db.Box(min(base, outer), low, max(base, outer), high)
    if name not in pin_names:
        pin_names.append(name)
    index = pin_layers[pin_names.index(name) % len(pin_layers)]
    top.shapes(index).insert(bar)
    if labelled[name] == side:
        labels.setdefault(side, []).append(((low + high) // 2, name, index, outer, normal, flat))

# Labels pushed apart along each edge, then centred on their interfaces as a row, with a
# leader where one moved
spacing = text_height
for side, items in labels.items():
    items.sort()
    tags = [label(item[1], text_height) for item in items]
    flat = items[0][5]
    places = []
    for (centre, *_), tag in zip(items, tags):
        extent = tag.bbox().width() if flat else tag.bbox().height()
        places.append(centre if not places else max(centre, places[-1] + last + spacing + extent // 2))
        last = extent - extent // 2
    shift = sum(place - item[0] for place, item in zip(places, items)) // len(items)
    for (centre, name, index, outer, normal, _), tag, place in zip(items, tags, places):
        place -= shift
        offset = spacing // 2 + (tag.bbox().height() if flat else tag.bbox().width()) // 2
        if flat:
            anchor = db.Point(place, outer + normal.y * offset)
        else:
            anchor = db.Point(outer + normal.x * offset, place)
        top.shapes(index).insert(tag.moved(anchor.x, anchor.y))
        if abs(place - centre) > spacing // 2:
            start = db.Point(centre, outer) if flat else db.Point(outer, centre)
            end = anchor - normal * (offset - spacing // 2)
            top.shapes(index).insert(db.Path([start, end], um(0.3)))

# Image of the whole drawing
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for number, fill, frame, width in styles:
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = fill
    props.frame_color = frame
    props.width = width
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
extent = top.dbbox().enlarged(0.03 * top.dbbox().width(), 0.03 * top.dbbox().width())
height = int(args.width * extent.height() / extent.width())
view.save_image_with_options(args.out, args.width, height, 0, 2, 0, extent, False)
print(f"floorplan picture: {len(macros)} macros, {len(pins)} pins, {args.width} x {height} px in {args.out}")
