#!/usr/bin/env python3
"""Pins of a placed DEF by interface, edge and layer, as a reStructuredText table."""

import argparse
import re
import sys
from collections import defaultdict

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")
DIEAREA = re.compile(r"^DIEAREA (.*);")
NAMED = {"clk": "clk, rst_n", "rst_n": "clk, rst_n", "ring_clk": "ring_clk, ring_rst_n",
         "ring_rst_n": "ring_clk, ring_rst_n", "test_mode": "scan_*, test_mode"}
SUPPLY = re.compile(r"\+\s+USE\s+(POWER|GROUND)")


def interface_of(port):
    base = port.split("[")[0]
    if base in NAMED:
        return NAMED[base]
    prefix = base.split("_")[0]
    return "scan_*, test_mode" if prefix == "scan" else prefix + "_*"


def edge_of(x, y, width, height, tolerance=0.5):
    if abs(y) < tolerance:
        return "south", x
    if abs(x) < tolerance:
        return "west", y
    if abs(y - height) < tolerance:
        return "north", x
    if abs(x - width) < tolerance:
        return "east", y
    if abs(x - width / 2) < tolerance:
        return "notch, west face", y
    if abs(y - height / 2) < tolerance:
        return "notch, south face", x
    return "inside", x


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    units = None
    points = []
    pins = {}
    in_pins = False
    name = None
    with open(arguments.def_file) as def_file:
        for line in def_file:
            if units is None and (match := UNITS.match(line)):
                units = int(match.group(1))
            elif not points and (match := DIEAREA.match(line)):
                points = [tuple(map(int, pair.split())) for pair in re.findall(r"\(\s*([-\d]+\s+[-\d]+)\s*\)", match.group(1))]
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                if match := PIN.match(line):
                    name = match.group(1)
                    pins[name] = {}
                if name and SUPPLY.search(line):
                    del pins[name]
                    name = None
                if name and (match := LAYER.search(line)):
                    pins[name]["layer"] = match.group(1)
                if name and (match := PLACED.search(line)):
                    pins[name]["at"] = (int(match.group(1)), int(match.group(2)))

    if not units or not points or not pins:
        print(f"pin_table: no units, die area or pins in {arguments.def_file}", file=sys.stderr)
        return 1
    width = max(x for x, _ in points) / units
    height = max(y for _, y in points) / units

    groups = defaultdict(list)
    for port, pin in pins.items():
        if "at" not in pin or "layer" not in pin:
            print(f"pin_table: pin {port} is not placed", file=sys.stderr)
            return 1
        x, y = (value / units for value in pin["at"])
        edge, along = edge_of(x, y, width, height)
        groups[(interface_of(port), edge, pin["layer"])].append(along)

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for heading in ("Interface", "Edge", "Layer", "Pins", "From (um)", "To (um)"):
        print(f"   {'* -' if heading == 'Interface' else '  -'} {heading}")
    for (interface, edge, layer), places in sorted(groups.items(), key=lambda item: (item[0][1], min(item[1]))):
        print(f"   * - {', '.join(f'``{part}``' for part in interface.split(', '))}")
        print(f"     - {edge.capitalize()}")
        print(f"     - {layer}")
        print(f"     - {len(places)}")
        print(f"     - {min(places):.2f}")
        print(f"     - {max(places):.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
