"""Copy of a final DEF without one spare group: its cells and its tie net go. The fabric report must
fail on the group count."""

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--group", type=int, default=5)
args = parser.parse_args()

prefix = f"spare_g{args.group:02d}_"
lines = Path(args.input).read_text().splitlines(keepends=True)
kept = []
section = None
dropping = False
removed = {"COMPONENTS": 0, "NETS": 0}
for line in lines:
    stripped = line.strip()
    heading = re.match(r"^(COMPONENTS|NETS)\s+\d+\s*;", stripped)
    if heading:
        section = heading.group(1)
    elif stripped.startswith("END "):
        section = None
    if section and stripped.startswith("- "):
        dropping = stripped.split()[1].startswith(prefix)
        if dropping:
            removed[section] += 1
    if not dropping:
        kept.append(line)
    if dropping and stripped.endswith(";"):
        dropping = False
if removed["COMPONENTS"] == 0:
    sys.exit(f"spare_drop_group: no cells of group {args.group:02d} in {args.input}")

text = "".join(kept)
for name, count in removed.items():
    text = re.sub(rf"^{name}\s+(\d+)\s*;", lambda m: f"{name} {int(m.group(1)) - count} ;", text, count=1, flags=re.M)
Path(args.output).parent.mkdir(parents=True, exist_ok=True)
Path(args.output).write_text(text)
print(f"spare_drop_group: {removed['COMPONENTS']} cells and {removed['NETS']} net of group {args.group:02d} "
      f"left out in {args.output}")
