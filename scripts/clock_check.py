"""Clock skew, insertion delay and clock-tree slew of every corner and mode, held to the targets."""

import argparse
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--targets", required=True)
parser.add_argument("--clock", dest="clocks", action="append", required=True)
parser.add_argument("reports", nargs="+", help="reports of scripts/clock_tree.tcl, one per corner and mode")
args = parser.parse_args()

with open(args.targets, "rb") as targets:
    limits = tomllib.load(targets)["clock"]

failures = []
rows = []
for path in args.reports:
    try:
        with open(path) as report:
            lines = [line.rstrip("\n").split("\t") for line in report if line.strip()]
    except OSError as error:
        sys.exit(f"clock_check: cannot read {path}: {error}")
    header = {line[0]: line[1] for line in lines if line[0] in ("corner", "mode")}
    if set(header) != {"corner", "mode"}:
        sys.exit(f"clock_check: {path} names no corner and mode")
    where = f"{header['mode']} {header['corner']}"
    clocks = {line[1]: dict(zip(line[2::2], line[3::2])) for line in lines if line[0] == "clock"}
    slew_limits = {line[1]: line[2] for line in lines if line[0] == "slew_limit"}
    slew_max = {line[1]: line[2:] for line in lines if line[0] == "slew_max"}
    slew_over = [line[1:] for line in lines if line[0] == "slew_over"]
    for clock in args.clocks:
        if clock not in clocks or int(clocks[clock].get("sinks", 0)) == 0:
            failures.append(f"{where}: no sinks of {clock} in {path}")
            continue
        if clock not in slew_limits or clock not in slew_max:
            failures.append(f"{where}: no clock-tree slew of {clock} in {path}")
            continue
        figures = clocks[clock]
        skew = float(figures["skew_ps"])
        insertion = float(figures["insertion_max_ps"])
        worst_slew = float(slew_max[clock][0])
        rows.append((where, clock, figures["sinks"], figures["insertion_min_ps"], insertion, skew,
                     worst_slew, slew_limits[clock]))
        if skew > limits["skew_ps"]:
            failures.append(f"{where}: skew of {clock} {skew:.1f} ps over {limits['skew_ps']} ps "
                            f"({figures['earliest']} to {figures['latest']})")
        if insertion > limits["insertion_ps"]:
            failures.append(f"{where}: insertion delay of {clock} {insertion:.1f} ps over "
                            f"{limits['insertion_ps']} ps at {figures['latest']}")
        over = [entry for entry in slew_over if entry[0] == clock]
        if slew_limits[clock] != "none" and (over or worst_slew > float(slew_limits[clock])):
            failures.append(f"{where}: {max(len(over), 1)} clock-tree pins of {clock} over the "
                            f"{slew_limits[clock]} ps slew limit, worst {worst_slew:.1f} ps at {slew_max[clock][1]}")

print(f"{'mode corner':14} {'clock':9} {'sinks':>6} {'ins min':>8} {'ins max':>8} {'skew':>6} {'slew':>6} {'limit':>6}")
for where, clock, sinks, low, high, skew, slew, slew_limit in rows:
    print(f"{where:14} {clock:9} {sinks:>6} {float(low):8.1f} {high:8.1f} {skew:6.1f} {slew:6.1f} {slew_limit:>6}")
print(f"targets: skew {limits['skew_ps']} ps, insertion {limits['insertion_ps']} ps; "
      "slew against the constraints' set_max_transition -clock_path, where set")
for failure in failures:
    print(f"FAIL {failure}")
print(f"clock_check: {'pass' if not failures else 'FAIL'}")
sys.exit(1 if failures else 0)
