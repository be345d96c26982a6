#!/usr/bin/env python3
"""An SDC with the project's own sourced SDC files written in place, less the commands named.

The timing views are written without set_driving_cell, and an SDC such as func_1100.sdc takes
its drivers from func.sdc, which it sources, so the sourced file must be filtered too. Files
outside constraints/ (the sign-off's SDC helper) stay sourced as they are.
"""

import argparse
import re
import sys

SOURCE = re.compile(r"^\s*source\s+(constraints/\S+)\s*$")


def inline(path, drop, seen):
    if path in seen:
        sys.exit(f"sdc_inline: {path} sources itself")
    lines = []
    with open(path) as sdc:
        for line in sdc:
            match = SOURCE.match(line)
            if match:
                lines.append(f"# {line.strip()}\n")
                lines.extend(inline(match.group(1), drop, seen | {path}))
            elif line.split()[:1] and line.split()[0] in drop:
                continue
            else:
                lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc")
    parser.add_argument("--drop", action="append", default=[], help="a command to leave out")
    args = parser.parse_args()
    sys.stdout.writelines(inline(args.sdc, set(args.drop), set()))


if __name__ == "__main__":
    main()
