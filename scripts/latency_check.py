#!/usr/bin/env python3
"""Latency bounds against the figures that the testbench runs print."""

import argparse
import glob
import os
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--targets", required=True)
parser.add_argument("logs", nargs="+", help="run logs, or folders of run.*.log")
args = parser.parse_args()

with open(args.targets, "rb") as handle:
    bounds = tomllib.load(handle)["latency"]

paths = []
for item in args.logs:
    if os.path.isdir(item):
        found = sorted(glob.glob(os.path.join(item, "run.*.log")))
        if not found:
            print(f"FAIL  {item}: no run logs")
            sys.exit(1)
        paths += found
    else:
        paths.append(item)

figure_line = re.compile(r"^FIGURE (\S+) (\S+)\s*$")
seen = {name: [] for name in bounds}
for path in paths:
    try:
        handle = open(path)
    except OSError as error:
        print(f"FAIL  {path}: {error.strerror}")
        sys.exit(1)
    with handle:
        for line in handle:
            match = figure_line.match(line)
            if match and match.group(1) in bounds:
                seen[match.group(1)].append((int(match.group(2)), path))

failed = False
for name, bound in bounds.items():
    if not seen[name]:
        print(f"FAIL  {name:20} no run printed it")
        failed = True
        continue
    worst, path = max(seen[name])
    verdict = "PASS" if worst <= bound else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict}  {name:20} {worst} cycles (bound {bound}), worst of {len(seen[name])} in {path}")

sys.exit(1 if failed else 0)
