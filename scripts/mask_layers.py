"""Mask layers that differ between two GDS files of one design, by the kit's layer names."""

import argparse
import collections
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="GDS of the revision that the masks were made for")
parser.add_argument("--after", required=True, help="GDS of the new revision")
parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
parser.add_argument("--top", help="top cell, by default the single top cell of each file")
parser.add_argument("--metal-only", action="store_true", help="fail when a layer other than metal or via differs")
parser.add_argument("--tile-um", type=float, default=50.0)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--differences", help="GDS of the differing shapes, for viewing")
parser.add_argument("--out", required=True)
args = parser.parse_args()

start = time.time()


def fail(message):
    sys.exit(f"mask_layers: {message}")


# A list left from an earlier run must not outlive a run that fails before writing its own.
if os.path.exists(args.out):
    os.remove(args.out)


def read_xml(path):
    try:
        return ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"can't read {path}: {error}")


def kit_layer_names(tech_path):
    """{(layer, datatype): name} from the kit's layer properties, then from its LEF/DEF layer map"""
    technology = read_xml(tech_path)
    names = {}

    properties_file = technology.findtext("layer-properties_file")
    if not properties_file:
        fail(f"{tech_path} names no layer properties file")
    properties = read_xml(os.path.join(os.path.dirname(tech_path), properties_file.strip()))
    for entry in properties.iter("properties"):
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", entry.findtext("name") or "").strip()
        for source in entry.findall("source"):
            numbers = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (source.text or "").strip())
            if name and numbers:
                names.setdefault((int(numbers.group(1)), int(numbers.group(2))), name)

    # The properties leave a few layers unnamed (the die area, V0's label), the layer map names them.
    layer_map = technology.findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'\s*([^':;]+?)\s*:\s*(\d+)/(\d+)\s*'", layer_map):
        names.setdefault((int(layer), int(datatype)), name)
    return names


# Metal and via are M1 to M9 and V1 to V9, in every datatype (drawing, pin, label, net, blockage).
# V0 counts as a base layer: it is the cells' own contact from the local interconnect (LIG, LISD)
# to M1 and is drawn only inside the cells, and a spare is reached on its M1 pins without it.
# The die area, cell boundary and text layers are base layers too.
def layer_class(name):
    word = re.split(r"[\s.]", name, maxsplit=1)[0]
    if re.fullmatch(r"M[1-9]", word):
        return "metal"
    if re.fullmatch(r"V[1-9]", word):
        return "via"
    return "base"


def read_top(path):
    if not os.path.isfile(path):
        fail(f"can't read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"can't read {path}: {error}")
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"no cell {args.top} in {path}")
        return layout, top
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, name one with --top")
    return layout, tops[0]


names = kit_layer_names(args.tech)
before, before_top = read_top(args.before)
after, after_top = read_top(args.after)
if before_top.name != after_top.name:
    fail(f"top cells differ: {before_top.name} in {args.before}, {after_top.name} in {args.after}")
if abs(before.dbu - after.dbu) > 1e-12:
    fail(f"database units differ: {before.dbu} and {after.dbu} um")

# Every layer of either file, named before the long part of the run
layers = set()
for layout in (before, after):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.add((info.layer, info.datatype))
layers = sorted(layers)
unnamed = [f"{layer}/{datatype}" for layer, datatype in layers if (layer, datatype) not in names]
if unnamed:
    fail(f"no name in {args.tech} or its layer properties for GDS layers {', '.join(unnamed)}")

# XOR of the flattened layers, tile by tile
# The output clips each XOR to its tile, rather than an explicit `_tile &`, because a layout that
# fits in one tile has no _tile. A polygon across a tile edge comes back in pieces, which the merge
# below joins again.
processor = db.TilingProcessor()
processor.dbu = before.dbu
processor.tile_size(args.tile_um, args.tile_um)
processor.threads = args.threads
xor = {}
for number, (layer, datatype) in enumerate(layers):
    processor.input(f"a{number}", before_top.begin_shapes_rec(before.layer(layer, datatype)))
    processor.input(f"b{number}", after_top.begin_shapes_rec(after.layer(layer, datatype)))
    xor[(layer, datatype)] = db.Region()
    processor.output(f"x{number}", xor[(layer, datatype)])
    processor.queue(f"_output(x{number}, a{number} ^ b{number})")
processor.execute("mask layers")


# Texts, by string and position
def texts(layout, top, layer, datatype):
    iterator = top.begin_shapes_rec(layout.layer(layer, datatype))
    iterator.shape_flags = db.Shapes.STexts
    return collections.Counter((text.string, text.x, text.y) for text in db.Texts(iterator).each())


rows = []
for layer, datatype in layers:
    region = xor[(layer, datatype)].merged()
    before_texts = texts(before, before_top, layer, datatype)
    after_texts = texts(after, after_top, layer, datatype)
    text_count = sum((before_texts - after_texts).values()) + sum((after_texts - before_texts).values())
    if region.is_empty() and text_count == 0:
        continue
    name = names[(layer, datatype)]
    rows.append((name, f"{layer}/{datatype}", layer_class(name), region, text_count))

# Differing shapes for viewing
if args.differences:
    markers = db.Layout()
    markers.dbu = before.dbu
    marker_top = markers.create_cell(before_top.name)
    for _, numbers, _, region, _ in rows:
        layer, datatype = map(int, numbers.split("/"))
        marker_top.shapes(markers.layer(layer, datatype)).insert(region)
    markers.write(args.differences)

# The list
base = [row[0] for row in rows if row[2] == "base"]
lines = [
    f"Mask list of {before_top.name}: {args.after} against {args.before}",
    "Metal and via are M1 to M9 and V1 to V9 in every datatype. Every other layer, V0 included, is a base layer.",
    f"{len(layers)} layers compared, {len(rows)} differ, {len(base)} of them base layers",
    "",
]
if rows:
    width = max(len(row[0]) for row in rows)
    lines.append(f"{'layer':<{width}}  {'gds':<7}  {'class':<5}  {'polygons':>8}  {'area um2':>10}  {'texts':>6}")
    for name, numbers, kind, region, text_count in rows:
        area = region.area() * before.dbu**2
        lines.append(f"{name:<{width}}  {numbers:<7}  {kind:<5}  {region.count():>8}  {area:>10.4f}  {text_count:>6}")
    lines.append("")

if args.metal_only:
    if base:
        lines.append(f"MASK LIST FAIL: base layers differ: {', '.join(base)}")
    else:
        lines.append("MASK LIST PASS: no base layer differs")
else:
    lines.append(f"Base layers that differ: {', '.join(base)}" if base else "No base layer differs")

if os.path.dirname(args.out):
    os.makedirs(os.path.dirname(args.out), exist_ok=True)
with open(args.out, "w") as out_file:
    out_file.write("\n".join(lines) + "\n")
print("\n".join(lines))

peak_gb = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1e6
print(f"mask_layers: {len(layers)} layers in {time.time() - start:.0f} s, {args.threads} threads, peak memory {peak_gb:.2f} GB")
sys.exit(1 if args.metal_only and base else 0)
