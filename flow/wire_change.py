"""Routed wire length by layer before and after an ECO: of the nets it changed, and of every net."""

import argparse
import re
import sys
from collections import Counter

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_def(path):
    """{net: (text of its routing, Counter of um by layer, Counter of vias by name)}"""
    nets = {}
    scale = 1000.0
    inside = False
    statement = []
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                statement.append(line)
                if line.rstrip().endswith(";"):
                    name, routing = parse_net("".join(statement), scale)
                    nets[name] = routing
                    statement = []
    if not inside:
        sys.exit(f"wire_change: {path} has no NETS section")
    return nets


def parse_net(text, scale):
    name = text.split()[1]
    start = text.find("+ ROUTED")
    if start < 0:
        return name, ("", Counter(), Counter())
    routing = " ".join(text[start:].split())
    lengths = Counter()
    vias = Counter()
    for segment in re.split(r"\+ ROUTED|\bNEW\b", routing):
        words = segment.split()
        if not words:
            continue
        layer = words[0]
        points = []
        last = None
        for x, y in POINT.findall(segment):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            points.append((x, y))
            last = (x, y)
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            lengths[layer] += (abs(x1 - x0) + abs(y1 - y0)) / scale
        tail = segment[segment.rfind(")") + 1:].split() if ")" in segment else []
        if tail and tail[0] not in ("RECT", ";") and not tail[0].startswith("+"):
            vias[tail[0]] += 1
    return name, (routing, lengths, vias)


def table(title, before, after, out):
    lengths_before, vias_before = before
    lengths_after, vias_after = after
    out.write(f"{title}\n")
    out.write(f"{'layer':<8} {'before um':>12} {'after um':>12} {'change um':>11}\n")
    for layer in sorted(set(lengths_before) | set(lengths_after)):
        out.write(f"{layer:<8} {lengths_before[layer]:12.1f} {lengths_after[layer]:12.1f} "
                  f"{lengths_after[layer] - lengths_before[layer]:11.1f}\n")
    total_before = sum(lengths_before.values())
    total_after = sum(lengths_after.values())
    out.write(f"{'all':<8} {total_before:12.1f} {total_after:12.1f} {total_after - total_before:11.1f}\n")
    out.write(f"{'via':<8} {'before':>12} {'after':>12} {'change':>11}\n")
    for via in sorted(set(vias_before) | set(vias_after)):
        out.write(f"{via:<8} {vias_before[via]:12d} {vias_after[via]:12d} {vias_after[via] - vias_before[via]:11d}\n")
    out.write("\n")


def totals(nets, names):
    lengths = Counter()
    vias = Counter()
    for name in names:
        if name in nets:
            lengths.update(nets[name][1])
            vias.update(nets[name][2])
    return lengths, vias


parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--nets", required=True, help="nets that the ECO rewired or whose wires it moved, one a line")
parser.add_argument("--out", required=True)
args = parser.parse_args()

before = read_def(args.before)
after = read_def(args.after)
listed = {line.strip().replace("\\", "") for line in open(args.nets) if line.strip()}
plain = {name.replace("\\", ""): name for name in set(before) | set(after)}
listed = {plain[name] for name in listed if name in plain}
differ = sorted(name for name in set(before) | set(after)
                if before.get(name, ("",))[0] != after.get(name, ("",))[0])
unlisted = [name for name in differ if name not in listed]

with open(args.out, "w") as out:
    out.write(f"nets before {len(before)}, after {len(after)}; "
              f"added {len(set(after) - set(before))}, removed {len(set(before) - set(after))}\n")
    out.write(f"nets whose routing differs: {len(differ)}; rewired or moved by the ECO's own count: {len(listed)}\n")
    if unlisted:
        out.write(f"differing nets that the ECO did not count: {', '.join(unlisted[:20])}\n")
    out.write("\n")
    table("Nets whose routing differs", totals(before, differ), totals(after, differ), out)
    table("Every net", totals(before, before), totals(after, after), out)
