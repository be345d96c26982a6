"""Instances that an ECO adds, moves or resizes, between the base and the ECO layout."""

import argparse
import re
import sys
import tomllib

from lef_classes import lef_classes

FILL_CLASSES = {"CORE SPACER"}
TAP_CLASSES = {"CORE WELLTAP", "ENDCAP"}
COMPONENT = re.compile(
    r"^\s*-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\S+)?\s+\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
)


def def_components(path):
    """{name: (master, x, y, orientation)} of the placed components of a DEF"""
    try:
        with open(path) as def_file:
            text = def_file.read()
    except OSError as error:
        sys.exit(f"eco_count: {path}: {error.strerror}")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"eco_count: no COMPONENTS section in {path}")
    declared = int(section.group(1))
    components = {}
    for entry in section.group(2).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = COMPONENT.match(entry)
        if not match:
            sys.exit(f"eco_count: {path}: component without a place: {entry[:80]}")
        name, master, x, y, orientation = match.groups()
        components[name] = (master, int(x), int(y), orientation)
    if len(components) != declared:
        sys.exit(f"eco_count: {path} declares {declared} components and lists {len(components)}")
    return components


def kind_of(master, classes):
    if master not in classes:
        sys.exit(f"eco_count: {master} is in no LEF given")
    kind = classes[master]
    if kind in FILL_CLASSES:
        return "fill"
    if kind in TAP_CLASSES:
        return "tap"
    if kind.startswith("BLOCK"):
        return "macro"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the layout that the ECO starts from")
    parser.add_argument("--eco", required=True, help="DEF of the ECO's layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every master in both DEFs")
    parser.add_argument("--targets", required=True)
    args = parser.parse_args()

    with open(args.targets, "rb") as targets:
        limit = tomllib.load(targets)["eco"]["changed_instances"]

    classes = lef_classes(args.lef)
    base = def_components(args.base)
    eco = def_components(args.eco)

    # Each instance is counted once, under the first of added, moved and resized that fits it
    kinds = ("logic", "macro", "tap", "fill")
    changes = ("added", "moved", "resized", "removed", "kept")
    table = {kind: dict.fromkeys(changes, 0) for kind in kinds}
    examples = {kind: [] for kind in kinds}
    for name, (master, x, y, orientation) in eco.items():
        kind = kind_of(master, classes)
        if name not in base:
            change = "added"
        elif base[name][1:] != (x, y, orientation):
            change = "moved"
        elif base[name][0] != master:
            change = "resized"
        else:
            change = "kept"
        table[kind][change] += 1
        if change != "kept" and len(examples[kind]) < 5:
            examples[kind].append(name)
    for name, (master, *_) in base.items():
        if name not in eco:
            table[kind_of(master, classes)]["removed"] += 1

    print(f"{'instances':10}" + "".join(f"{change:>10}" for change in changes))
    for kind in kinds:
        print(f"{kind:10}" + "".join(f"{table[kind][change]:10d}" for change in changes))
    for kind in kinds:
        if examples[kind] and kind != "fill":
            print(f"{kind} changed, for example: {', '.join(examples[kind])}")

    # Fill is removed and placed again around the changed cells, so it is shown and not counted.
    # Taps and macros must stay where they are.
    counted = sum(table[kind][change] for kind in ("logic", "macro") for change in ("added", "removed", "moved", "resized"))
    moved_fixed = table["macro"]["moved"] + table["macro"]["removed"] + table["tap"]["moved"] + table["tap"]["removed"]
    verdict = "pass" if counted <= limit and moved_fixed == 0 else "FAIL"
    print(f"eco_count: {counted} instances added, removed, moved or resized, limit {limit}; "
          f"{moved_fixed} macros or taps moved or removed: {verdict}")
    sys.exit(0 if verdict == "pass" else 1)


if __name__ == "__main__":
    main()
