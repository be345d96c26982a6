#!/usr/bin/env python3
"""Registers and cells of a flat synthesized netlist by unit, as a reStructuredText table.

Registers, clock gates and macros keep their unit in their instance names. A logic cell
counts to the unit whose registers, gates and macros it feeds; logic that feeds several
units, or only output ports, is listed as shared.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^)]*?)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out"}
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
NAMED = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake)")
SKIP = {"module", "input", "output", "wire", "inout", "assign", "endmodule"}


def unit_of(name):
    return name.split(".")[0] if name.startswith("u_") and "." in name else "top level"


def nets_of(text):
    text = text.strip()
    if text.startswith("{"):
        return [net.strip() for net in text[1:-1].split(",") if net.strip()]
    return [text] if text else []


def read_netlist(path):
    cells = []
    current = None
    with open(path) as netlist:
        for line in netlist:
            if current is None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in SKIP:
                    current = [match.group(1), match.group(2).lstrip("\\"), ""]
                continue
            current[2] += line
            if line.strip() == ");":
                cells.append(current)
                current = None
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    cells = read_netlist(arguments.netlist)
    if not cells:
        print(f"unit_size: no cells found in {arguments.netlist}", file=sys.stderr)
        return 1

    # Drivers and readers
    readers = defaultdict(list)
    outputs = {}
    for index, (master, name, body) in enumerate(cells):
        outputs[index] = []
        for pin, text in CONNECTION.findall(body):
            for net in nets_of(text):
                if pin in OUTPUT_PINS:
                    outputs[index].append(net)
                else:
                    readers[net].append(index)

    # Units reached forward from each logic cell
    reach = {}

    def reached(index):
        if index in reach:
            return reach[index]
        reach[index] = frozenset()
        units = set()
        stack = [index]
        seen = {index}
        while stack:
            cell = stack.pop()
            for net in outputs[cell]:
                for reader in readers.get(net, ()):
                    master, name, _ = cells[reader]
                    if NAMED.match(master):
                        units.add(unit_of(name))
                    elif reader in reach and reader != index and reach[reader]:
                        units |= reach[reader]
                    elif reader not in seen:
                        seen.add(reader)
                        stack.append(reader)
        reach[index] = frozenset(units)
        return reach[index]

    total = Counter()
    registers = Counter()
    for index, (master, name, _) in enumerate(cells):
        if master.startswith("fake"):
            continue
        if NAMED.match(master):
            unit = unit_of(name)
        else:
            units = reached(index)
            unit = next(iter(units)) if len(units) == 1 else "shared"
        total[unit] += 1
        if REGISTER.match(master):
            registers[unit] += 1

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Unit")
    print("     - Registers")
    print("     - Cells")
    for unit, count in sorted(total.items(), key=lambda item: -item[1]):
        label = f"``{unit}``" if unit.startswith("u_") else unit.capitalize()
        print(f"   * - {label}")
        print(f"     - {registers[unit]:,}")
        print(f"     - {count:,}")
    print("   * - Total")
    print(f"     - {sum(registers.values()):,}")
    print(f"     - {sum(total.values()):,}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
