"""Threshold mix of the standard cells in a DEF, held to the SLVT limit."""

import argparse
import re
import sys
import tomllib
from collections import Counter

from lef_classes import lef_classes

PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP"}


def def_components(path):
    with open(path) as def_file:
        text = def_file.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"vt_share: no COMPONENTS section in {path}")
    declared = int(section.group(1))
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != declared:
        sys.exit(f"vt_share: {path} declares {declared} components and lists {len(masters)}")
    return masters


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every master in the DEF")
parser.add_argument("--targets", required=True)
args = parser.parse_args()

with open(args.targets, "rb") as targets:
    limit = tomllib.load(targets)["cells"]["slvt_pct"]

classes = lef_classes(args.lef)
flavours = Counter()
unknown = set()
for master in def_components(args.def_file):
    if master not in classes:
        sys.exit(f"vt_share: {master} is in no LEF given")
    kind = classes[master]
    if kind == "BLOCK" or kind in PHYSICAL_CLASSES:
        continue
    match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master)
    if not match:
        unknown.add(master)
        continue
    flavours[match.group(1)] += 1
if unknown:
    sys.exit(f"vt_share: no threshold in the names of {', '.join(sorted(unknown))}")

total = sum(flavours.values())
if total == 0:
    sys.exit(f"vt_share: no standard cells in {args.def_file}")
share = 100.0 * flavours["SL"] / total
for flavour in ("R", "L", "SL", "SRAM"):
    if flavours[flavour]:
        print(f"{flavour:5} {flavours[flavour]:8d} {100.0 * flavours[flavour] / total:6.1f} %")
verdict = "pass" if share <= limit else "FAIL"
print(f"vt_share: SLVT {share:.1f} % of {total} cells, limit {limit} %: {verdict}")
sys.exit(0 if share <= limit else 1)
