#!/usr/bin/env python3
"""Moves db_valid to the west half of the south edge in a copy of a placed DEF; the floorplan check must fail on it."""

import os
import re
import subprocess
import sys

source = sys.argv[1] if len(sys.argv) > 1 else "build/dpe/place/dpe.def"
target = os.path.join(os.path.dirname(source), "bad_pin", os.path.basename(source))
os.makedirs(os.path.dirname(target), exist_ok=True)

with open(source) as handle:
    text = handle.read()

# An M5 pin 50 um from the southwest corner, inside the die
statement = re.search(r"- db_valid \+ NET db_valid .*?;", text, re.S)
if not statement:
    print(f"FAIL  test case      db_valid has no pin in {source}")
    sys.exit(1)
moved = re.sub(r"\+ LAYER \w+ \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)", "+ LAYER M5 ( -12 -42 ) ( 12 42 )", statement.group(0))
moved = re.sub(r"\+ (FIXED|PLACED) \( -?\d+ -?\d+ \)", r"+ \1 ( 50012 42 )", moved)
with open(target, "w") as handle:
    handle.write(text[:statement.start()] + moved + text[statement.end():])

check = subprocess.run([sys.executable, "scripts/check_floorplan.py", target], capture_output=True, text=True)
for line in check.stdout.splitlines():
    print(f"      {line}")
caught = check.returncode == 1 and re.search(r"^FAIL\s+pin sides .*db_valid", check.stdout, re.M)
print(f"{'PASS' if caught else 'FAIL'}  test case      db_valid on the south edge's west half "
      f"{'is caught' if caught else 'is not caught'} (check exit {check.returncode})")
sys.exit(0 if caught else 1)
