#!/usr/bin/env python3
"""Floorplan and scan targets of the dpe level, checked on a placed DEF and the layout settings."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys

# Targets of the plan (sections Floorplan, and Clocks, resets and test) and the specification
UTILIZATION_PCT = 54.0
UTILIZATION_BELOW = 5.0   # the clock tree and hold repair still add cells after placement
UTILIZATION_ABOVE = 3.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.05
HALO_UM = 2.0
CHANNEL_UM = 12.0
TOP_SIGNAL_LAYER = "M7"
CHAINS = {"clk": 15, "ring_clk": 1}
CPL_CORNER_UM = 40.0
MACRO_COUNTS = {"shadow": 1, "window": 4, "context": 2, "staging": 4, "cache": 4}
MACRO_REGIONS = {"shadow": "northwest", "window": "northwest", "context": "northwest",
                 "staging": "southeast", "cache": "southwest"}

# Pin sides by interface
PIN_SIDES = [
    ("doorbell", ["db_*"], {"north"}),
    ("completion", ["cpl_*"], {"notch_west", "notch_south"}),
    ("read request", ["req_*"], {"notch_west", "notch_south"}),
    ("invalidation completion", ["invc_*"], {"notch_west", "notch_south"}),
    ("translation", ["ats_*"], {"notch_west", "notch_south"}),
    ("descriptor", ["desc_*"], {"west_lower"}),
    ("register ring", ["ring_in_*", "ring_out_*"], {"south_east"}),
    ("test", ["scan_*", "test_mode"], {"south_east"}),
]


class Failures:
    def __init__(self):
        self.count = 0

    def report(self, name, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<14} {text}")
        if not ok:
            self.count += 1


def read_settings(makefile):
    """The layout settings as make evaluates them."""
    output = subprocess.run(["make", "-s", "--no-print-directory", "-f", makefile, "print-settings"],
                            capture_output=True, text=True, check=True).stdout
    return dict(line.split("=", 1) for line in output.splitlines() if "=" in line)


def read_lef(paths):
    """Masters: size, class, pin directions; layers in order."""
    masters = {}
    layers = []
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING", text, re.M):
            if match.group(1) not in layers:
                layers.append(match.group(1))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body)
            pins = {}
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT",
                                      use.group(1) if use else "SIGNAL")
            masters[name] = {
                "width": float(size.group(1)), "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE", "pins": pins,
            }
    return masters, layers


def statements(section):
    """Splits a DEF section body into '- name ...' statements."""
    for chunk in re.split(r";\s*\n", section):
        chunk = chunk.strip()
        if chunk.startswith("- "):
            yield chunk[2:]


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [(int(x) / units, int(y) / units)
           for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    components = {}
    for body in statements(section(text, "COMPONENTS")):
        fields = body.split()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", body)
        components[fields[0]] = {
            "master": fields[1],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "x_dbu": int(place.group(2)) if place else None,
            "y_dbu": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for body in statements(section(text, "PINS")):
        name = body.split()[0]
        if "+ SPECIAL" in body or "USE POWER" in body or "USE GROUND" in body:
            continue
        net = re.search(r"\+\s+NET\s+(\S+)", body)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", body)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", body)
        pin = {"net": net.group(1) if net else None,
               "direction": direction.group(1) if direction else "INPUT",
               "layer": layer.group(1) if layer else None, "placed": bool(place and layer)}
        if pin["placed"]:
            cx, cy = int(place.group(2)), int(place.group(3))
            xs = sorted((cx + int(layer.group(2)), cx + int(layer.group(4))))
            ys = sorted((cy + int(layer.group(3)), cy + int(layer.group(5))))
            pin["box"] = (xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units)
        pins[name] = pin

    nets = {}
    wire_layers = set()
    for body in statements(section(text, "NETS")):
        name = body.split()[0]
        head = body.split("+", 1)[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        for route in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)", body):
            wire_layers.add(route.group(1))
    return {"die": die, "components": components, "pins": pins, "nets": nets, "wire_layers": wire_layers}


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def inset_polygon(points, distance):
    """Moves each corner of a rectilinear polygon along the inward normals of its two edges."""
    turn = 1 if sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1])) > 0 else -1
    sign = lambda v: (v > 0) - (v < 0)
    moved = []
    for k, (x, y) in enumerate(points):
        xp, yp = points[k - 1]
        xn, yn = points[(k + 1) % len(points)]
        nx = turn * (-sign(y - yp) - sign(yn - y))
        ny = turn * (sign(x - xp) + sign(xn - x))
        moved.append((x + distance * nx, y + distance * ny))
    return moved


def polygon_boxes(points):
    ys = sorted({y for _, y in points})
    boxes = []
    for ya, yb in zip(ys, ys[1:]):
        ym = (ya + yb) / 2
        crossings = sorted(x0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1])
                           if x0 == x1 and min(y0, y1) < ym < max(y0, y1))
        boxes += [(xa, ya, xb, yb) for xa, xb in zip(crossings[::2], crossings[1::2])]
    return boxes


def covered_area(regions, keepouts):
    xs = sorted({v for b in regions + keepouts for v in (b[0], b[2])})
    ys = sorted({v for b in regions + keepouts for v in (b[1], b[3])})
    hit = lambda boxes, x, y: any(b[0] < x < b[2] and b[1] < y < b[3] for b in boxes)
    area = 0.0
    for xa, xb in zip(xs, xs[1:]):
        for ya, yb in zip(ys, ys[1:]):
            xm, ym = (xa + xb) / 2, (ya + yb) / 2
            if hit(regions, xm, ym) and hit(keepouts, xm, ym):
                area += (xb - xa) * (yb - ya)
    return area


def component_box(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--flow", default="flow/flow.mk")
    parser.add_argument("--revision", choices=["base", "eco"], default="base",
                        help="eco: the descriptor pins stand on the west half of the south edge")
    args = parser.parse_args()

    result = Failures()
    settings = read_settings(args.flow)
    lefs = [settings["TECH_LEF"]] + settings["SC_LEFS"].split() + settings["MACRO_LEFS"].split()
    if not settings["SC_LEFS"].strip() or not all(os.path.exists(path) for path in lefs):
        result.report("inputs", False, "the kit's LEF files are missing: " + " ".join(p for p in lefs if not os.path.exists(p)))
        return 1
    masters, layers = read_lef(lefs)
    design = read_def(args.def_file)
    components, pins, nets = design["components"], design["pins"], design["nets"]

    # Outline
    die = design["die"]
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    width, height = xs[-1] - xs[0], ys[-1] - ys[0]
    notch_x, notch_y = (xs[1], ys[1]) if len(xs) == 3 and len(ys) == 3 else (None, None)
    l_shape = len(die) == 6 and notch_x is not None and (xs[-1], ys[-1]) not in die and (notch_x, notch_y) in die
    result.report("outline", l_shape and abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
                  f"{'L' if l_shape else 'not an L'} with the northeast notched, box {width:.2f} x {height:.2f} um, "
                  f"aspect {width / height:.3f} (target {ASPECT} +/- {ASPECT_TOLERANCE})")
    if not l_shape:
        return 1

    # Macros, halos and free area
    margin = float(settings["FP_CORE_MARGIN"])
    halo = float(settings["FP_MACRO_HALO"])
    core = polygon_boxes(inset_polygon(die, margin))
    macros = {name: c for name, c in components.items() if masters.get(c["master"], {}).get("class") == "BLOCK"}
    macro_boxes = {name: component_box(c, masters[c["master"]]) for name, c in macros.items() if c["x"] is not None}
    keepouts = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in macro_boxes.values()]
    free = sum((b[2] - b[0]) * (b[3] - b[1]) for b in core) - covered_area(core, keepouts)
    cell_area = 0.0
    cells = []
    for name, c in components.items():
        master = masters.get(c["master"])
        if master is None or master["class"] == "BLOCK":
            continue
        if master["class"] in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
            cell_area += master["width"] * master["height"]
        if c["x"] is not None:
            cells.append((name, component_box(c, master)))
    utilization = 100 * cell_area / free
    low, high = UTILIZATION_PCT - UTILIZATION_BELOW, UTILIZATION_PCT + UTILIZATION_ABOVE
    result.report("utilization", low <= utilization <= high and float(settings["FP_UTILIZATION"]) == UTILIZATION_PCT,
                  f"{utilization:.1f}% = {cell_area:.0f} um2 of cells / {free:.0f} um2 free "
                  f"(target {UTILIZATION_PCT:.0f}% -{UTILIZATION_BELOW:.0f}/+{UTILIZATION_ABOVE:.0f} points, "
                  f"flow sized for {settings['FP_UTILIZATION']}%)")

    intruders = [name for name, box in cells for keep in keepouts if overlaps(box, keep)]
    result.report("keep-outs", halo >= HALO_UM and not intruders,
                  f"halo {halo} um (at least {HALO_UM}), {len(intruders)} cells inside a macro halo"
                  + (f", e.g. {intruders[0]}" if intruders else ""))

    unknown = [name for name, c in components.items() if c["master"] not in masters]
    unplaced = [name for name, c in components.items() if c["status"] == "UNPLACED"]
    result.report("placement", not unknown and not unplaced,
                  f"{len(components)} components, {len(unplaced)} unplaced, {len(unknown)} of unknown masters")

    def group_of(name, master):
        if master == "fakeregfile_128x64":
            return "shadow"
        if master == "fakeram_256x64":
            return "window"
        for group, key in (("context", "FP_GROUP_CONTEXT"), ("staging", "FP_GROUP_STAGING"), ("cache", "FP_GROUP_CACHE")):
            if fnmatch.fnmatchcase(name.replace("\\", ""), settings[key]):
                return group
        return None

    bad_orient = [n for n, c in macros.items() if c["orient"] not in ("N", "FN")]
    off_grid = [n for n, c in macros.items() if c["x_dbu"] is None or c["status"] not in ("FIXED", "FIRM")]
    result.report("macro orient", not bad_orient and not off_grid,
                  f"{len(macros)} macros, {len(bad_orient)} not R0/MY, {len(off_grid)} not fixed in place")

    counts = {}
    misplaced = []
    for name, c in macros.items():
        group = group_of(name, c["master"])
        counts[group] = counts.get(group, 0) + 1
        box = macro_boxes[name]
        cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        region = ("north" if cy > notch_y else "south") + ("west" if cx < notch_x else "east")
        if MACRO_REGIONS.get(group) != region:
            misplaced.append(f"{name} ({group}) in {region}")
        if group == "staging" and abs(box[1] - (ys[0] + margin)) > 0.1:
            misplaced.append(f"{name} not flush with the south edge")
    result.report("macro regions", counts == MACRO_COUNTS and not misplaced,
                  f"groups {dict(sorted((k or 'none', v) for k, v in counts.items()))}"
                  + (f"; {'; '.join(misplaced[:3])}" if misplaced else "; each in its region"))

    # Pin channels: each macro's pin edge faces at least CHANNEL_UM of room
    narrow = []
    for name, c in macros.items():
        box = macro_boxes[name]
        facing_west = c["orient"] == "N"
        edge = box[0] if facing_west else box[2]
        room = edge - (xs[0] + margin) if facing_west else None
        if not facing_west:
            row_right = xs[-1] if box[1] < notch_y else notch_x
            room = row_right - margin - edge
        for other, obox in macro_boxes.items():
            if other == name or obox[1] >= box[3] or obox[3] <= box[1]:
                continue
            gap = edge - obox[2] if facing_west else obox[0] - edge
            if gap >= -1e-6:
                room = min(room, gap)
        if room < CHANNEL_UM - 1e-3:
            narrow.append(f"{name} {room:.2f} um")
    result.report("channels", not narrow,
                  f"every pin edge faces {CHANNEL_UM} um or more" if not narrow else "narrow: " + ", ".join(narrow[:3]))

    # Pin sides. Pins on the notch faces stand back from them by the flow's setback.
    setback = float(settings.get("FP_NOTCH_PIN_SETBACK", "0"))

    def side_of(box):
        x0, y0, x1, y1 = box
        tolerance = 0.001
        if y1 >= ys[-1] - tolerance:
            return "north"
        if y0 <= ys[0] + tolerance:
            return "south_east" if x0 >= notch_x else "south_west"
        if x0 <= xs[0] + tolerance:
            return "west_lower" if y1 <= notch_y else "west_upper"
        if abs(x1 + setback - notch_x) <= tolerance and y0 >= notch_y:
            return "notch_west"
        if abs(y1 + setback - notch_y) <= tolerance and x0 >= notch_x:
            return "notch_south"
        if x1 >= xs[-1] - tolerance:
            return "east"
        return "inside"

    placed = {name: side_of(p["box"]) for name, p in pins.items() if p["placed"]}
    missing = sorted(name for name, p in pins.items() if not p["placed"])
    outside = sorted(name for name, side in placed.items() if side == "inside")
    result.report("pins placed", not missing and not outside,
                  f"{len(placed)} signal pins, {len(missing)} unplaced, {len(outside)} off the die edge")
    wrong = []
    descriptor_side = "south_west" if args.revision == "eco" else "west_lower"
    for label, patterns, sides in PIN_SIDES:
        if label == "descriptor":
            sides = {descriptor_side}
        names = [n for n in placed if any(fnmatch.fnmatchcase(n, p) for p in patterns)]
        bad = [n for n in names if placed[n] not in sides]
        if not names:
            wrong.append(f"{label}: no pins")
        if bad:
            wrong.append(f"{label}: {bad[0]} on {placed[bad[0]]}")
    far = [n for n in placed if n.startswith("cpl_data")
           and abs((pins[n]["box"][0] + pins[n]["box"][2]) / 2 - notch_x) + abs((pins[n]["box"][1] + pins[n]["box"][3]) / 2 - notch_y) > CPL_CORNER_UM]
    if far:
        wrong.append(f"completion bus: {len(far)} bits over {CPL_CORNER_UM} um from the notch corner")
    reserved = sorted(n for n, side in placed.items() if side == "south_west"
                      and not (args.revision == "eco" and n.startswith("desc_")))
    if reserved:
        wrong.append(f"south edge west half kept for the ECO holds {reserved[0]}")
    result.report("pin sides", not wrong, "; ".join(wrong[:4]) if wrong else
                  "doorbell north, host link on the notch edges with the completion bus at its corner, "
                  f"descriptors {'south-west' if args.revision == 'eco' else 'lower west'}, ring and test south-east, "
                  f"south-west {'otherwise free' if args.revision == 'eco' else 'free'}")

    # Layers
    top = layers.index(TOP_SIGNAL_LAYER)
    setting_layers = [settings.get(k, "") for k in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLOCK_LAYER")]
    too_high = [l for l in setting_layers if l not in layers or layers.index(l) > top]
    too_high += sorted(p["layer"] for p in pins.values() if p["placed"] and layers.index(p["layer"]) > top)
    too_high += sorted(l for l in design["wire_layers"] if l in layers and layers.index(l) > top)
    result.report("layers", not too_high,
                  f"signal layers {settings['MIN_ROUTING_LAYER']}-{settings['MAX_ROUTING_LAYER']}, pins and wires "
                  f"at or under {TOP_SIGNAL_LAYER}" + (f"; over it: {', '.join(sorted(set(too_high)))}" if too_high else ""))

    # Scan chains
    loads = {}
    drivers = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                direction = pins.get(pin, {}).get("direction", "INPUT")
                (drivers if direction == "INPUT" else loads).setdefault(net, []).append(("PIN", pin))
                continue
            master = masters.get(components.get(inst, {}).get("master"), {})
            direction = master.get("pins", {}).get(pin, ("INPUT", "SIGNAL"))[0]
            (drivers if direction == "OUTPUT" else loads).setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, terms in nets.items():
        for term in terms:
            net_of[term] = net

    def master_of(inst):
        return components[inst]["master"]

    def is_repeater(inst):
        return re.match(r"^(BUF|INV|HB|CKINV)", master_of(inst)) is not None

    def forward(net, depth=0):
        """Scan flops and ports reached from a net through repeaters."""
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                found.append(("PIN", pin))
            elif is_repeater(inst) and depth < 16:
                out = [p for p, (d, _) in masters[master_of(inst)]["pins"].items() if d == "OUTPUT"]
                if out and (inst, out[0]) in net_of:
                    found += forward(net_of[(inst, out[0])], depth + 1)
            else:
                found.append((inst, pin))
        return found

    def backward(net, through_gates, depth=0):
        """The port or register behind a net, through repeaters (and clock gates for clocks)."""
        for inst, pin in drivers.get(net, []):
            if inst == "PIN":
                return pin
            name = master_of(inst)
            if depth < 32 and (is_repeater(inst) or (through_gates and name.startswith("ICG"))):
                source = "CLK" if name.startswith("ICG") else "A"
                if (inst, source) in net_of:
                    return backward(net_of[(inst, source)], through_gates, depth + 1)
                return None
            return inst
        return None

    def constant(net):
        """Whether a net is driven by a cell without signal inputs, a tie cell."""
        for inst, _ in drivers.get(net, []):
            if inst == "PIN":
                return False
            pins_of = masters[master_of(inst)]["pins"]
            return not any(d != "OUTPUT" for d, use in pins_of.values() if use not in ("POWER", "GROUND"))
        return False

    flops = [n for n, c in components.items() if c["master"].startswith("SDFH")]
    plain = [n for n, c in components.items() if re.match(r"^(DFF|DHL|DLL|SDFL)", c["master"])]
    # A flop whose clock and scan enable are tied off and whose output is open, such as an unused
    # spare, holds no state and stays off the chains.
    dead = {f for f in flops if constant(net_of.get((f, "CLK"))) and constant(net_of.get((f, "SE")))
            and not loads.get(net_of.get((f, "QN")))}
    clock_of = {n: backward(net_of.get((n, "CLK")), True) for n in flops}
    problems = []
    chained = {}
    for index in range(sum(CHAINS.values())):
        start = f"scan_in[{index}]"
        net = pins.get(start, {}).get("net")
        chain = []
        while net is not None:
            reached = forward(net)
            flop_inputs = [(i, p) for i, p in reached if i != "PIN" and p == "SI"]
            ports = [p for i, p in reached if i == "PIN"]
            if ports and not flop_inputs:
                if f"scan_out[{index}]" not in ports:
                    problems.append(f"chain {index} ends on {ports}")
                break
            if len(flop_inputs) != 1:
                problems.append(f"chain {index} forks or stops after {len(chain)} flops")
                break
            flop = flop_inputs[0][0]
            if flop in chained or flop in chain:
                problems.append(f"chain {index} reuses {flop}")
                break
            chain.append(flop)
            net = net_of.get((flop, "QN"))
        else:
            problems.append(f"chain {index} is open after {len(chain)} flops")
        for flop in chain:
            chained[flop] = index
        if chain:
            clocks = {clock_of[f] for f in chain}
            if len(clocks) != 1:
                problems.append(f"chain {index} mixes clocks {sorted(map(str, clocks))}")
            last = chain[-1]
            source = backward(net_of.get((last, "D")), False)
            first_stage = source in ("rst_n", "ring_rst_n") or (source in clock_of and clock_of[source] != clock_of[last])
            if first_stage:
                problems.append(f"chain {index} ends on the synchronizer stage {last}")
            chained.setdefault(("clock", index), clocks.pop())
    per_clock = {}
    for key, clock in chained.items():
        if isinstance(key, tuple):
            per_clock[clock] = per_clock.get(clock, 0) + 1
    if per_clock != CHAINS:
        problems.append(f"chains per clock {per_clock}, expected {CHAINS}")
    outside_chains = [f for f in flops if f not in chained and f not in dead]
    if outside_chains:
        problems.append(f"{len(outside_chains)} scan flops in no chain, e.g. {outside_chains[0]}")
    if plain:
        problems.append(f"{len(plain)} registers without scan, e.g. {plain[0]}")
    enable = [f for f in flops if f not in dead and backward(net_of.get((f, "SE")), False) != settings["SCAN_ENABLE"]]
    if enable:
        problems.append(f"{len(enable)} scan enables not on {settings['SCAN_ENABLE']}")
    lengths = sorted(v for v in [sum(1 for k, i in chained.items() if i == n and not isinstance(k, tuple))
                                 for n in range(sum(CHAINS.values()))])
    result.report("scan chains", not problems,
                  "; ".join(problems[:4]) if problems else
                  f"{sum(CHAINS.values())} chains ({per_clock}), {len(flops) - len(dead)} flops, lengths {lengths[0]} to "
                  f"{lengths[-1]}" + (f"; {len(dead)} dead flops (clock and scan enable tied off, output open) set aside"
                                      if dead else ""))

    return 1 if result.count else 0


if __name__ == "__main__":
    sys.exit(main())
