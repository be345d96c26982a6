"""Scan chains of the final netlist, traced port to port, and a testbench that shifts a pattern through each."""

import argparse
import json
import re
import sys
from pathlib import Path

from netlist import Netlist, kit_models, output_pins, simulation_copy

NON_INVERTING = re.compile(r"^(BUF|HB)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")


def follow(netlist, start, stop):
    """Scan inputs and the stop port reached from a net through buffers and inverters."""
    found = []
    seen = set()
    frontier = [(start, 0)]
    while frontier:
        net, inverted = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == stop:
            found.append(("port", stop, inverted))
        for name, pin in netlist.loads.get(net, []):
            master, pins = netlist.instances[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, inverted))
            elif NON_INVERTING.match(master) and pin == "A":
                frontier.append((pins.get("Y", ""), inverted))
            elif INVERTING.match(master) and pin == "A":
                frontier.append((pins.get("Y", ""), 1 - inverted))
    return found


def dead_flops(netlist, models):
    """Scan flops with clock and scan enable on a tie cell's output and their output unloaded."""
    def constant(net):
        driver = netlist.drivers.get(net)
        if driver is None:
            return False
        master = re.sub(r"_ASAP7_75t_(?:L|SL)$", "_ASAP7_75t_R", netlist.instances[driver[0]][0])
        pins, outputs = models.get(master, ([], set()))
        return bool(pins) and set(pins) == outputs

    output_ports = {name for name, (kind, *_rest) in netlist.ports.items() if kind == "output"}
    dead = set()
    for name, (master, pins) in netlist.instances.items():
        if not SCAN_FLOP.match(master):
            continue
        output = pins.get("QN", "")
        loaded = bool(netlist.loads.get(output)) or output.split("[")[0] in output_ports
        if constant(pins.get("CLK", "")) and constant(pins.get("SE", "")) and not loaded:
            dead.add(name)
    return dead


def trace(netlist, index):
    scan_in = f"scan_in[{index}]"
    scan_out = f"scan_out[{index}]"
    flops = []
    inverted = 0
    net = scan_in
    while True:
        reached = follow(netlist, net, scan_out)
        if len(reached) != 1:
            where = flops[-1] if flops else scan_in
            names = ", ".join(name for _, name, _ in reached) or "nothing"
            raise SystemExit(f"scan_shift: chain {index} after {where} reaches {names}")
        kind, name, parity = reached[0]
        inverted ^= parity
        if kind == "port":
            return flops, inverted
        if name in flops:
            raise SystemExit(f"scan_shift: chain {index} loops at {name}")
        flops.append(name)
        inverted ^= 1
        net = netlist.instances[name][1].get("QN", "")


def testbench(netlist, chains, clocks):
    lengths = [len(flops) for flops, _ in chains]
    pattern_bits = [length + 16 for length in lengths]
    cycles = max(length + bits for length, bits in zip(lengths, pattern_bits))
    count = len(chains)
    inputs = [name for name, (kind, *_rest) in netlist.ports.items() if kind == "input"]
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name, (kind, width, high, low) in netlist.ports.items():
        vector = f"[{high}:{low}] " if width else ""
        lines.append(f"  {'reg' if kind == 'input' else 'wire'} {vector}{name};")
    lines.append(f"  {netlist.top} dut ({', '.join(f'.{name}({name})' for name in netlist.ports)});")
    lines += [
        "",
        f"  localparam CHAINS = {count};",
        f"  localparam CYCLES = {cycles};",
        "  reg [CYCLES-1:0] pattern [0:CHAINS-1];",
        "  integer length [0:CHAINS-1];",
        "  integer bits [0:CHAINS-1];",
        "  reg inverted [0:CHAINS-1];",
        "  integer compared [0:CHAINS-1];",
        "  integer wrong [0:CHAINS-1];",
        "  integer chain, cycle, failures;",
        "  reg [31:0] lfsr;",
        "  reg expected;",
        "",
    ]
    for clock in clocks:
        lines.append(f"  always #5 {clock} = ~{clock};")
    lines += ["", "  initial begin"]
    for name in inputs:
        lines.append(f"    {name} = 0;")
    lines += ["    scan_en = 1;", "    test_mode = 1;"]
    for name in inputs:
        if name.endswith("rst_n"):
            lines.append(f"    {name} = 1;")
    for index, (flops, inverted) in enumerate(chains):
        lines.append(f"    length[{index}] = {len(flops)}; bits[{index}] = {pattern_bits[index]}; "
                     f"inverted[{index}] = {inverted}; compared[{index}] = 0; wrong[{index}] = 0;")
    lines += [
        "    lfsr = 32'h1d872b41;",
        "    for (chain = 0; chain < CHAINS; chain = chain + 1)",
        "      for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin",
        "        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};",
        "        pattern[chain][cycle] = lfsr[0];",
        "      end",
        "    for (chain = 0; chain < CHAINS; chain = chain + 1)",
        "      scan_in[chain] = pattern[chain][0];",
        "    for (cycle = 1; cycle < CYCLES; cycle = cycle + 1) begin",
        f"      @(negedge {clocks[0]});",
        "      for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "        if (cycle >= length[chain] && cycle - length[chain] < bits[chain]) begin",
        "          expected = pattern[chain][cycle - length[chain]] ^ inverted[chain];",
        "          compared[chain] = compared[chain] + 1;",
        "          if (scan_out[chain] !== expected) begin",
        "            if (wrong[chain] < 5)",
        "              $display(\"chain %0d cycle %0d: scan_out %b, expected %b\", chain, cycle, scan_out[chain], expected);",
        "            wrong[chain] = wrong[chain] + 1;",
        "          end",
        "        end",
        "        scan_in[chain] = pattern[chain][cycle];",
        "      end",
        "    end",
        "    failures = 0;",
        "    for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "      $display(\"chain %0d: %0d flops, %0s, %0d bits compared, %0d wrong\", chain, length[chain],",
        "               inverted[chain] ? \"inverting\" : \"not inverting\", compared[chain], wrong[chain]);",
        "      if (wrong[chain] != 0 || compared[chain] != bits[chain])",
        "        failures = failures + 1;",
        "    end",
        "    if (failures != 0) begin",
        "      $display(\"SCAN SHIFT FAIL\");",
        "      $fatal(1, \"%0d chains failed\", failures);",
        "    end",
        "    $display(\"SCAN SHIFT PASS\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--platform", required=True, help="the kit's platform folder, for its cell models")
parser.add_argument("--models", nargs="*", default=[], help="simulation models of the macros")
parser.add_argument("--clock", dest="clocks", action="append", required=True, help="clocks, all toggled in step")
parser.add_argument("--out", required=True)
args = parser.parse_args()

model_files, models = kit_models(args.platform)
netlist = Netlist(args.netlist, args.top)
netlist.index(output_pins(models))
for port in ("scan_in", "scan_out", "scan_en", "test_mode"):
    if port not in netlist.ports:
        sys.exit(f"scan_shift: {args.top} has no port {port}")
count = netlist.ports["scan_in"][1]
if count == 0 or netlist.ports["scan_out"][1] != count:
    sys.exit("scan_shift: scan_in and scan_out differ in width")

chains = [trace(netlist, index) for index in range(count)]
stitched = {name for flops, _ in chains for name in flops}
scan_flops = {name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)}
for index, (flops, inverted) in enumerate(chains):
    print(f"chain {index}: {len(flops)} flops, {'inverting' if inverted else 'not inverting'}")

# A flop whose clock and scan enable are tied off and whose output is open, such as an unused
# spare, holds no state and stays off the chains.
dead = dead_flops(netlist, models) - stitched
print(f"scan_shift: {len(stitched)} of {len(scan_flops)} scan flops on {count} chains, "
      f"{len(dead)} dead flops (clock and scan enable tied off, output open) set aside")
off_chain = sorted(scan_flops - stitched - dead)
if off_chain:
    sys.exit(f"scan_shift: {len(off_chain)} scan flops are on no chain, e.g. {off_chain[0]}")

out = Path(args.out)
files = simulation_copy(args.netlist, out, models)
bench = out / "scan_shift_tb.v"
bench.write_text(testbench(netlist, chains, args.clocks))
(out / "chains.json").write_text(json.dumps(
    [{"chain": index, "flops": len(flops), "inverted": bool(inverted), "first": flops[0], "last": flops[-1]}
     for index, (flops, inverted) in enumerate(chains)], indent=1))
file_list = [str(path) for path in model_files] + list(args.models) + [str(path) for path in files] + [str(bench)]
(out / "files.f").write_text("\n".join(file_list) + "\n")
print(f"scan_shift: testbench and file list in {out}")
