"""Flat structural netlists as written by the layout tools, read for the gate-level simulations."""

import re
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+)$", re.S)


class Netlist:
    def __init__(self, path, top):
        self.path = Path(path)
        text = self.path.read_text()
        body = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not body:
            raise SystemExit(f"netlist: no module {top} in {path}")
        self.top = top
        self.ports = {}
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        statements = body.group(1).split(";")
        for statement in statements[1:]:
            port = PORT.match(statement)
            if port:
                direction, _, high, low, names = port.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 0
                for name in names.split(","):
                    self.ports[name.strip()] = (direction, width, int(high or 0), int(low or 0))
                continue
            instance = INSTANCE.match(statement)
            if not instance or instance.group(1) in ("wire", "assign", "reg"):
                continue
            master, name, connections = instance.groups()
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(connections)}
            self.instances[name.strip()] = (master, pins)
        if not self.instances:
            raise SystemExit(f"netlist: no instances in {top} of {path}")

    def index(self, output_pins):
        """Driver and loads of each net; output_pins maps a master to its output pin names."""
        self.loads.clear()
        self.drivers.clear()
        for name, (master, pins) in self.instances.items():
            outputs = output_pins(master)
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in outputs:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def port_bits(self, direction):
        bits = []
        for name, (kind, width, high, low) in self.ports.items():
            if kind != direction:
                continue
            if width == 0:
                bits.append(name)
            else:
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        return bits


# Gate-level simulation of a netlist with the kit's cell models
#
# The kit models only the regular threshold, so cells of the other thresholds take the regular
# model, which has the same function. The models have no delays, so a register clocked a few
# buffers further down the tree would take its neighbour's new value in the same step; every
# register therefore gets a wrapper that delays its output by 10 ps.

MODEL_FILES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
REGISTER = re.compile(r"^(SDF|DFF)\w*_ASAP7_75t_R$")
WRAPPER_SUFFIX = "_unit_delay"


def kit_models(platform_dir):
    folder = Path(platform_dir) / "verilog" / "stdcell"
    files = []
    for group in MODEL_FILES:
        found = sorted(folder.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(found) != 1:
            raise SystemExit(f"netlist: expected one {group} model in {folder}, found {len(found)}")
        files.extend(found)
    ports = {}
    for path in files:
        for module, header, body in re.findall(r"\bmodule\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)\bendmodule", path.read_text(), re.S):
            outputs = set()
            for names in re.findall(r"^\s*output\s+(?:reg\s+)?([^;]+);", body, re.M):
                outputs.update(name.strip() for name in names.split(","))
            ports[module] = ([name.strip() for name in header.split(",")], outputs)
    return files, ports


def simulation_copy(netlist_path, folder, models):
    """Writes the netlist with regular-threshold cells and delayed registers; returns its files."""
    text = Path(netlist_path).read_text()
    text = re.sub(r"(\w+)_ASAP7_75t_(?:L|SL)(\s)", r"\1_ASAP7_75t_R\2", text)
    registers = sorted(set(master for master in re.findall(r"^\s*(\w+_ASAP7_75t_R)\s", text, re.M)
                           if REGISTER.match(master)))
    for master in registers:
        text = re.sub(r"^(\s*)" + master + r"(\s)", r"\g<1>" + master + WRAPPER_SUFFIX + r"\2", text, flags=re.M)
    wrappers = ["`timescale 1ns/1ps"]
    for master in registers:
        if master not in models:
            raise SystemExit(f"netlist: the kit has no model of {master}")
        pins, outputs = models[master]
        declarations = ", ".join(f"{'output' if pin in outputs else 'input'} {pin}" for pin in pins)
        wrappers.append(f"module {master}{WRAPPER_SUFFIX} ({declarations});")
        wrappers.extend(f"  wire {pin}_undelayed;" for pin in pins if pin in outputs)
        connections = ", ".join(f".{pin}({pin}_undelayed)" if pin in outputs else f".{pin}({pin})" for pin in pins)
        wrappers.append(f"  {master} register ({connections});")
        wrappers.extend(f"  assign #0.01 {pin} = {pin}_undelayed;" for pin in pins if pin in outputs)
        wrappers.append("endmodule")
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    netlist_copy = folder / "netlist.v"
    netlist_copy.write_text(text)
    wrapper_file = folder / "registers.v"
    wrapper_file.write_text("\n".join(wrappers) + "\n")
    return [netlist_copy, wrapper_file]


def output_pins(models):
    def outputs(master):
        master = re.sub(r"_ASAP7_75t_(?:L|SL)$", "_ASAP7_75t_R", master)
        return models[master][1] if master in models else set()
    return outputs
