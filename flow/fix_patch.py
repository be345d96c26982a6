#!/usr/bin/env python3
"""Functional ECO: the logic that a new synthesis changed, rebuilt on the routed netlist.

We simulate both netlists on the same random values of every register, input port and macro
output, and compare what arrives at each register input, macro input, clock-gate enable and
output port. Where the new synthesis differs, its cone is copied back to the first nets whose
values the routed netlist already has, and the routed cells that no longer drive anything are
removed. The result is a Tcl script of database edits for the layout tool.

With --spares the patch is for metal layers only: every new gate must be of a master that the
spare cells have, new registers go onto spare flops, constants come from the spare groups' tie
cells, and no cell is removed (a cell left without loads only loses its output net).
"""

import argparse
import copy
import fnmatch
import gzip
import hashlib
import itertools
import random
import subprocess
import re
import sys
from collections import defaultdict, deque

WIDTH = 4096
MASK = (1 << WIDTH) - 1
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


# Liberty: cell functions, flip-flops, clock gates and the directions of macro pins
class Expression:
    TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([!()*&+|^'])|([01]))")

    def __init__(self, text):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match:
                raise ValueError(f"function '{text}': cannot read at {position}")
            self.tokens.append(match.group(0).strip())
            position = match.end()
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"function '{text}': trailing tokens")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_and()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_xor()
        while self.peek() in ("*", "&") or (self.peek() not in (None, "+", "|", ")", "^", "'")):
            if self.peek() in ("*", "&"):
                self.take()
            node = ("and", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_not()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_not())
        return node

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_not())
        node = self.parse_atom()
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def parse_atom(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None:
            raise ValueError("function ends early")
        return ("var", token)

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "var":
            return values[node[1]]
        if kind == "const":
            return MASK if node[1] else 0
        if kind == "not":
            return ~self.evaluate(values, node[1]) & MASK
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = {}
        self.buses = {}
        self.state = None
        self.clock_gate = False

    @property
    def kind(self):
        if self.clock_gate:
            return "gate"
        if self.state:
            return "register"
        if self.outputs and all(function is not None for function in self.outputs.values()):
            return "logic"
        return "macro"


def read_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable)\s*\(\s*([^)]*)\)\s*\{")
    attribute = re.compile(r'^\s*(direction|function|next_state|clock_gating_integrated_cell)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            stack = []
            cell = None
            for line in library:
                opened = group.match(line)
                if opened:
                    kind, argument = opened.groups()
                    argument = argument.strip().strip('"')
                    if kind == "cell":
                        cell = cells.setdefault(argument, Cell(argument))
                    stack.append([kind, argument, {}])
                    stack.extend([["other", "", {}]] * (line.count("{") - 1))
                else:
                    found = attribute.match(line)
                    if found and stack:
                        stack[-1][2][found.group(1)] = found.group(2).strip()
                    for _ in range(line.count("{")):
                        stack.append(["other", "", {}])
                for _ in range(line.count("}")):
                    if not stack:
                        break
                    kind, argument, attributes = stack.pop()
                    if cell is None:
                        continue
                    if kind in ("pin", "bus"):
                        inside_bus = any(frame[0] == "bus" for frame in stack)
                        direction = attributes.get("direction")
                        if kind == "bus":
                            cell.buses[argument] = direction
                        elif not inside_bus:
                            if direction == "output":
                                function = attributes.get("function")
                                cell.outputs[argument] = Expression(function) if function else None
                            elif direction == "input":
                                cell.inputs.add(argument)
                    elif kind == "ff":
                        first, second = [name.strip() for name in argument.split(",")]
                        cell.state = (first, second, Expression(attributes["next_state"]))
                    elif kind == "cell":
                        if "clock_gating_integrated_cell" in attributes:
                            cell.clock_gate = True
                        cell = None
    return cells


# Flat netlists
class Netlist:
    STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    PORT = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+)$", re.S)

    def __init__(self, path, top, cells):
        with open(path) as netlist:
            text = netlist.read()
        body = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not body:
            sys.exit(f"fix_patch: no module {top} in {path}")
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        for statement in body.group(1).split(";")[1:]:
            port = self.PORT.match(statement)
            if port:
                direction, high, low, names = port.groups()
                for name in names.split(","):
                    name = name.strip()
                    if high is None:
                        bits = [name]
                    else:
                        step = -1 if int(high) >= int(low) else 1
                        bits = [f"{name}[{index}]" for index in range(int(high), int(low) + step, step)]
                    (self.inputs if direction == "input" else self.outputs).extend(bits)
                continue
            instance = self.STATEMENT.match(statement)
            if not instance or instance.group(1) in ("wire", "assign", "reg", "module"):
                if statement.strip().startswith("assign"):
                    sys.exit(f"fix_patch: {path} has an assign statement, which this script does not read")
                continue
            master, name, connections = instance.groups()
            if master not in cells:
                sys.exit(f"fix_patch: {path}: {master} of {name} is in no Liberty file given")
            self.instances[name.strip()] = (master, self.connections(connections, cells[master]))
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = cells[master]
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.is_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def is_output(cell, pin):
        if pin in cell.outputs:
            return True
        bus = pin.split("[")[0]
        return cell.buses.get(bus) == "output"

    @staticmethod
    def net_name(text):
        text = text.strip()
        if not text:
            return None
        if text.startswith("\\"):
            return text.split()[0]
        return text

    def connections(self, text, cell):
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()]*?)\s*\)", text, re.S):
            value = value.strip()
            if value.startswith("{"):
                items = [self.net_name(item) for item in value[1:-1].split(",")]
                for index, net in enumerate(items):
                    pins[f"{pin}[{len(items) - 1 - index}]"] = net
            else:
                pins[pin] = self.net_name(value)
        return pins


def register_name(instance):
    return REGISTER_SUFFIX.sub("", instance.lstrip("\\").rstrip())


INDEX = re.compile(r"^(.*)\[(\d+)\]$")
QUARTER = WIDTH // 4
SHARED = {}


def shared_bits(index):
    """Patterns common to every bit of this index, so that wide compares see equal words too"""
    if index not in SHARED:
        SHARED[index] = random_value_plain(f"shared:{index}", QUARTER)
    return SHARED[index]


SALT = ""


def random_value_plain(key, width=WIDTH):
    seed = int.from_bytes(hashlib.sha256((SALT + key).encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(width)


def random_value(key):
    """A quarter of the patterns give every bit of one index the same value, a quarter the same
    value with a few bits flipped, and the rest are random. Random values alone almost never
    make two wide words equal, so nets such as a range compare would all read as constant."""
    match = INDEX.match(key)
    if not match:
        return random_value_plain(key)
    index = int(match.group(2))
    shared = shared_bits(index)
    noise = random_value_plain("noise:" + key, QUARTER) & random_value_plain("noise2:" + key, QUARTER) \
        & random_value_plain("noise3:" + key, QUARTER)
    rest = random_value_plain(key, WIDTH - 2 * QUARTER)
    return shared | ((shared ^ noise) << QUARTER) | (rest << (2 * QUARTER))


def simulate(netlist, cells, held=None):
    """Values of every net. Registers, input ports and macro outputs take values keyed by name;
    registers named in held take the value given there."""
    values = {}
    for port in netlist.inputs:
        values[port] = random_value("port:" + port)
    values["1'b0"] = 0
    values["1'b1"] = MASK
    logic = []
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        kind = cell.kind
        if kind == "register":
            value = random_value("register:" + register_name(name))
            if held and register_name(name) in held:
                value = held[register_name(name)]
            first, second, next_state = cell.state
            inputs = {pin: 0 for pin in cell.inputs}
            inputs["D"] = value
            state = {first: next_state.evaluate(inputs)}
            state[second] = ~state[first] & MASK
            for pin, function in cell.outputs.items():
                if pins.get(pin):
                    values[pins[pin]] = function.evaluate(state)
        elif kind in ("macro", "gate"):
            for pin, net in pins.items():
                if net and Netlist.is_output(cell, pin):
                    values[net] = random_value(f"output:{name.lstrip(chr(92)).rstrip()}/{pin}")
        else:
            logic.append(name)
    pending = {}
    ready = []
    waiting = defaultdict(list)
    for name in logic:
        master, pins = netlist.instances[name]
        nets = set(net for pin, net in pins.items() if pin in cells[master].inputs and net)
        pending[name] = 0
        for net in nets:
            if net not in values:
                pending[name] += 1
                waiting[net].append(name)
        if pending[name] == 0:
            ready.append(name)
    evaluated = 0
    while ready:
        name = ready.pop()
        master, pins = netlist.instances[name]
        cell = cells[master]
        inputs = {pin: values[net] for pin, net in pins.items() if pin in cell.inputs and net}
        for pin in cell.inputs:
            inputs.setdefault(pin, 0)
        for pin, function in cell.outputs.items():
            net = pins.get(pin)
            if net:
                values[net] = function.evaluate(inputs)
                for load in waiting.pop(net, []):
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
        evaluated += 1
    if evaluated != len(pending):
        stuck = [name for name, count in pending.items() if count > 0][:5]
        sys.exit(f"fix_patch: {netlist.path}: {len(pending) - evaluated} cells not evaluated "
                 f"(a loop or an undriven net), for example {stuck}")
    return values


def endpoints(netlist, cells):
    """{key: net} of every register input, clock-gate input, macro input and output port"""
    found = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        kind = cell.kind
        if kind == "register":
            found["register:" + register_name(name)] = ((name, "D"), pins.get("D"))
        elif kind in ("gate", "macro"):
            for pin, net in pins.items():
                if not Netlist.is_output(cell, pin) and pin not in ("CLK", "clk"):
                    found[f"pin:{name.lstrip(chr(92)).rstrip()}/{pin}"] = ((name, pin), net)
    for port in netlist.outputs:
        found["port:" + port] = (None, port)
    return found


INVERTER = "INVx1_ASAP7_75t_R"
TIE_LOW = ("TIELOx1_ASAP7_75t_R", "L")
TIE_HIGH = ("TIEHIx1_ASAP7_75t_R", "H")
# Gates of the rectifications. A metal-only patch takes the spares' masters instead, and gives up
# the recipes that no spare can build.
GATES = {"inv": INVERTER, "and": "AND2x2_ASAP7_75t_R", "or": "OR2x2_ASAP7_75t_R",
         "and2": "AND2x2_ASAP7_75t_R", "or2": "OR2x2_ASAP7_75t_R",
         "and3": "AND3x1_ASAP7_75t_R", "or3": "OR3x1_ASAP7_75t_R",
         "and4": "AND4x1_ASAP7_75t_R", "or4": "OR4x1_ASAP7_75t_R"}
RECIPE_GATES = {"and_not": ["inv", "and"]}
POOL_LIMIT = 600
CANDIDATES = 120
PROOF_LIMIT = 800
SITE_PROOFS = 12


def evaluate(cells, master, inputs):
    cell = cells[master]
    values = {pin: inputs.get(pin, 0) for pin in cell.inputs}
    return {pin: function.evaluate(values) for pin, function in cell.outputs.items()}


def greedy_cover(candidates, remaining, kind, first=None):
    """Up to four nets whose AND is 0 wherever the new net must be 0 (or, given complements,
    whose OR is 1 wherever it must be 1), each taken for the most it clears"""
    chosen = []
    if first is not None:
        chosen.append(first[0])
        remaining &= first[1]
    while remaining and len(chosen) < 4:
        best = None
        for other, value in candidates:
            if other in chosen:
                continue
            left = remaining & value
            if best is None or bin(left).count("1") < best[1]:
                best = (other, bin(left).count("1"), left)
        if best is None or best[2] == remaining:
            return None
        chosen.append(best[0])
        remaining = best[2]
    if remaining or len(chosen) < 2:
        return None
    return (1, (f"{kind}{len(chosen)}", *chosen))


def tie_off(routed, cells, values, new, root, new_net, prefix, added, new_nets, rewired, check, cone,
            topological, target):
    """Rectify by tying some of the cone's pins that read one net to a constant: a term that the
    change removes often enters the old cone through several gates (ABC factors a | b & c into
    (a | b) & (a | c))."""
    readers = defaultdict(list)
    for net in cone:
        driver = routed.driver.get(net)
        if driver is None:
            continue
        master, pins = routed.instances[driver[0]]
        if cells[master].kind != "logic":
            continue
        for pin, other in pins.items():
            if pin in cells[master].inputs and other:
                readers[other].append((driver[0], pin))

    # a net and its complement (a register's output and an inverter of it) form one group, whose
    # pins are tied to opposite values
    groups = defaultdict(list)
    for net, pins in readers.items():
        value = values.get(net)
        if value is None:
            continue
        key = min(value, ~value & MASK)
        groups[key].extend((name, pin, value != key) for name, pin in pins)

    def root_value(tied, constant, known):
        local = {}
        for net in topological:
            driver = routed.driver.get(net)
            if driver is None or net not in cone:
                continue
            master, pins = routed.instances[driver[0]]
            if cells[master].kind != "logic":
                continue
            inputs = {p: ((constant ^ MASK if tied[(driver[0], p)] else constant) if (driver[0], p) in tied
                          else local.get(other, known.get(other, 0)))
                      for p, other in pins.items() if p in cells[master].inputs and other}
            outputs = evaluate(cells, master, inputs)
            for p, other in pins.items():
                if p in outputs and other:
                    local[other] = outputs[p]
        return local[root]

    check_values, check_target = check
    trials = 0
    for key, pins in sorted(groups.items(), key=lambda item: len(item[1])):
        if len(pins) > 6:
            continue
        for size in range(1, len(pins) + 1):
            for subset in itertools.combinations(pins, size):
                tied = {(name, pin): inverted for name, pin, inverted in subset}
                for constant in (0, MASK):
                    if root_value(tied, constant, values) != target:
                        continue
                    if root_value(tied, constant, check_values) != check_target:
                        continue
                    trials += 1
                    if trials > PROOF_LIMIT:
                        return False
                    overrides = {}
                    for name, pin in tied:
                        master, cell_pins = routed.instances[name]
                        output = [p for p in cells[master].outputs if cell_pins.get(p) in cone][0]

                        def write(cones, overrides, name=name, master=master, cell_pins=cell_pins,
                                  output=output):
                            inputs = {}
                            for p, other in cell_pins.items():
                                if p not in cells[master].inputs or not other:
                                    continue
                                if (name, p) in tied:
                                    inputs[p] = "true" if bool(constant) != tied[(name, p)] else "false"
                                else:
                                    inputs[p] = cones.net(other, overrides)
                            for p in cells[master].inputs:
                                inputs.setdefault(p, "false")
                            result = f"{cones.tag}t{len(cones.names)}"
                            cones.lines.append(f"(define-fun {result} () Bool "
                                               f"{cones.expression(cells[master].outputs[output].tree, inputs)})")
                            return result
                        overrides[cell_pins[output]] = write
                    if not prove_equal(routed, new, cells, root, new_net, overrides):
                        continue
                    ties = {}
                    for name, pin in sorted(tied):
                        level = constant ^ MASK if tied[(name, pin)] else constant
                        if level not in ties:
                            ties[level] = f"{prefix}_net_{len(new_nets)}"
                            new_nets.append(ties[level])
                            master, output = TIE_HIGH if level else TIE_LOW
                            added.append((f"{prefix}_cell_{len(added)}", master, {output: ties[level]}))
                            values[ties[level]] = level
                            check_values[ties[level]] = level
                        rewired.append((name, pin, routed.instances[name][1][pin], ties[level]))
                    return True
    return False


def resubstitute(routed, cells, values, new, new_values, by_value, root, endpoint, new_net, prefix, added,
                 new_nets, rewired, check):
    """Rectify one endpoint by replacing one net of its old fanout-free cone with a net that it
    already has, or with one new two-input gate (and at most one inverter) over nets that the
    routed netlist has. Returns False where no such net is found."""
    target = new_values[new_net]

    # fanout-free cone of the endpoint's net, in topological order
    cone = {root}
    order = []
    stack = deque([root])
    while stack:
        net = stack.popleft()
        order.append(net)
        driver = routed.driver.get(net)
        if driver is None:
            continue
        master, pins = routed.instances[driver[0]]
        if cells[master].kind != "logic":
            continue
        for pin, other in pins.items():
            if pin not in cells[master].inputs or not other or other in cone or other not in routed.driver:
                continue
            loads = routed.loads.get(other, [])
            if len(cone) < 400 and loads and all(
                    load[0] != "new" and any(routed.instances[load[0]][1].get(out) in cone
                                             for out in cells[routed.instances[load[0]][0]].outputs)
                    for load in loads):
                cone.add(other)
                stack.append(other)
    rank = {net: index for index, net in enumerate(order)}

    # fanins ahead of their fanouts
    topological = []
    done = set()
    for start in order:
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in done:
                continue
            if expanded:
                done.add(net)
                topological.append(net)
                continue
            stack.append((net, True))
            driver = routed.driver.get(net)
            if driver:
                master, pins = routed.instances[driver[0]]
                if cells[master].kind == "logic":
                    stack.extend((other, False) for pin, other in pins.items()
                                 if pin in cells[master].inputs and other in cone and other not in done)

    # divisors: nets of the old cone further out, and nets of the routed netlist that the new
    # cone reaches first
    pool = {}
    seen = set()
    stack = deque([root])
    while stack and len(seen) < POOL_LIMIT:
        net = stack.popleft()
        if net in seen:
            continue
        seen.add(net)
        pool[net] = values[net]
        driver = routed.driver.get(net)
        if driver is None:
            continue
        master, pins = routed.instances[driver[0]]
        if cells[master].kind == "logic":
            stack.extend(other for pin, other in pins.items() if pin in cells[master].inputs and other)
    seen = set()
    stack = deque([new_net])
    while stack and len(seen) < POOL_LIMIT:
        net = stack.popleft()
        if net in seen:
            continue
        seen.add(net)
        value = new_values[net]
        if value in by_value:
            pool[by_value[value]] = value
            continue
        driver = new.driver.get(net)
        if driver is None:
            continue
        master, pins = new.instances[driver[0]]
        if cells[master].kind == "logic":
            stack.extend(other for pin, other in pins.items() if pin in cells[master].inputs and other)

    def fanout_in_cone(start):
        reached = {start}
        for net in topological:
            if net in reached:
                continue
            driver = routed.driver.get(net)
            if driver and any(other in reached for pin, other in routed.instances[driver[0]][1].items()
                              if pin in cells[routed.instances[driver[0]][0]].inputs):
                reached.add(net)
        return reached

    def forced(start, value, known):
        if isinstance(start, tuple):
            # one input pin of a cell, the rest of the cell as it is
            name, forced_pin = start
            master, pins = routed.instances[name]
            inputs = {p: (value if p == forced_pin else known.get(other, 0)) for p, other in pins.items()
                      if p in cells[master].inputs and other}
            outputs = evaluate(cells, master, inputs)
            local = {pins[p]: outputs[p] for p in outputs if pins.get(p)}
            start = pins[routed_output(name)]
        else:
            local = {start: value}
        for net in topological:
            if net == start or net not in fanout:
                continue
            name, pin = routed.driver[net]
            master, pins = routed.instances[name]
            inputs = {p: local.get(other, known.get(other, 0)) for p, other in pins.items()
                      if p in cells[master].inputs and other}
            outputs = evaluate(cells, master, inputs)
            for p, other in pins.items():
                if p in outputs and other:
                    local[other] = outputs[p]
        return local[root]

    def recipe_value(recipe, known):
        kind, names = recipe[0], recipe[1:]
        inputs = [known[name] for name in names]
        if kind in ("const0", "const1"):
            return MASK if kind == "const1" else 0
        if kind == "net":
            return inputs[0]
        if kind == "inv":
            return ~inputs[0] & MASK
        if kind == "and_not":
            return inputs[0] & ~inputs[1] & MASK
        result = inputs[0]
        for value in inputs[1:]:
            result = result & value if kind.startswith("and") else result | value
        return result

    def candidates(net, divisors, need_one, need_zero):
        for cost, recipe in all_candidates(net, divisors, need_one, need_zero):
            kind = recipe[0]
            if kind in ("const0", "const1", "net") or all(gate in GATES for gate in RECIPE_GATES.get(kind, [kind])):
                yield cost, recipe

    def all_candidates(net, divisors, need_one, need_zero):
        care = need_one | need_zero
        # a term that is no longer wanted: the pin or net tied off
        if not need_one:
            yield 1, ("const0",)
        if not need_zero:
            yield 1, ("const1",)
        for other, value in divisors:
            if other != net and (value & care) == need_one:
                yield 0, ("net", other)
        covers = [(other, value) for other, value in divisors if not (need_one & ~value)]
        avoids = [(other, value) for other, value in divisors if not (need_zero & value)]
        found = 0
        for first in range(len(covers)):
            for second in range(first + 1, len(covers)):
                if not ((covers[first][1] & covers[second][1]) & need_zero):
                    yield 1, ("and", covers[first][0], covers[second][0])
                    found += 1
                    if found > 20:
                        break
            if found > 20:
                break
        found = 0
        for first in range(len(avoids)):
            for second in range(first + 1, len(avoids)):
                if not (need_one & ~(avoids[first][1] | avoids[second][1])):
                    yield 1, ("or", avoids[first][0], avoids[second][0])
                    found += 1
                    if found > 20:
                        break
            if found > 20:
                break
        complements = [(other, ~value & MASK) for other, value in avoids]
        for choice in (greedy_cover(covers, need_zero, "and"), greedy_cover(complements, need_one, "or")):
            if choice:
                yield choice
        # The same from every possible first net, since the largest first step can lead astray
        for start in covers[:40]:
            choice = greedy_cover(covers, need_zero, "and", start)
            if choice:
                yield choice
        for start in complements[:40]:
            choice = greedy_cover(complements, need_one, "or", start)
            if choice:
                yield choice
        for other, value in divisors:
            if (~value & care) == need_one:
                yield 1, ("inv", other)
        inverted_covers = [(other, value) for other, value in divisors if not (need_one & value)]
        found = 0
        for plain, plain_value in covers:
            for inverted, inverted_value in inverted_covers:
                if plain != inverted and not ((plain_value & ~inverted_value) & need_zero):
                    yield 2, ("and_not", plain, inverted)
                    found += 1
                    if found > 20:
                        return

    def recipe_term(recipe):
        def write(cones, overrides):
            kind, names = recipe[0], [cones.net(other, {}) for other in recipe[1:]]
            if kind in ("const0", "const1"):
                return "true" if kind == "const1" else "false"
            if kind == "net":
                return names[0]
            if kind == "inv":
                term = f"(not {names[0]})"
            elif kind == "and_not":
                term = f"(and {names[0]} (not {names[1]}))"
            else:
                term = f"({'and' if kind.startswith('and') else 'or'} {' '.join(names)})"
            name = f"{cones.tag}r{len(cones.names)}"
            cones.lines.append(f"(define-fun {name} () Bool {term})")
            return name
        return write

    def routed_output(name):
        master, pins = routed.instances[name]
        return [p for p in cells[master].outputs if pins.get(p) in cone][0]

    def pin_override(name, forced_pin, recipe):
        master, pins = routed.instances[name]
        output = routed_output(name)
        term = recipe_term(recipe)

        def write(cones, overrides):
            inputs = {p: (term(cones, overrides) if p == forced_pin else cones.net(other, {}))
                      for p, other in pins.items() if p in cells[master].inputs and other}
            for p in cells[master].inputs:
                inputs.setdefault(p, "false")
            result = f"{cones.tag}p{len(cones.names)}"
            cones.lines.append(f"(define-fun {result} () Bool "
                               f"{cones.expression(cells[master].outputs[output].tree, inputs)})")
            return result
        return pins[output], write

    # candidate places: nets of the cone, then single input pins of its cells
    sites = []
    for net in order[:CANDIDATES]:
        sites.append(net)
        driver = routed.driver.get(net)
        if driver and cells[routed.instances[driver[0]][0]].kind == "logic":
            master, pins = routed.instances[driver[0]]
            if sum(1 for p in cells[master].outputs if pins.get(p)) == 1:
                sites.extend((driver[0], p) for p in sorted(cells[master].inputs) if pins.get(p))

    check_values, check_target = check
    proofs = [0]
    best = None
    for net in sites:
        if isinstance(net, tuple):
            fanout = fanout_in_cone(routed.instances[net[0]][1][routed_output(net[0])])
            zero, one = forced(net, 0, values), forced(net, MASK, values)
        else:
            fanout = fanout_in_cone(net)
        if isinstance(net, tuple):
            pass
        elif net == root:
            zero, one = 0, MASK
        else:
            zero, one = forced(net, 0, values), forced(net, MASK, values)
        same_zero = ~(zero ^ target) & MASK
        same_one = ~(one ^ target) & MASK
        if ~(same_zero | same_one) & MASK:
            continue
        need_one = same_one & ~same_zero & MASK
        need_zero = same_zero & ~same_one & MASK
        divisors = [(other, value) for other, value in pool.items()
                    if (other not in fanout or other == net) and other in check_values]
        # the cells that die with this net: the cone behind it
        dying = sum(1 for other in order if rank[other] > rank[net] and other not in fanout
                    and routed.driver.get(other)) if net != root and not isinstance(net, tuple) else 0
        site_proofs = 0
        for cost, recipe in candidates(net, divisors, need_one, need_zero):
            if best is not None and cost + dying >= best[0] or site_proofs >= SITE_PROOFS:
                break
            # each choice must hold on values that it was not found on, and then be proved
            replacement = recipe_value(recipe, check_values)
            result = replacement if net == root else forced(net, replacement, check_values)
            if result != check_target:
                continue
            proofs[0] += 1
            site_proofs += 1
            if proofs[0] > PROOF_LIMIT:
                break
            if isinstance(net, tuple):
                overridden, write = pin_override(net[0], net[1], recipe)
                overrides = {overridden: write}
            else:
                overrides = {net: recipe_term(recipe)}
            if not prove_equal(routed, new, cells, root, new_net, overrides):
                continue
            best = (cost + dying, net, recipe)
            break
        if best and best[0] <= 1 or proofs[0] > PROOF_LIMIT:
            break
    if best is None:
        return tie_off(routed, cells, values, new, root, new_net, prefix, added, new_nets, rewired, check,
                       cone, topological, target)

    _, net, recipe = best

    def new_gate(master, inputs):
        output = f"{prefix}_net_{len(new_nets)}"
        new_nets.append(output)
        connections = dict(inputs)
        connections["Y"] = output
        added.append((f"{prefix}_cell_{len(added)}", master, connections))
        values[output] = evaluate(cells, master, {pin: values[other] for pin, other in inputs.items()})["Y"]
        check[0][output] = evaluate(cells, master, {pin: check[0][other] for pin, other in inputs.items()})["Y"]
        return output

    kind = recipe[0]
    if kind in ("const0", "const1"):
        output = f"{prefix}_net_{len(new_nets)}"
        new_nets.append(output)
        master, pin = (TIE_LOW if kind == "const0" else TIE_HIGH)
        added.append((f"{prefix}_cell_{len(added)}", master, {pin: output}))
        values[output] = 0 if kind == "const0" else MASK
        check[0][output] = values[output]
        replacement = output
    elif kind == "net":
        replacement = recipe[1]
    elif kind == "inv":
        replacement = new_gate(GATES["inv"], {"A": recipe[1]})
    elif kind == "and_not":
        inverted = new_gate(GATES["inv"], {"A": recipe[2]})
        replacement = new_gate(GATES["and"], {"A": recipe[1], "B": inverted})
    else:
        replacement = new_gate(GATES[kind], dict(zip("ABCD", recipe[1:])))
    if isinstance(net, tuple):
        rewired.append((net[0], net[1], routed.instances[net[0]][1][net[1]], replacement))
    elif net == root:
        rewired.append((endpoint[0], endpoint[1], root, replacement))
    else:
        for load in list(routed.loads[net]):
            rewired.append((load[0], load[1], net, replacement))
    return True


# Formal check of one endpoint with the SMT solver: the logic cone of a net in each netlist,
# down to registers, input ports and macro outputs, shared by name.
class Cones:
    def __init__(self, netlist, cells, tag):
        self.netlist = netlist
        self.cells = cells
        self.tag = tag
        self.names = {}
        self.lines = []
        self.leaves = {}

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = f"l{len(self.leaves)}"
        return self.leaves[key]

    def expression(self, node, pins):
        kind = node[0]
        if kind == "var":
            return pins[node[1]]
        if kind == "const":
            return "true" if node[1] else "false"
        if kind == "not":
            return f"(not {self.expression(node[1], pins)})"
        operator = {"and": "and", "or": "or", "xor": "xor"}[kind]
        return f"({operator} {self.expression(node[1], pins)} {self.expression(node[2], pins)})"

    def net(self, net, overrides):
        """SMT name of a net; overrides maps a net to a function that writes its own term"""
        if net in overrides:
            key = ("override", net)
            if key not in self.names:
                self.names[key] = overrides[net](self, overrides)
            return self.names[key]
        if net in self.names:
            return self.names[net]
        if net in ("1'b0", "1'b1"):
            return "true" if net == "1'b1" else "false"
        driver = self.netlist.driver.get(net)
        if driver is None:
            name = self.leaf("port:" + net)
            self.names[net] = name
            return name
        instance, pin = driver
        master, pins = self.netlist.instances[instance]
        cell = self.cells[master]
        kind = cell.kind
        if kind == "register":
            state = self.leaf("register:" + register_name(instance))
            first, second, next_state = cell.state
            # the state as the register's value: QN-type registers hold its complement
            probe = {p: 0 for p in cell.inputs}
            probe["D"] = MASK
            first_value = "true" if next_state.evaluate(probe) else "false"
            first_term = state if first_value == "true" else f"(not {state})"
            terms = {first: first_term, second: f"(not {first_term})"}
            name = f"{self.tag}{len(self.names)}"
            self.lines.append(f"(define-fun {name} () Bool {self.expression(cell.outputs[pin].tree, terms)})")
            self.names[net] = name
            return name
        if kind in ("macro", "gate"):
            name = self.leaf(f"output:{instance.lstrip(chr(92)).rstrip()}/{pin}")
            self.names[net] = name
            return name
        # logic, its inputs first, without recursion
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.names or current in overrides and ("override", current) in self.names:
                stack.pop()
                continue
            if current in overrides:
                self.net(current, overrides)
                stack.pop()
                continue
            current_driver = self.netlist.driver.get(current)
            if current_driver is None or self.cells[self.netlist.instances[current_driver[0]][0]].kind != "logic":
                self.net(current, overrides)
                stack.pop()
                continue
            current_master, current_pins = self.netlist.instances[current_driver[0]]
            missing = [other for p, other in current_pins.items()
                       if p in self.cells[current_master].inputs and other
                       and other not in self.names and not (other in overrides and ("override", other) in self.names)]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            inputs = {p: (self.names[("override", other)] if other in overrides else self.names[other])
                      if other else "false"
                      for p, other in current_pins.items() if p in self.cells[current_master].inputs}
            for p in self.cells[current_master].inputs:
                inputs.setdefault(p, "false")
            function = self.cells[current_master].outputs[current_driver[1]]
            name = f"{self.tag}{len(self.names)}"
            self.lines.append(f"(define-fun {name} () Bool {self.expression(function.tree, inputs)})")
            self.names[current] = name
        return self.names[net] if net not in overrides else self.names[("override", net)]


def prove_equal(routed, new, cells, routed_net, new_net, overrides=None):
    """True when the solver shows the two nets equal for every value of the shared leaves"""
    left = Cones(routed, cells, "a")
    right = Cones(new, cells, "b")
    right.leaves = left.leaves
    left_name = left.net(routed_net, overrides or {})
    right_name = right.net(new_net, {})
    text = [f"(declare-const {name} Bool)" for name in left.leaves.values()]
    text += left.lines + right.lines
    text += [f"(assert (not (= {left_name} {right_name})))", "(check-sat)"]
    result = subprocess.run(["z3", "-in", "-T:120"], input="\n".join(text), capture_output=True, text=True)
    answer = result.stdout.strip().splitlines()[:1]
    if answer == ["unsat"]:
        return True
    if answer == ["sat"]:
        return False
    sys.exit(f"fix_patch: the solver gave no answer ({result.stdout.strip()[:80]} {result.stderr.strip()[:80]})")


def add_cells(netlist, cells, new_cells):
    """New cells joined to a working netlist, as drivers and loads of their nets."""
    for name, master, connections in new_cells:
        netlist.instances[name] = (master, dict(connections))
        for cell_pin, cell_net in connections.items():
            if cell_pin in cells[master].outputs:
                netlist.driver[cell_net] = (name, cell_pin)
            else:
                netlist.loads[cell_net].append((name, cell_pin))


def endpoint_net(netlist, end):
    place, net = end
    if place is None:
        return net
    return netlist.instances[place[0]][1][place[1]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist of the new synthesis")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--ignore-ports", nargs="*", default=[],
                        help="output ports that only the routed netlist drives (scan)")
    parser.add_argument("--prefix", default="fix")
    parser.add_argument("--spares", help="name pattern of the routed netlist's spare cells, for a metal-only patch")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # Rectifications and cuts are proved before they are taken, and each endpoint again once it
    # is built. An endpoint that still fails is copied from the new netlist on a second pass.
    copies = set()
    for attempt in range(2):
        wrong = build_patch(args, copies)
        if not wrong:
            return
        copies |= set(wrong)
        print(f"fix_patch: {', '.join(wrong)} fail their proof; copying their cones instead")
    sys.exit(f"fix_patch: the patched netlist still differs at {len(wrong)} endpoints, for example {wrong[:5]}")


def tie_level(cell):
    """0 or 1 for a tie cell, else None"""
    if cell.inputs or cell.kind != "logic" or len(cell.outputs) != 1:
        return None
    value = next(iter(cell.outputs.values())).evaluate({})
    return 1 if value else 0


def spare_gates(spare_masters, cells):
    """The metal gate table: for each recipe, the first spare master of its function"""
    tables = {"inv": (["A"], lambda a: ~a[0] & MASK), "and": (["A", "B"], lambda a: a[0] & a[1]),
              "or": (["A", "B"], lambda a: a[0] | a[1])}
    probes = [0xAAAA, 0xCCCC]
    gates = {}
    for kind, (pins, function) in tables.items():
        for master in sorted(spare_masters):
            cell = cells[master]
            if cell.kind != "logic" or sorted(cell.inputs) != pins or list(cell.outputs) != ["Y"]:
                continue
            result = cell.outputs["Y"].evaluate(dict(zip(pins, probes))) & 0xFFFF
            if result == function(probes) & 0xFFFF:
                gates[kind] = master
                break
    if "and" in gates:
        gates["and2"] = gates["and"]
    if "or" in gates:
        gates["or2"] = gates["or"]
    return gates


def spare_flop(spare_masters, cells):
    """The spare register that stands for a plain D flop with QN: D and QN, scan off at 0"""
    for master in sorted(spare_masters):
        cell = cells[master]
        if cell.kind != "register" or "D" not in cell.inputs or "QN" not in cell.outputs:
            continue
        first, second, next_state = cell.state
        outputs = []
        for data in (0, MASK):
            probe = {pin: 0 for pin in cell.inputs}
            probe["D"] = data
            state = next_state.evaluate(probe)
            outputs.append(cell.outputs["QN"].evaluate({first: state, second: ~state & MASK}))
        if outputs == [MASK, 0]:
            return master
    return None


def clock_source(new, cells, name):
    """("port", NAME) or ("gate", INSTANCE) that clocks a register of the new netlist, through
    buffers and inverters"""
    net = new.instances[name][1].get("CLK")
    for _ in range(64):
        if net is None:
            break
        driver = new.driver.get(net)
        if driver is None:
            return ("port", net) if net in new.inputs else None
        master, pins = new.instances[driver[0]]
        cell = cells[master]
        if cell.kind == "gate":
            return ("gate", driver[0].lstrip("\\").rstrip())
        if cell.kind != "logic" or len(cell.inputs) != 1:
            break
        net = pins.get(next(iter(cell.inputs)))
    return None


def build_patch(args, copies):
    cells = read_liberty(args.liberty)
    routed = Netlist(args.routed, args.top, cells)
    new = Netlist(args.new, args.top, cells)
    metal = bool(args.spares)
    spare_masters = set()
    flop_master = None
    if metal:
        spares = [name for name in routed.instances if fnmatch.fnmatchcase(name.lstrip("\\").rstrip(), args.spares)]
        if not spares:
            sys.exit(f"fix_patch: no instance of {args.routed} matches the spare pattern {args.spares}")
        spare_masters = {routed.instances[name][0] for name in spares}
        GATES.clear()
        GATES.update(spare_gates(spare_masters, cells))
        flop_master = spare_flop(spare_masters, cells)
    global SALT
    SALT = ""
    SHARED.clear()
    routed_values = simulate(routed, cells)
    new_values = simulate(new, cells)
    # a second set of values, on which each rectification is checked before it is taken
    SALT = "check:"
    SHARED.clear()
    routed_check = simulate(routed, cells)
    new_check = simulate(new, cells)
    SALT = ""
    SHARED.clear()

    # endpoints whose values differ
    routed_ends = endpoints(routed, cells)
    new_ends = endpoints(new, cells)
    missing = sorted(set(new_ends) - set(routed_ends))
    new_registers = {}
    if metal:
        new_registers = {key: place[0] for key, (place, net) in new_ends.items()
                         if key in missing and key.startswith("register:")}
        missing = [key for key in missing if key not in new_registers]
        if new_registers and flop_master is None:
            sys.exit("fix_patch: the patch has new registers, and no spare is a D flop with QN")
    if missing:
        sys.exit(f"fix_patch: the new synthesis has endpoints that the routed netlist lacks: {missing[:10]}")
    changed = []
    ignored = tuple("port:" + port for port in args.ignore_ports)
    for key, (place, net) in sorted(new_ends.items()):
        if key.startswith(ignored) or key in new_registers:
            continue
        routed_place, routed_net = routed_ends[key]
        if net is None or routed_net is None:
            if net != routed_net:
                sys.exit(f"fix_patch: {key} is connected in one netlist only")
            continue
        if new_values[net] != routed_values[routed_net]:
            if routed_place is None:
                sys.exit(f"fix_patch: output port {key} changes, which this script does not patch")
            changed.append((key, routed_place, routed_net, net))

    # nets of the routed netlist by value, clock nets left out
    clock_nets = set()
    for name, (master, pins) in routed.instances.items():
        for pin, net in pins.items():
            if pin in ("CLK", "clk", "GCLK") and net:
                clock_nets.add(net)
    # A net that reads constant matches only where a tie cell drives it: rare events, such as a
    # wide compare that random values never meet, must not stand for a constant.
    # Where several nets share a value, a register, port or macro output stands first, since a
    # logic net may equal it only on the values simulated.
    by_value = {}
    for net, value in sorted(routed_values.items(), key=lambda item: (
            routed.driver.get(item[0]) is not None
            and cells[routed.instances[routed.driver[item[0]][0]][0]].kind == "logic", item[0])):
        if net in clock_nets or net.startswith("1'b"):
            continue
        if value in (0, MASK):
            driver = routed.driver.get(net)
            if driver is None or cells[routed.instances[driver[0]][0]].inputs or metal:
                continue
        by_value.setdefault(value, net)

    # A metal-only patch adds long wires to the nets that it reads, so of a signal and the buffered
    # copies that repair made it reads the copy with the strongest driver, which the added wire
    # slows the least.
    if metal:
        def drive(net):
            driver = routed.driver.get(net)
            if driver is None:
                return 0
            found = re.search(r"x(\d+)", routed.instances[driver[0]][0])
            return int(found.group(1)) if found else 0
        for net, value in sorted(routed_values.items()):
            driver = routed.driver.get(net)
            if value not in by_value or net in clock_nets or driver is None:
                continue
            master, pins = routed.instances[driver[0]]
            if master.startswith(("BUF", "INV")) and drive(net) > drive(by_value[value]):
                by_value[value] = net

    # cost of each new net: 0 where the routed netlist has it, else its cell and the cost of its
    # inputs. Every match is proved before it is taken.
    cost = {}
    proved = {}
    sys.setrecursionlimit(100000)

    # nets behind a rewired load, which no copy may read (a loop)
    tainted = set()

    def proven_match(net, value):
        if value not in by_value or by_value[value] in tainted:
            return False
        if (net, value) not in proved:
            proved[(net, value)] = prove_equal(work, new, cells, by_value[value], net)
        return proved[(net, value)]

    def net_cost(net):
        if net in cost:
            return cost[net][0]
        value = new_values[net]
        if proven_match(net, value):
            cost[net] = (0, "match")
            return 0
        driver = new.driver.get(net)
        if metal and driver and "register:" + register_name(driver[0]) in new_registers:
            cost[net] = (1, "register")
            return 1
        if metal and net in ("1'b0", "1'b1"):
            cost[net] = (1, "copy")
            return 1
        if driver is None or cells[new.instances[driver[0]][0]].kind != "logic":
            sys.exit(f"fix_patch: {net} of the new netlist has no match and no logic driver")
        cost[net] = (10 ** 9, "busy")
        master, pins = new.instances[driver[0]]
        total = 1 + sum(net_cost(pins[pin]) for pin in sorted(cells[master].inputs) if pins.get(pin))
        cost[net] = (total, "copy")
        return total

    # the patch
    added = []
    new_nets = []
    mapped = {}
    registers = {}

    def build(net):
        if net in mapped:
            return mapped[net]
        net_cost(net)
        how = cost[net][1]
        value = new_values[net]
        if how == "match":
            mapped[net] = by_value[value]
            return mapped[net]
        output = f"{args.prefix}_net_{len(new_nets)}"
        new_nets.append(output)
        mapped[net] = output
        routed_values[output] = value
        routed_check[output] = new_check[net]
        if net in ("1'b0", "1'b1"):
            master, pin = TIE_HIGH if net == "1'b1" else TIE_LOW
            added.append((f"{args.prefix}_cell_{len(added)}", master, {pin: output}))
            return output
        if how == "register":
            name, pin = new.driver[net]
            registers[name] = {pin: output}
            added.append((name, flop_master, registers[name]))
            return output
        name, pin = new.driver[net]
        master, pins = new.instances[name]
        connections = {pin: output}
        for other, other_net in pins.items():
            if other in cells[master].outputs and other != pin and other_net:
                if other_net not in mapped:
                    mapped[other_net] = f"{args.prefix}_net_{len(new_nets)}"
                    new_nets.append(mapped[other_net])
                    routed_values[mapped[other_net]] = new_values[other_net]
                    routed_check[mapped[other_net]] = new_check[other_net]
                connections[other] = mapped[other_net]
        index = len(added)
        added.append(None)
        for input_pin in sorted(cells[master].inputs):
            if pins.get(input_pin):
                connections[input_pin] = build(pins[input_pin])
        added[index] = (f"{args.prefix}_cell_{index}", master, connections)
        return output

    # Each endpoint is rectified on the netlist as the earlier ones left it, so that no edit
    # reads a net that an earlier one moved.
    work = copy.copy(routed)
    work.instances = {name: (master, dict(pins)) for name, (master, pins) in routed.instances.items()}
    work.loads = defaultdict(list, {net: list(pins) for net, pins in routed.loads.items()})
    work.driver = dict(routed.driver)
    rewired = []
    resubstituted = []
    copied = {}
    near = {}
    # A metal-only patch is rectified where the change begins, before any endpoint. With the new
    # registers held at 0 the new netlist must equal the routed one, so a new net that those
    # registers reach has an old twin: the routed nets with its value at 0. The loads of the twins
    # that lead only to changed endpoints take the new net, earliest first, as long as the
    # endpoints behind them come closer to the new netlist. This mends the endpoints with a few
    # gates where a copy of each endpoint's cone would take hundreds, and every endpoint is proved
    # afterwards as before.
    def rectify_at_source():
        held = {register_name(name): 0 for name in new_registers.values()}
        SHARED.clear()
        neutral = simulate(new, cells, held)
        if any(neutral[net] != routed_values[old] for key, place, old, net in changed):
            print("fix_patch: the new registers at 0 do not give back the routed netlist; rectifying endpoint by endpoint")
            return set()

        # depth of each new net from the registers, ports and macros
        depth = {}
        for net in new.inputs:
            depth[net] = 0
        remaining = dict.fromkeys(new.instances)
        while remaining:
            progress = False
            for name in list(remaining):
                master, pins = new.instances[name]
                cell = cells[master]
                if cell.kind != "logic":
                    inputs_depth = 0
                else:
                    known = [depth.get(other) for pin, other in pins.items() if pin in cell.inputs and other
                             and not other.startswith("1'b")]
                    if any(value is None for value in known):
                        continue
                    inputs_depth = 1 + max(known, default=0)
                for pin, other in pins.items():
                    if other and Netlist.is_output(cell, pin):
                        depth[other] = inputs_depth
                del remaining[name]
                progress = True
            if not progress:
                break

        affected = {net for net, value in new_values.items() if value != neutral.get(net, value)}
        twin_nets = defaultdict(list)
        for other, value in routed_values.items():
            if other not in clock_nets and not other.startswith("1'b") and other in work.driver:
                twin_nets[value].append(other)
        keys = {}
        for key, (place, net) in routed_ends.items():
            if place is not None and not key.startswith(ignored):
                keys[place] = key
        wrong = {key for key, place, old, net in changed}
        changed_keys = set(wrong)
        mended = set()

        # Candidates: a new net that the new registers reach, whose old value the routed netlist
        # has; and before those, a mask of one old signal. Where a new gate joins exactly one
        # changed input with an old signal in its innermost AND or OR (the walk's clear masked
        # by the guard inside an OAI21 of the clear), that two-input term alone is the change, and
        # it goes onto the old signal's loads, so that the routed logic behind it stays as it is.
        def copied(net):
            return lambda: build(net)

        def masked(kind, changed_net, old_net):
            def make():
                inputs = {"A": build(changed_net), "B": build(old_net)}
                output = f"{args.prefix}_net_{len(new_nets)}"
                new_nets.append(output)
                added.append((f"{args.prefix}_cell_{len(added)}", GATES[kind], dict(inputs, Y=output)))
                return output
            return make

        candidates = []
        for net in affected:
            if net not in new.driver or cells[new.instances[new.driver[net][0]][0]].kind != "logic":
                continue
            name, out = new.driver[net]
            master, pins = new.instances[name]
            if neutral[net] in by_value or ~neutral[net] & MASK in by_value:
                candidates.append((depth.get(net, 0), 1, net, neutral[net], (new_values[net], new_check[net]),
                                   copied(net)))
            changing = [pin for pin in sorted(cells[master].inputs) if pins.get(pin) in affected]
            if len(changing) != 1:
                continue
            # (!a * !b) is !(a + b), so a term of two inverted inputs is the other gate on the
            # plain inputs, read inverted.
            stack = [cells[master].outputs[out].tree]
            while stack:
                node = stack.pop()
                kind = node[0]
                if kind in ("and", "or") and all(child[0] == "not" and child[1][0] == "var" for child in node[1:]):
                    node = ({"and": "or", "or": "and"}[kind], node[1][1], node[2][1])
                if node[0] in ("and", "or") and node[1][0] == "var" and node[2][0] == "var" \
                        and changing[0] in (node[1][1], node[2][1]) and node[0] in GATES:
                    other = node[2][1] if node[1][1] == changing[0] else node[1][1]
                    old_net = pins.get(other)
                    if old_net in affected or old_net is None or new_values[old_net] not in by_value:
                        break
                    operate = (lambda x, y: x & y) if node[0] == "and" else (lambda x, y: x | y)
                    a = pins[changing[0]]
                    if operate(neutral[a], neutral[old_net]) != neutral[old_net]:
                        break
                    candidates.append((depth.get(a, 0) + 1, 0, f"{node[0]}({a}, {old_net})", neutral[old_net],
                                       (operate(new_values[a], new_values[old_net]),
                                        operate(new_check[a], new_check[old_net])),
                                       masked(node[0], a, old_net)))
                    break
                stack.extend(child for child in node[1:] if isinstance(child, tuple))
        unique = {}
        for candidate in sorted(candidates, key=lambda item: item[:3]):
            unique.setdefault(candidate[2], candidate)
        candidates = sorted(unique.values(), key=lambda item: item[:3])

        def fanout(starts):
            """Nets behind the given nets, each after its inputs"""
            order = []
            seen = set(starts)
            stack = [(net, False) for net in sorted(starts)]
            while stack:
                current, expanded = stack.pop()
                if expanded:
                    order.append(current)
                    continue
                stack.append((current, True))
                for load, pin in work.loads.get(current, []):
                    master, pins = work.instances[load]
                    if cells[master].kind != "logic":
                        continue
                    for out, other in pins.items():
                        if other and out in cells[master].outputs and other not in seen:
                            seen.add(other)
                            stack.append((other, False))
            order.reverse()
            return order

        def ends_of(order):
            return {keys[(load, pin)] for current in order for load, pin in work.loads.get(current, [])
                    if (load, pin) in keys}

        def loads_of(old_value):
            """Loads of the routed nets of the old value or its complement that lead only to changed
            endpoints, with whether each reads the complement.
            A signal is often read in both polarities and through copies that repair made: only the
            first of a chain of such copies is rewired, so the copies keep driving their loads."""
            complement = ~old_value & MASK
            inverted = set(twin_nets.get(complement, []))
            group = set(twin_nets.get(old_value, [])) | inverted
            switched = []
            pending = []
            for twin in sorted(group):
                driver = work.driver.get(twin)
                if driver:
                    master, pins = work.instances[driver[0]]
                    if cells[master].kind == "logic" and len(cells[master].inputs) == 1 and \
                            pins.get(next(iter(cells[master].inputs))) in group:
                        continue
                pending.append(twin)
            while pending:
                twin = pending.pop(0)
                if twin in routed.outputs or twin in clock_nets:
                    continue
                for load, pin in sorted(work.loads.get(twin, [])):
                    master, pins = work.instances[load]
                    if (load, pin) in keys:
                        reached = {keys[(load, pin)]}
                    elif cells[master].kind != "logic":
                        continue
                    else:
                        outputs = [pins[out] for out in cells[master].outputs if pins.get(out)]
                        reached = ends_of(fanout(outputs))
                        # a copy whose loads are mixed is followed to its own loads
                        if not reached <= changed_keys and len(outputs) == 1 and outputs[0] in group:
                            pending.append(outputs[0])
                            continue
                    if reached and reached <= changed_keys and (load, pin) not in switched_loads:
                        switched.append((load, pin, twin, twin in inverted))
            return switched

        def trial(choice):
            """Endpoints behind the chosen loads, whether they differ from the new netlist in fewer
            values than before on both sets of values, and the values after. An endpoint may differ
            in other values for a while, since it can read changed nets that later choices take."""
            overrides = {}
            for candidate, switched in choice:
                for load, pin, twin, inverted in switched:
                    overrides[(load, pin)] = (candidate[4], inverted)
            starts = set()
            direct = set()
            for load, pin in overrides:
                if (load, pin) in keys:
                    direct.add(keys[(load, pin)])
                    continue
                master, pins = work.instances[load]
                starts |= {pins[out] for out in cells[master].outputs if pins.get(out)}
            order = fanout(starts)
            reached = ends_of(order) | direct
            if not reached & wrong:
                return reached, False, None
            improved = True
            results = []
            for index, (known, new_known) in enumerate(((routed_values, new_values), (routed_check, new_check))):
                def pin_value(load, pin, other):
                    if (load, pin) in overrides:
                        values, inverted = overrides[(load, pin)]
                        return ~values[index] & MASK if inverted else values[index]
                    return local.get(other, known.get(other, 0))
                local = {}
                for current in order:
                    name, pin = work.driver[current]
                    master, pins = work.instances[name]
                    inputs = {p: pin_value(name, p, other) for p, other in pins.items()
                              if p in cells[master].inputs and other}
                    outputs = evaluate(cells, master, inputs)
                    for p, other in pins.items():
                        if p in outputs and other:
                            local[other] = outputs[p]
                results.append(local)
                total_before = total_after = 0
                for key in sorted(reached):
                    place, _ = routed_ends[key]
                    end_net = endpoint_net(work, routed_ends[key])
                    now = pin_value(place[0], place[1], end_net) if place in overrides else \
                        local.get(end_net, known.get(end_net))
                    total_before += bin(known.get(end_net) ^ new_known[new_ends[key][1]]).count("1")
                    total_after += bin(now ^ new_known[new_ends[key][1]]).count("1")
                improved &= total_after < total_before
            return reached, improved, results

        def take(choice, results, reached):
            nonlocal wrong
            starts = set()
            for candidate, switched in choice:
                for load, pin, twin, inverted in switched:
                    if (load, pin) not in keys:
                        master, pins = work.instances[load]
                        starts |= {pins[out] for out in cells[master].outputs if pins.get(out)}
            behind = set(fanout(starts))
            tainted.update(behind)
            for other in [other for other, target in mapped.items() if target in tainted]:
                del mapped[other]
            for other in [other for other, (_, how) in cost.items()
                          if how == "match" and by_value.get(new_values[other]) in tainted]:
                del cost[other]
            for candidate, switched in choice:
                _, _, label, _, values, make = candidate
                first_added = len(added)
                # A net that earlier choices already gave the new values (the masked clear, which
                # a copy of the old clear elsewhere needs) is read as it is, instead of a new copy.
                need = sorted({inverted for _, _, _, inverted in switched})
                replacements = {}
                for inverted in need:
                    flip = MASK if inverted else 0
                    ready = sorted(other for other, value in routed_values.items()
                                   if value == values[0] ^ flip and routed_check.get(other) == values[1] ^ flip
                                   and other not in behind and other not in clock_nets and other in work.driver)
                    if ready:
                        replacements[inverted] = ready[0]
                for inverted in need:
                    if inverted in replacements:
                        continue
                    if not inverted and True not in replacements:
                        replacements[False] = make()
                        routed_values.setdefault(replacements[False], values[0])
                        routed_check.setdefault(replacements[False], values[1])
                        continue
                    if not replacements:
                        replacements[False] = make()
                        routed_values.setdefault(replacements[False], values[0])
                        routed_check.setdefault(replacements[False], values[1])
                    flip = MASK if inverted else 0
                    output = f"{args.prefix}_net_{len(new_nets)}"
                    new_nets.append(output)
                    added.append((f"{args.prefix}_cell_{len(added)}", GATES["inv"],
                                  {"A": replacements[not inverted], "Y": output}))
                    routed_values[output] = values[0] ^ flip
                    routed_check[output] = values[1] ^ flip
                    replacements[inverted] = output
                add_cells(work, cells, added[first_added:])
                for name, master, connections in added[first_added:]:
                    near[name] = switched[0][0]
                moved = []
                for load, pin, twin, inverted in switched:
                    switched_loads.add((load, pin))
                    replacement = replacements[inverted]
                    if replacement == twin:
                        continue
                    rewired.append((load, pin, twin, replacement))
                    work.instances[load][1][pin] = replacement
                    work.loads[twin] = [other for other in work.loads[twin] if other != (load, pin)]
                    work.loads[replacement].append((load, pin))
                    moved.append(twin)
                if moved:
                    print(f"fix_patch: {len(moved)} loads of {', '.join(sorted(set(moved)))} take {label} of the new netlist")
            routed_values.update(results[0])
            routed_check.update(results[1])
            now = {key for key in reached
                   if routed_values.get(endpoint_net(work, routed_ends[key])) == new_values[new_ends[key][1]]
                   and routed_check.get(endpoint_net(work, routed_ends[key])) == new_check[new_ends[key][1]]}
            mended.update(now)
            wrong -= now

        # Candidates of one depth are tried together first, since an endpoint can read several of
        # them (a bank's enable reads the clears of both its slots), and then one at a time.
        switched_loads = set()
        groups = defaultdict(list)
        for candidate in candidates:
            groups[candidate[:2]].append(candidate)
        for level in sorted(groups):
            if not wrong:
                break
            choice = []
            claimed = set()
            for candidate in groups[level]:
                switched = [item for item in loads_of(candidate[3]) if item[:2] not in claimed]
                if switched:
                    claimed |= {item[:2] for item in switched}
                    choice.append((candidate, switched))
            if not choice:
                continue
            reached, improved, results = trial(choice)
            if improved:
                take(choice, results, reached)
                continue
            for candidate, _ in choice:
                if not wrong:
                    break
                switched = loads_of(candidate[3])
                if not switched:
                    continue
                reached, improved, results = trial([(candidate, switched)])
                if improved:
                    take([(candidate, switched)], results, reached)
        print(f"fix_patch: {len(mended)} endpoints mended where the change begins, {len(wrong)} left")
        return mended

    at_source = set()
    if metal and new_registers and not copies:
        at_source = rectify_at_source()
        if at_source:
            SALT = ""
            SHARED.clear()
            routed_values.update(simulate(work, cells))
            SALT = "check:"
            SHARED.clear()
            routed_check.update(simulate(work, cells))
            SALT = ""
            SHARED.clear()
    for key, (instance, pin), old_net, net in changed:
        if key in at_source and prove_equal(work, new, cells, work.instances[instance][1][pin], net):
            continue
        first_added = len(added)
        first_rewired = len(rewired)
        if key not in copies and resubstitute(work, cells, routed_values, new, new_values, by_value, old_net, (instance, pin), net,
                        args.prefix, added, new_nets, rewired, (routed_check, new_check[net])):
            resubstituted.append(key)
        else:
            copied[key] = build(net)
            rewired.append((instance, pin, old_net, copied[key]))
        add_cells(work, cells, added[first_added:])
        for name, master, connections in added[first_added:]:
            near[name] = instance
        for load_instance, load_pin, old, replacement in rewired[first_rewired:]:
            work.instances[load_instance][1][load_pin] = replacement
            work.loads[old] = [load for load in work.loads[old] if load != (load_instance, load_pin)]
            work.loads[replacement].append((load_instance, load_pin))
        if not prove_equal(work, new, cells, work.instances[instance][1][pin], net):
            return [key]

    # New registers, each on a spare flop: the ones that the cones reach, then the rest, and the
    # data input of each copied from the new netlist
    sources = {}
    pending = sorted(new_registers.items())
    while pending:
        key, name = pending.pop(0)
        first_added = len(added)
        created_here = name not in registers
        if created_here:
            outputs = [net for pin, net in sorted(new.instances[name][1].items())
                       if net and pin in cells[new.instances[name][0]].outputs]
            if outputs:
                build(outputs[0])
            else:
                registers[name] = {}
                added.append((name, flop_master, registers[name]))
        master = new.instances[name][0]
        if sorted(cells[master].inputs) != ["CLK", "D"] or list(cells[master].outputs) != ["QN"]:
            sys.exit(f"fix_patch: new register {name.lstrip(chr(92)).rstrip()} is a {master}, and only a D flop "
                     f"with QN has a spare ({flop_master})")
        sources[name] = clock_source(new, cells, name)
        if sources[name] is None or (sources[name][0] == "gate" and not any(
                other.lstrip("\\").rstrip() == sources[name][1] for other in routed.instances)) \
                or (sources[name][0] == "port" and sources[name][1] not in routed.inputs):
            sys.exit(f"fix_patch: the clock of new register {name.lstrip(chr(92)).rstrip()} comes from no port "
                     f"or clock gate of the routed netlist ({sources[name]})")
        data = build(new.instances[name][1]["D"])
        registers[name]["D"] = data
        for cell_name, cell_master, connections in added[first_added:]:
            work.instances[cell_name] = (cell_master, dict(connections))
            for cell_pin, cell_net in connections.items():
                if cell_pin in cells[cell_master].outputs:
                    work.driver[cell_net] = (cell_name, cell_pin)
                else:
                    work.loads[cell_net].append((cell_name, cell_pin))
            near.setdefault(cell_name, changed[-1][1][0] if changed else name)
        if not created_here:
            work.instances[name] = (flop_master, dict(registers[name]))
            work.loads[data].append((name, "D"))
        if not prove_equal(work, new, cells, data, new.instances[name][1]["D"]):
            return [key]
    for key, name in new_registers.items():
        routed_ends[key] = ((name, "D"), registers[name]["D"])

    # Every gate of a metal-only patch needs a spare of its master.
    if metal:
        lacking = sorted({master for name, master, _ in added
                          if master not in spare_masters and tie_level(cells[master]) is None
                          and name not in registers})
        if lacking:
            sys.exit(f"fix_patch: the patch needs {', '.join(lacking)}, of which no spare is; synthesize the new RTL "
                     f"on the spare masters alone ({', '.join(sorted(spare_masters))})")

    # cells of the routed netlist that drive nothing once the endpoints are rewired
    loads = work.loads
    ports = set(routed.outputs)
    removed = []
    touched = set(old for _, _, old, _ in rewired) | set(net for _, _, _, net in rewired)
    dead = [old for _, _, old, _ in rewired] if not metal else []
    while dead:
        net = dead.pop()
        if loads.get(net) or net in ports or net not in work.driver:
            continue
        name, _ = work.driver[net]
        if name in removed or name not in routed.instances:
            continue
        master, pins = work.instances[name]
        if cells[master].kind != "logic":
            continue
        if any(loads.get(other) or other in ports for pin, other in pins.items()
               if pin in cells[master].outputs and other):
            continue
        removed.append(name)
        for pin, other in pins.items():
            if other:
                touched.add(other)
            if pin in cells[master].inputs and other:
                loads[other] = [load for load in loads[other] if load != (name, pin)]
                dead.append(other)
    unused_new = [name for name, master, connections in added
                  if not any(loads.get(net) for pin, net in connections.items() if pin in cells[master].outputs)
                  and name not in registers]
    if unused_new:
        sys.exit(f"fix_patch: new cells that drive nothing: {unused_new[:5]}")
    touched = sorted(net for net in touched if not net.startswith(f"{args.prefix}_net_"))
    # In a metal-only patch a routed cell left without loads stays, and only its output net goes.
    unused = sorted(net for net in touched
                    if not loads.get(net) and (net not in work.driver or work.driver[net][0] in removed or metal)
                    and net not in ports and net not in routed.inputs)

    # The patched netlist again, on values that the patch was not built from
    SALT = "final:"
    SHARED.clear()
    patched = copy.copy(routed)
    patched.instances = {name: (master, dict(pins)) for name, (master, pins) in routed.instances.items()
                         if name not in removed}
    for instance, pin, old_net, net in rewired:
        if instance in patched.instances:
            patched.instances[instance][1][pin] = net
    for name, master, connections in added:
        patched.instances[name] = (master, dict(connections))
    patched.path = args.routed + " with the patch"
    check_routed = simulate(patched, cells)
    check_new = simulate(new, cells)
    wrong = [key for key, (place, net) in new_ends.items()
             if net is not None and not key.startswith(ignored)
             and check_new[net] != check_routed[endpoint_net(patched, routed_ends[key])]]
    if wrong:
        return wrong

    def odb_name(name):
        name = name.lstrip("\\").rstrip()
        return name.replace("[", "\\[").replace("]", "\\]")

    def tcl(name):
        return "{" + odb_name(name) + "}"

    constants = {}
    if metal:
        for name, master, connections in added:
            if tie_level(cells[master]) is not None:
                constants.update((net, tie_level(cells[master])) for net in connections.values())

    with open(args.tcl, "w") as script:
        script.write(f"# Generated by flow/fix_patch.py from {args.routed} and {args.new}; do not edit\n")
        script.write(f"set fix_new_cells {{}}\nset fix_touched_nets {{}}\n\n")
        script.write("# nets\n")
        for net in new_nets:
            script.write(f"fix_net {net}\n")
        if metal:
            script.write("\n# constants, each pin from the tie cells of the spare group nearest to it\n")
            for net, level in sorted(constants.items()):
                script.write(f"fix_constant {net} {level}\n")
        script.write("\n# cells, each with the cell that it is placed near when its nets give no place\n")
        for name, master, connections in added:
            if name in registers or (metal and tie_level(cells[master]) is not None):
                continue
            pins = " ".join(f"{pin} {tcl(net)}" for pin, net in sorted(connections.items()))
            script.write(f"fix_cell {name} {master} {{{pins}}} {tcl(near[name])}\n")
        if metal:
            script.write("\n# registers, each on a spare flop with a clock from the tree of its source\n")
            for name, connections in sorted(registers.items()):
                pins = " ".join(f"{pin} {tcl(net)}" for pin, net in sorted(connections.items()))
                script.write(f"fix_register {tcl(name)} {flop_master} {{{pins}}} {tcl(near[name])} "
                             f"{{{' '.join(sources[name])}}}\n")
        script.write("\n# endpoints\n")
        for instance, pin, old_net, net in rewired:
            script.write(f"fix_rewire {tcl(instance)} {pin} {tcl(net)}\n")
        script.write("\n# cells that drive nothing\n")
        for name in removed:
            script.write(f"fix_remove {tcl(name)}\n")
        script.write("\n# nets left without pins\n")
        for net in unused:
            script.write(f"fix_remove_net {tcl(net)}\n")
        script.write("\n# nets whose pins changed\n")
        for net in touched:
            if net not in unused:
                script.write(f"lappend fix_touched_nets {tcl(net)}\n")

    with open(args.report, "w") as report:
        report.write(f"endpoints compared: {len(new_ends)}\n")
        report.write(f"endpoints changed: {len(changed)}\n")
        for key, (instance, pin), old_net, net in changed:
            how = "rectified in its old cone" if key in resubstituted else \
                "mended where the change begins" if key not in copied else f"from {copied[key]}"
            report.write(f"  {key} ({instance.lstrip(chr(92)).rstrip()}/{pin}) {how}\n")
        report.write(f"endpoints rectified by one net or gate: {len(resubstituted)}\n")
        report.write(f"cells added: {len(added)}\n")
        for name, master, _ in added:
            report.write(f"  {name} {master}\n")
        report.write(f"cells removed: {len(removed)}\n")
        for name in removed:
            report.write(f"  {name.lstrip(chr(92)).rstrip()} {routed.instances[name][0]}\n")
        if metal:
            report.write(f"registers added on spare flops: {len(registers)}\n")
            for name in sorted(registers):
                report.write(f"  {name.lstrip(chr(92)).rstrip()} {new.instances[name][0]} on {flop_master}, "
                             f"clock from {' '.join(sources[name])}\n")
            report.write(f"constants from spare tie cells: {len(constants)}\n")
            kept = sorted(work.driver[net][0].lstrip(chr(92)).rstrip() for net in unused if net in work.driver)
            report.write(f"cells kept with their output open: {len(kept)}\n")
            for name in kept:
                report.write(f"  {name}\n")
        report.write(f"nets added: {len(new_nets)}, removed: {len(unused)}, rewired: {len(touched)}\n")
    print(f"fix_patch: {len(changed)} endpoints changed, {len(added)} cells added, {len(removed)} removed")
    return []


if __name__ == "__main__":
    main()
