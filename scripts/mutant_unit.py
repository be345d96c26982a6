"""Cuts a unit out of the top level: the named instances and wires of the top, as one module whose
ports are the nets that cross its edge."""

import argparse
import re
import sys
from pathlib import Path

DECLARATION = re.compile(
    r"^\s*(input|output|inout|wire)\s+(?:reg\s+|wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*([=,;)]|$)")
CONNECTION = re.compile(r"^\s*\.(\w+)\s*\(\s*(\w+)\s*\)\s*,?\s*$")


def header(text):
    """Ports of a module with an ANSI header: name to (direction, width)."""
    start = text.index("(", text.index("module"))
    depth = 0
    for index in range(start, len(text)):
        depth += {"(": 1, ")": -1}.get(text[index], 0)
        if depth == 0:
            break
    ports = {}
    for line in text[start:index].splitlines():
        match = DECLARATION.match(line)
        if match and match.group(1) != "wire":
            high, low = match.group(2), match.group(3)
            ports[match.group(4)] = (match.group(1), int(high) - int(low) + 1 if high else 1)
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top level's file")
    parser.add_argument("--modules", nargs="+", required=True, help="files of the kept instances' modules")
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--wires", nargs="*", default=[], help="wires of the top assigned where declared")
    parser.add_argument("--name", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    modules = {}
    for path in args.modules:
        text = Path(path).read_text()
        modules[re.search(r"module\s+(\w+)", text).group(1)] = header(text)

    top = Path(args.top).read_text()
    lines = top.splitlines()

    # widths of the top's nets
    widths = {}
    for line in lines:
        match = DECLARATION.match(line)
        if match:
            high, low = match.group(2), match.group(3)
            widths[match.group(4)] = int(high) - int(low) + 1 if high else 1

    body = []
    driven = {}
    read = {}

    # kept instances, copied as written
    for instance in args.instances:
        first = next((n for n, line in enumerate(lines) if re.match(rf"^\s*(\w+)\s+(?:#\(.*\)\s*)?{instance}\s*\(", line)), None)
        if first is None:
            sys.exit(f"mutant_unit: no instance {instance} in {args.top}")
        module = re.match(r"^\s*(\w+)", lines[first]).group(1)
        if module not in modules:
            sys.exit(f"mutant_unit: module {module} of {instance} not given")
        last = next(n for n in range(first, len(lines)) if re.match(r"^\s*\);", lines[n]))
        for line in lines[first + 1:last]:
            if not line.strip() or line.strip().startswith("//"):
                continue
            match = CONNECTION.match(line)
            if not match:
                sys.exit(f"mutant_unit: connection not a plain net: {line.strip()}")
            port, net = match.groups()
            direction, width = modules[module][port]
            if widths.get(net, width) != width:
                sys.exit(f"mutant_unit: {instance}.{port} is {width} bits, {net} is {widths[net]}")
            widths.setdefault(net, width)
            (driven if direction == "output" else read)[net] = width
        body += lines[first:last + 1] + [""]

    # kept wires, with the expression that the top assigns them
    for wire in args.wires:
        match = next((line for line in lines if re.match(rf"^\s*wire\s+(?:\[\d+:\d+\]\s+)?{wire}\s*=", line)), None)
        if match is None:
            sys.exit(f"mutant_unit: no assigned wire {wire} in {args.top}")
        expression = match.split("=", 1)[1].rsplit(";", 1)[0]
        driven[wire] = widths[wire]
        for name in re.findall(r"[A-Za-z_]\w*", re.sub(r"\d+'[bdhBDH][0-9a-fA-FxzXZ_]+", "", expression)):
            read[name] = widths[name]
        body.append(f"  assign {wire} = {expression.strip()};")

    inputs = [net for net in read if net not in driven]
    outputs = list(driven)

    def vector(width):
        return f"[{width - 1}:0] " if width > 1 else ""

    text = [f"module {args.name} ("]
    text += [f"  input  {vector(read[net])}{net}," for net in inputs]
    text += [f"  output {vector(driven[net])}{net}," for net in outputs]
    text[-1] = text[-1].rstrip(",")
    text += [");", ""] + body + ["", "endmodule", ""]
    Path(args.output).write_text("\n".join(text))


if __name__ == "__main__":
    main()
