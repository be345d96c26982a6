"""Spare-cell fabric of a final DEF: groups and cells by type, reach from the rows, utilization."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import covered_area, component_box, inset_polygon, polygon_boxes, read_lef, section, statements

# The plan, "Release 1.3: spare cells and a metal-only ECO", section Grid and area
MAX_DISTANCE_UM = 30.0
SAMPLE_STEP_UM = 1.0

SPARE = re.compile(r"^spare_g(\d+)_")
CELL_CLASSES = ("CORE", "CORE TIEHIGH", "CORE TIELOW")


def read_layout(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [(int(x) / units, int(y) / units)
           for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    rows = []
    for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)",
                                        text, re.M):
        rows.append((int(x) / units, int(y) / units, (int(x) + int(count) * int(step)) / units))
    components = {}
    for body in statements(section(text, "COMPONENTS")):
        fields = body.split()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", body)
        components[fields[0]] = {
            "master": fields[1],
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    return die, rows, components


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--cells", required=True, help="the settings' SPARE_CELLS: master and count, in pairs")
parser.add_argument("--groups", type=int, required=True, help="the settings' SPARE_GROUPS")
parser.add_argument("--core-margin", type=float, required=True)
parser.add_argument("--halo", type=float, required=True)
args = parser.parse_args()

fields = args.cells.split()
if not fields or len(fields) % 2:
    sys.exit(f"spare_report: the cell list is not master and count in pairs: '{args.cells}'")
content = Counter({master: int(count) for master, count in zip(fields[::2], fields[1::2])})

masters, _ = read_lef(args.lef)
die, rows, components = read_layout(args.def_file)
if not rows:
    sys.exit(f"spare_report: no rows in {args.def_file}")
unknown = sorted({c["master"] for c in components.values() if c["master"] not in masters})
if unknown:
    sys.exit(f"spare_report: masters in no LEF given: {', '.join(unknown[:5])}")

# Groups
groups = defaultdict(Counter)
boxes = {}
for name, component in components.items():
    match = SPARE.match(name)
    if not match:
        continue
    group = int(match.group(1))
    groups[group][component["master"]] += 1
    if component["x"] is not None:
        box = component_box(component, masters[component["master"]])
        old = boxes.get(group, box)
        boxes[group] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))

problems = []
if not groups:
    problems.append(f"no spare groups in {args.def_file}")
if len(groups) != args.groups:
    problems.append(f"groups {len(groups)}, settings {args.groups}")
for group in sorted(groups):
    if groups[group] != content:
        short = content - groups[group]
        extra = groups[group] - content
        problems.append(f"group {group:02d} differs from the settings"
                        + (f", short of {', '.join(f'{n} {m}' for m, n in sorted(short.items()))}" if short else "")
                        + (f", with {', '.join(f'{n} more {m}' for m, n in sorted(extra.items()))}" if extra else ""))
unplaced = sorted(group for group in groups if group not in boxes)
if unplaced:
    problems.append(f"{len(unplaced)} groups without a place, e.g. {unplaced[0]:02d}")

# Free area and utilization, defined as in the floorplan check
core = polygon_boxes(inset_polygon(die, args.core_margin))
macro_boxes = [component_box(c, masters[c["master"]]) for c in components.values()
               if masters[c["master"]]["class"] == "BLOCK" and c["x"] is not None]
keepouts = [(b[0] - args.halo, b[1] - args.halo, b[2] + args.halo, b[3] + args.halo) for b in macro_boxes]
free = sum((b[2] - b[0]) * (b[3] - b[1]) for b in core) - covered_area(core, keepouts)
cell_area = 0.0
fabric_area = 0.0
for name, component in components.items():
    master = masters[component["master"]]
    if master["class"] in CELL_CLASSES:
        area = master["width"] * master["height"]
        cell_area += area
        if SPARE.match(name):
            fabric_area += area

# Reach: points every SAMPLE_STEP_UM along the middle of each row in the free area
inside = lambda boxes_, x, y: any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes_)
group_boxes = list(boxes.items())
worst = (0.0, None, None)
samples = 0
levels = sorted({y for _, y, _ in rows})
height = min((b - a for a, b in zip(levels, levels[1:])), default=0.0)
for x0, y, x1 in rows:
    y_mid = y + height / 2
    x = x0 + SAMPLE_STEP_UM / 2
    while x < x1:
        if inside(core, x, y_mid) and not inside(keepouts, x, y_mid):
            samples += 1
            nearest = (math.inf, None)
            for group, b in group_boxes:
                distance = math.hypot(max(b[0] - x, 0.0, x - b[2]), max(b[1] - y_mid, 0.0, y_mid - b[3]))
                if distance < nearest[0]:
                    nearest = (distance, group)
            if nearest[0] > worst[0]:
                worst = (nearest[0], (x, y_mid), nearest[1])
        x += SAMPLE_STEP_UM
if samples == 0:
    problems.append("no row points in the free area")
if worst[0] > MAX_DISTANCE_UM:
    problems.append(f"a row point {worst[0]:.1f} um from the nearest group, limit {MAX_DISTANCE_UM:.0f} um")

# Report
print(f"spare_report: {args.def_file}")
print(f"groups: {len(groups)} (settings {args.groups}), {sum(content.values())} cells each by the settings")
print()
print(f"{'cell':24} {'a group':>8} {'total':>7} {'area um2':>9}")
totals = Counter()
for counter in groups.values():
    totals.update(counter)
for master in sorted(set(content) | set(totals)):
    area = totals[master] * masters[master]["width"] * masters[master]["height"]
    print(f"{master:24} {content[master]:8d} {totals[master]:7d} {area:9.1f}")
print(f"{'all':24} {sum(content.values()):8d} {sum(totals.values()):7d} {fabric_area:9.1f}")
print()
if worst[1]:
    print(f"reach: {samples} row points every {SAMPLE_STEP_UM:g} um, farthest {worst[0]:.1f} um from a group "
          f"(at {worst[1][0]:.1f}, {worst[1][1]:.2f} um, nearest group {worst[2]:02d}), limit {MAX_DISTANCE_UM:.0f} um")
print(f"utilization of the free area ({free:.0f} um2): {100 * cell_area / free:.1f}% with the fabric "
      f"({cell_area:.0f} um2 of cells), {100 * (cell_area - fabric_area) / free:.1f}% without "
      f"({cell_area - fabric_area:.0f} um2)")
for problem in problems:
    print(f"FAIL  {problem}")
if problems:
    sys.exit(1)
print("PASS  groups, their content and their reach as the settings and the plan ask")
