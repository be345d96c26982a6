"""Copy of a final DEF or netlist in which one spare flop runs on the core clock and scan enable but
stays off every chain, as a metal ECO that forgot to stitch it would leave it. The scan checks must
fail on it, although its name is a spare's."""

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True, help="final DEF (.def) or netlist (.v)")
parser.add_argument("--output", required=True)
parser.add_argument("--flop", default="spare_g00_sdfhx1_0")
parser.add_argument("--clock", default="clk")
parser.add_argument("--enable", default="scan_en")
args = parser.parse_args()

text = Path(args.input).read_text()
flop = re.escape(args.flop)

if args.input.endswith(".v"):
    instance = re.compile(r"(\s" + flop + r"\s*\()(.*?)(\);)", re.S)
    match = instance.search(text)
    if not match:
        sys.exit(f"scan_live_spare: no instance {args.flop} in {args.input}")
    pins = re.sub(r"\.CLK\([^)]*\)", f".CLK({args.clock})", match.group(2))
    pins = re.sub(r"\.SE\([^)]*\)", f".SE({args.enable})", pins)
    text = text[:match.start(2)] + pins + text[match.end(2):]
else:
    nets = text.index("\nNETS ")
    for pin, net in (("CLK", args.clock), ("SE", args.enable)):
        term = f"( {args.flop} {pin} )"
        if text.count(term) != 1:
            sys.exit(f"scan_live_spare: {term} is not on exactly one net of {args.input}")
        text = text.replace(f" {term}", "")
        head = re.compile(r"\n\s*- " + re.escape(net) + r" ")
        match = head.search(text, nets)
        if not match:
            sys.exit(f"scan_live_spare: no net {net} in {args.input}")
        text = text[:match.end()] + term + " " + text[match.end():]

Path(args.output).parent.mkdir(parents=True, exist_ok=True)
Path(args.output).write_text(text)
print(f"scan_live_spare: {args.flop} on {args.clock} and {args.enable} in {args.output}")
