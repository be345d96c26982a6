"""Testbench that holds both resets for their minimum length from an unknown state, then checks
that no valid or ready output of the netlist, nor any other output named, is unknown."""

import argparse
import re
import sys
from pathlib import Path

from netlist import Netlist, kit_models, simulation_copy

CONTROL = re.compile(r"(_valid|_ready)$")


def testbench(netlist, clocks, resets, reset_ns, run_ns, also):
    inputs = netlist.port_bits("input")
    controls = [bit for bit in netlist.port_bits("output")
                if CONTROL.search(bit) or also and re.match(also, bit)]
    lines = ["`timescale 1ns/1ps", "module reset_x_tb;"]
    for name, (kind, width, high, low) in netlist.ports.items():
        vector = f"[{high}:{low}] " if width else ""
        lines.append(f"  {'reg' if kind == 'input' else 'wire'} {vector}{name};")
    lines.append(f"  {netlist.top} dut ({', '.join(f'.{name}({name})' for name in netlist.ports)});")
    lines += ["", "  integer unknown;", "  integer samples;", ""]
    for clock, period in clocks:
        lines.append(f"  always #{period / 2:g} {clock} = ~{clock};")
    lines += ["", "  // Every control output, sampled on each falling edge of the first clock once the reset",
              "  // has been held for its minimum length",
              f"  always @(negedge {clocks[0][0]}) begin",
              f"    if ($realtime >= {reset_ns:g}) begin",
              "      samples = samples + 1;"]
    for bit in controls:
        lines += [f"      if ({bit} !== 1'b0 && {bit} !== 1'b1) begin",
                  "        if (unknown < 20)",
                  f"          $display(\"%0.1f ns: {bit} is %b\", $realtime, {bit});",
                  "        unknown = unknown + 1;",
                  "      end"]
    lines += ["    end", "  end", "", "  initial begin", "    unknown = 0;", "    samples = 0;"]
    for name, (kind, *_rest) in netlist.ports.items():
        if kind == "input":
            lines.append(f"    {name} = {1 if name.endswith('_ready') else 0};")
    for reset in resets:
        lines.append(f"    {reset} = 0;")
    lines += [f"    #{reset_ns:g};"]
    for reset in resets:
        lines.append(f"    {reset} = 1;")
    lines += [f"    #{run_ns:g};",
              f"    $display(\"%0d samples of {len(controls)} control outputs, %0d unknown\", samples, unknown);",
              "    if (unknown != 0 || samples == 0) begin",
              "      $display(\"RESET X FAIL\");",
              "      $fatal(1, \"control outputs unknown after reset\");",
              "    end",
              "    $display(\"RESET X PASS\");",
              "    $finish;",
              "  end",
              "endmodule"]
    return "\n".join(lines) + "\n", controls


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--platform", required=True, help="the kit's platform folder, for its cell models")
parser.add_argument("--models", nargs="*", default=[], help="simulation models of the macros")
parser.add_argument("--clock", action="append", required=True, help="NAME=PERIOD_NS; the first is sampled")
parser.add_argument("--reset", action="append", required=True, help="active-low reset inputs")
parser.add_argument("--reset-ns", type=float, required=True, help="the minimum reset length")
parser.add_argument("--run-ns", type=float, required=True, help="time checked after the reset ends")
parser.add_argument("--also", default="", help="more outputs to check, as a pattern of their names")
parser.add_argument("--out", required=True)
args = parser.parse_args()

clocks = []
for entry in args.clock:
    name, _, period = entry.partition("=")
    clocks.append((name, float(period)))

model_files, models = kit_models(args.platform)
netlist = Netlist(args.netlist, args.top)
for name in [clock for clock, _ in clocks] + args.reset:
    if name not in netlist.ports or netlist.ports[name][0] != "input":
        sys.exit(f"reset_x: {args.top} has no input {name}")

bench_text, controls = testbench(netlist, clocks, args.reset, args.reset_ns, args.run_ns, args.also)
if not controls:
    sys.exit(f"reset_x: {args.top} has no valid or ready outputs")
print(f"reset_x: {len(controls)} control outputs: {' '.join(controls)}")

out = Path(args.out)
files = simulation_copy(args.netlist, out, models)
bench = out / "reset_x_tb.v"
bench.write_text(bench_text)
file_list = [str(path) for path in model_files] + list(args.models) + [str(path) for path in files] + [str(bench)]
(out / "files.f").write_text("\n".join(file_list) + "\n")
print(f"reset_x: testbench and file list in {out}")
