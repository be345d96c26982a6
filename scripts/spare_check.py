"""Spare cells of a later layout against the spares stage: the same master, place and connections."""

import argparse
import re
import sys

SPARE = re.compile(r"^spare_g(\d+)_")
TERM = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def statements(handle, name):
    """The statements of one DEF section, each as the text up to its first '+' and the whole."""
    inside = False
    lines = []
    for line in handle:
        stripped = line.strip()
        if not inside:
            if stripped.startswith(f"{name} ") and stripped.endswith(";"):
                inside = True
            continue
        if stripped.startswith(f"END {name}"):
            return
        if stripped.startswith("- "):
            lines = []
        lines.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(lines)
            lines = []


def read_spares(path):
    components = {}
    connections = {}
    tie_nets = {}
    with open(path) as handle:
        for text in statements(handle, "COMPONENTS"):
            match = PLACEMENT.match(text)
            if match and SPARE.match(match.group(1)):
                name, master, status, x, y, orient = match.groups()
                components[name] = (master, status, int(x), int(y), orient)
            elif text.startswith("- spare_g"):
                components[text.split()[1]] = ("unplaced",)
        for text in statements(handle, "NETS"):
            head = re.split(r"\s\+\s|;", text, maxsplit=1)[0]
            net = head.split()[1]
            terms = TERM.findall(head)
            spare_terms = [(inst, pin) for inst, pin in terms if SPARE.match(inst)]
            for term in spare_terms:
                connections[term] = net
            if SPARE.match(net):
                tie_nets[net] = sorted(terms)
    return components, connections, tie_nets


parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="DEF of the spares stage")
parser.add_argument("--after", required=True, help="DEF of a later stage")
args = parser.parse_args()

before, before_pins, before_ties = read_spares(args.before)
after, after_pins, after_ties = read_spares(args.after)
if not before:
    sys.exit(f"spare_check: no spare cells in {args.before}")

problems = []
missing = sorted(set(before) - set(after))
added = sorted(set(after) - set(before))
changed = sorted(name for name in set(before) & set(after) if before[name] != after[name])
if missing:
    problems.append(f"{len(missing)} spares missing, e.g. {missing[0]}")
if added:
    problems.append(f"{len(added)} spares that the spares stage did not place, e.g. {added[0]}")
for name in changed[:5]:
    problems.append(f"{name} was {' '.join(map(str, before[name]))}, is {' '.join(map(str, after[name]))}")
if len(changed) > 5:
    problems.append(f"{len(changed) - 5} more spares changed master, place or status")

rewired = sorted(term for term in set(before_pins) | set(after_pins) if before_pins.get(term) != after_pins.get(term))
for inst, pin in rewired[:5]:
    problems.append(f"{inst}/{pin} was on {before_pins.get((inst, pin), 'no net')}, "
                    f"is on {after_pins.get((inst, pin), 'no net')}")
if len(rewired) > 5:
    problems.append(f"{len(rewired) - 5} more spare pins changed net")
for net in sorted(before_ties):
    if after_ties.get(net) != before_ties[net]:
        extra = sorted(set(after_ties.get(net, [])) - set(before_ties[net]))
        problems.append(f"tie net {net} changed" + (f", now also on {extra[0][0]}/{extra[0][1]}" if extra else ""))

groups = {SPARE.match(name).group(1) for name in before}
print(f"spare_check: {len(before)} spares in {len(groups)} groups, {len(before_pins)} pins on "
      f"{len(before_ties)} tie nets, in {args.before}")
for problem in problems:
    print(f"FAIL  {problem}")
if problems:
    sys.exit(1)
print(f"PASS  every spare of {args.after} has the master, place, status and connections of the spares stage")
