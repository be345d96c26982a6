"""Every cell of the given Liberty files that matches none of the kept patterns, one a line."""

import argparse
import fnmatch
import gzip
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--keep", nargs="+", required=True, help="cell names or glob patterns that stay usable")
parser.add_argument("--out", required=True)
args = parser.parse_args()

cell = re.compile(r'^\s*cell\s*\(\s*"?([\w.]+)"?\s*\)')
names = set()
for path in args.liberty:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as library:
        names.update(match.group(1) for match in map(cell.match, library) if match)
if not names:
    sys.exit("dont_use: no cell in the Liberty files given")

# A kept pattern that names no cell is a typing error, not an empty choice.
for pattern in args.keep:
    if not any(fnmatch.fnmatchcase(name, pattern) for name in names):
        sys.exit(f"dont_use: {pattern} matches no cell of the Liberty files")

barred = sorted(name for name in names if not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.keep))
with open(args.out, "w") as out:
    out.write("\n".join(barred) + "\n")
print(f"dont_use: {len(barred)} of {len(names)} cells barred, {len(names) - len(barred)} kept")
