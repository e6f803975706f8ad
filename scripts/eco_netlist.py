#!/usr/bin/env python3
"""Functional ECO of foulard_hdm on the spare cells."""

import argparse
import gzip
import hashlib
import json
import math
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

from spares import read_kit

WORD_BITS = 2048
MASK = (1 << WORD_BITS) - 1
CLOCK_PORTS = ["core_clk", "fclk0", "fclk1", "fclk2", "fclk3", "ring_clk"]
SPARE = re.compile(r"^spare_(c\d+)_")
LIBERTY_GROUPS = ("INVBUF_{0}_SS_nldm_220122", "SIMPLE_{0}_SS_nldm_211120", "AO_{0}_SS_nldm_211120",
                  "OA_{0}_SS_nldm_211120")
SEQUENTIAL_GROUP = "SEQ_{0}_SS_nldm_220123"
MACRO_LIBERTY = ("fakeram7_64x256.lib", "fakeregfile_128x64.lib")
INVERSION_PENALTY_UM = 5.0
# A base net routed above M4 keeps its wires when it gains a pin, but the router may reach the new pin on M5, which
# would change a frozen mask, so a net on M1 to M4 alone is preferred up to this much further away
UPPER_LAYERS = {"M5", "M6", "M7", "M8", "M9"}
UPPER_PENALTY_UM = 100.0
LONG_NET_UM = 80.0
REFINE_ROUNDS = 20
RARE_PATTERNS = 8
STARTED = time.time()


class EcoError(Exception):
    pass


def say(message):
    print(f"eco_netlist: {message} ({time.time() - STARTED:.1f} s)", flush=True)


# Liberty functions

EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


class Expression:
    """A Liberty boolean function, parsed into a tree of ('var', name), ('const', bit) and operator nodes."""

    def __init__(self, text):
        self.text = text
        self.tokens = []
        for match in EXPRESSION_TOKEN.finditer(text):
            name, constant, operator = match.groups()
            if name:
                self.tokens.append(("name", name))
            elif constant:
                self.tokens.append(("const", int(constant)))
            elif operator and not operator.isspace():
                if operator not in "!'*&+|^()":
                    raise EcoError(f"function '{text}': operator {operator!r} not understood")
                self.tokens.append(("op", operator))
        self.position = 0
        self.tree = self._or()
        if self.position != len(self.tokens):
            raise EcoError(f"function '{text}': text left after {self.tokens[self.position - 1][1]!r}")
        self.names = sorted(self._names(self.tree))

    def _peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def _or(self):
        node = self._and()
        while self._peek() in (("op", "+"), ("op", "|")):
            self.position += 1
            node = ("or", node, self._and())
        return node

    def _and(self):
        node = self._xor()
        while True:
            kind, value = self._peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                self.position += 1
            elif not (kind in ("name", "const") or (kind, value) in (("op", "!"), ("op", "("))):
                return node
            node = ("and", node, self._xor())

    def _xor(self):
        node = self._unary()
        while self._peek() == ("op", "^"):
            self.position += 1
            node = ("xor", node, self._unary())
        return node

    def _unary(self):
        kind, value = self._peek()
        if kind is None:
            raise EcoError(f"function '{self.text}' ends early")
        self.position += 1
        if (kind, value) == ("op", "!"):
            node = ("not", self._unary())
        elif (kind, value) == ("op", "("):
            node = self._or()
            if self._peek() != ("op", ")"):
                raise EcoError(f"function '{self.text}': missing ')'")
            self.position += 1
        elif kind == "name":
            node = ("var", value)
        elif kind == "const":
            node = ("const", value)
        else:
            raise EcoError(f"function '{self.text}': {value!r} where an operand belongs")
        while self._peek() == ("op", "'"):
            self.position += 1
            node = ("not", node)
        return node

    def _names(self, node):
        if node[0] == "var":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self._names(child) for child in node[1:]))

    def python(self, names):
        """Python text over the word mask M and the operands named as given."""
        def text(node):
            kind = node[0]
            if kind == "var":
                return names[node[1]]
            if kind == "const":
                return "M" if node[1] else "0"
            if kind == "not":
                return f"(M ^ {text(node[1])})"
            symbol = {"and": "&", "or": "|", "xor": "^"}[kind]
            return f"({text(node[1])} {symbol} {text(node[2])})"
        return text(self.tree)

    def verilog(self, names):
        def text(node):
            kind = node[0]
            if kind == "var":
                return names[node[1]]
            if kind == "const":
                return f"1'b{node[1]}"
            if kind == "not":
                return f"~{text(node[1])}"
            symbol = {"and": "&", "or": "|", "xor": "^"}[kind]
            return f"({text(node[1])} {symbol} {text(node[2])})"
        return text(self.tree)

    def scalar(self, values):
        return eval(self.python({name: str(values[name]) for name in self.names}), {"M": 1})


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.flipflop = None
        self.latch = False
        self.clock_gate = False
        self.buses = set()
        self.compiled = {}

    @property
    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def kind(self):
        if self.clock_gate:
            return "gate"
        if self.flipflop:
            return "register"
        if self.latch:
            return "latch"
        if self.outputs and all(pin in self.functions for pin in self.outputs):
            return "logic"
        return "macro"

    def evaluator(self, pin):
        """A function of the mask and the input words, in the order of self.inputs, for one output pin."""
        if pin not in self.compiled:
            expression = self.functions[pin]
            unknown = [name for name in expression.names if name not in self.directions]
            if unknown:
                raise EcoError(f"{self.name}/{pin}: function '{expression.text}' names {unknown}")
            names = {name: f"p_{name}" for name in self.directions}
            arguments = ", ".join(["M"] + [f"p_{name}" for name in self.inputs])
            self.compiled[pin] = eval(f"lambda {arguments}: {expression.python(names)}")
        return self.compiled[pin]


LIBERTY_GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
LIBERTY_ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$")
WANTED_ATTRIBUTES = {"direction", "function", "state_function", "next_state", "clocked_on",
                     "clock_gating_integrated_cell"}


def read_liberty(paths, cells):
    """Take the pins, functions and state elements of every cell, without the timing tables."""
    for path in paths:
        count = read_liberty_file(path, cells)
        say(f"read {count} cells from {path}")
    return cells


def read_liberty_file(path, cells):
    opener = gzip.open if str(path).endswith(".gz") else open
    stack = []
    pending = None
    count = 0
    number = 0
    try:
        with opener(path, "rt") as handle:
            for number, line in enumerate(handle, 1):
                if pending is not None:
                    pending[1] += " " + line.strip().rstrip("\\")
                    if pending[1].count('"') >= 2:
                        store_attribute(stack, pending[0], pending[1], cells)
                        pending = None
                    continue
                if "{" in line:
                    match = LIBERTY_GROUP.match(line)
                    if not match:
                        stack.append(("?", ""))
                    else:
                        stack.append((match.group(1), match.group(2).split(",")[0].strip()))
                        if match.group(1) == "cell" and len(stack) == 2:
                            cells[match.group(2)] = Cell(match.group(2))
                            count += 1
                    for _ in range(max(0, line.count("}") - line.count("{") + 1)):
                        stack.pop()
                    if len(stack) >= 2 and stack[-1][0] in ("ff", "latch") and stack[1][0] == "cell":
                        cell = cells[stack[1][1]]
                        if stack[-1][0] == "ff":
                            arguments = re.search(r"\((.*?)\)", line).group(1).split(",")
                            cell.flipflop = {"state": [word.strip().strip('"') for word in arguments]}
                        else:
                            cell.latch = True
                    continue
                if "}" in line:
                    for _ in range(line.count("}")):
                        if not stack:
                            raise EcoError("'}' outside every group")
                        stack.pop()
                    continue
                if ":" not in line or len(stack) < 2 or stack[1][0] != "cell":
                    continue
                match = LIBERTY_ATTRIBUTE.match(line)
                if not match or match.group(1) not in WANTED_ATTRIBUTES:
                    continue
                value = match.group(2)
                if value.count('"') == 1:
                    pending = [match.group(1), value.rstrip("\\")]
                    continue
                store_attribute(stack, match.group(1), value, cells)
    except EcoError as error:
        raise EcoError(f"{path} line {number}: {error}") from None
    if stack:
        raise EcoError(f"{path}: the file ends inside {stack[-1][0]} {stack[-1][1]}")
    return count


def store_attribute(stack, name, value, cells):
    value = value.strip().rstrip(";").strip().strip('"')
    cell = cells[stack[1][1]]
    if len(stack) == 2:
        if name == "clock_gating_integrated_cell":
            cell.clock_gate = True
        return
    group, argument = stack[2]
    if group in ("pin", "bus") and len(stack) == 3:
        if group == "bus":
            cell.buses.add(argument)
        if name == "direction":
            cell.directions[argument] = value
        elif name in ("function", "state_function") and group == "pin":
            if not cell.clock_gate and name == "function":
                cell.functions[argument] = Expression(value)
    elif group == "ff" and len(stack) == 3:
        if name in ("next_state", "clocked_on"):
            cell.flipflop[name] = Expression(value)


def kit_liberty_paths(platform):
    folder = Path(platform) / "lib" / "NLDM"
    return [folder / f"asap7sc7p5t_{group.format('LVT')}.lib.gz" for group in LIBERTY_GROUPS]


def design_liberty_paths(platform):
    folder = Path(platform) / "lib" / "NLDM"
    paths = []
    for flavour in ("LVT", "SLVT"):
        paths += [folder / f"asap7sc7p5t_{group.format(flavour)}.lib.gz" for group in LIBERTY_GROUPS]
        paths.append(folder / f"asap7sc7p5t_{SEQUENTIAL_GROUP.format(flavour)}.lib")
    paths += [folder / name for name in MACRO_LIBERTY]
    return paths


# Netlists

INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
BIT = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?$")
CONSTANT = re.compile(r"^\d*'[bB]([01]+)$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    """Verilog spelling of an instance or port name."""
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def from_def(name):
    return name.replace("\\[", "[").replace("\\]", "]")


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    """A flat structural Verilog netlist: ports, bus widths and instances with their pin nets."""

    def __init__(self, path, cells):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []
        self.unconnected = 0
        text = Path(path).read_text()
        if "/*" in text or "//" in text:
            text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
        start = text.find("module ")
        end = text.find("endmodule")
        if start < 0 or end < 0:
            raise EcoError(f"{path}: no module")
        body = text[start:end]
        statements = body.split(";")
        self.name = statements[0].split()[1].split("(")[0]
        for statement in statements[1:]:
            words = statement.split(None, 1)
            if not words:
                continue
            head = words[0]
            if head in ("input", "output", "inout", "wire"):
                self._declare(statement)
            elif head == "assign":
                left, _, right = statement[statement.index("assign") + 6:].partition("=")
                lefts, rights = self._bits(left), self._bits(right)
                if len(lefts) != len(rights) or not lefts:
                    raise EcoError(f"{path}: assign '{statement.strip()[:80]}' joins unlike widths")
                self.assigns += list(zip(lefts, rights))
            else:
                self._instance(statement, cells)
        say(f"read {path}: {len(self.instances)} instances, {len(self.ports)} port bits, "
            f"{self.unconnected} cells without pins left out")

    def _declare(self, statement):
        match = DECLARATION.match(statement)
        kind, high, low, names = match.groups()
        for name in (plain(word.strip()) for word in names.split(",") if word.strip()):
            if high is not None:
                self.widths[name] = (int(high), int(low))
            if kind == "wire":
                continue
            if high is None:
                self.ports[name] = kind
            else:
                step = 1 if int(high) >= int(low) else -1
                for index in range(int(high), int(low) - step, -step):
                    self.ports[f"{name}[{index}]"] = kind

    def _bits(self, text):
        """Nets of a connection, most significant first; a constant bit is '0' or '1'."""
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            bits = []
            for part in text.strip("{} \n").split(","):
                bits += self._bits(part)
            return bits
        constant = CONSTANT.match(text)
        if constant:
            return list(constant.group(1))
        match = BIT.match(text)
        if not match:
            raise EcoError(f"{self.path}: connection '{text[:60]}' not understood")
        name, high, low = plain(match.group(1)), match.group(2), match.group(3)
        if high is None and name in self.widths:
            high, low = self.widths[name]
        elif high is None:
            return [name]
        elif low is None:
            return [f"{name}[{high}]"]
        high, low = int(high), int(low)
        step = 1 if high >= low else -1
        return [f"{name}[{index}]" for index in range(high, low - step, -step)]

    def _instance(self, statement, cells):
        match = INSTANCE.match(statement)
        if not match:
            raise EcoError(f"{self.path}: statement '{statement.strip()[:80]}' not understood")
        cell_name, name, body = plain(match.group(1)), plain(match.group(2)), match.group(3)
        cell = cells.get(cell_name)
        pins = {}
        for pin, connection in CONNECTION.findall(body):
            bits = self._bits(connection)
            if cell is not None and pin in cell.buses:
                for index, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = net
            elif len(bits) == 1:
                pins[pin] = bits[0]
            elif bits:
                raise EcoError(f"{self.path}: {name}/{pin} has {len(bits)} nets on a pin of one bit")
        if not pins and ".(" not in body:
            self.unconnected += 1
            return
        if cell is None:
            raise EcoError(f"{self.path}: instance {name} is of the unknown cell {cell_name}")
        self.instances[name] = Instance(name, cell, pins)


def pin_direction(cell, pin):
    return cell.directions.get(pin.split("[")[0])


# Simulation by random words

def word(seed, name):
    return int.from_bytes(hashlib.shake_128(f"{seed}/{name}".encode()).digest(WORD_BITS // 8), "little")


class Model:
    """Signatures of every net of a netlist, with registers, clock-gate outputs, macro outputs and input ports
    as free inputs named alike in every netlist."""

    def __init__(self, netlist, seed, held=None, rename=None):
        self.netlist = netlist
        self.held = held or {}
        self.rename = rename or {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.values = {}
        self.free = {}
        self.registers = {}
        for name, direction in netlist.ports.items():
            if direction == "input":
                self.driver[name] = ("PORT", name)
        for instance in netlist.instances.values():
            for pin, net in instance.pins.items():
                if net in ("0", "1"):
                    continue
                direction = pin_direction(instance.cell, pin)
                if direction is None:
                    raise EcoError(f"{netlist.path}: {instance.name} has pin {pin}, which {instance.cell.name} lacks")
                if direction == "output":
                    if net in self.driver:
                        raise EcoError(f"{netlist.path}: net {net} has two drivers, {self.driver[net]} and "
                                       f"{instance.name}/{pin}")
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads[net].append((instance.name, pin))
        for left, right in netlist.assigns:
            self.driver[left] = ("ASSIGN", right)
        self._simulate(seed)

    def register_name(self, instance):
        return self.rename.get(instance, instance)

    def _simulate(self, seed):
        values = self.values
        netlist = self.netlist
        for name, direction in netlist.ports.items():
            if direction == "input":
                values[name] = self.held[name] * MASK if name in self.held else word(seed, "port " + name)
                self.free[name] = ("port " + name, False)
        logic = []
        for instance in netlist.instances.values():
            cell = instance.cell
            kind = cell.kind()
            if kind == "register":
                self.registers[instance.name] = instance
                name = self.register_name(instance.name)
                for pin in cell.outputs:
                    net = instance.pins.get(pin)
                    if net:
                        values[net] = state_output(cell, pin, word(seed, "register " + name))
                        self.free[net] = ("register " + name, pin == "Q")
            elif kind in ("gate", "macro"):
                for pin, net in instance.pins.items():
                    if pin_direction(cell, pin) == "output":
                        label = f"{kind} {instance.name}/{pin}"
                        values[net] = word(seed, label)
                        self.free[net] = (label, False)
            elif kind == "latch":
                raise EcoError(f"{netlist.path}: {instance.name} is a latch ({cell.name}), which is not handled")
            else:
                logic.append(instance)

        # Evaluate the logic in order of its inputs
        readers = defaultdict(list)
        waiting = {}
        ready = []
        for instance in logic:
            inputs = set()
            for pin in instance.cell.inputs:
                net = instance.pins.get(pin)
                if net is None:
                    raise EcoError(f"{netlist.path}: input {instance.name}/{pin} is unconnected")
                if net not in ("0", "1") and net not in values:
                    inputs.add(net)
            for net in inputs:
                readers[net].append(instance)
            waiting[instance.name] = len(inputs)
            if not inputs:
                ready.append(instance)
        assigns = defaultdict(list)
        for left, right in netlist.assigns:
            assigns[right].append(left)
        queue = list(values)
        for net in queue:
            for left in assigns.get(net, ()):
                values[left] = values[net]
                queue.append(left)
        while ready or queue:
            while ready:
                instance = ready.pop()
                cell = instance.cell
                arguments = [MASK if instance.pins[pin] == "1" else 0 if instance.pins[pin] == "0"
                             else values[instance.pins[pin]] for pin in cell.inputs]
                for pin in cell.outputs:
                    net = instance.pins.get(pin)
                    if net:
                        values[net] = cell.evaluator(pin)(MASK, *arguments)
                        queue.append(net)
            while queue:
                net = queue.pop()
                for left in assigns.get(net, ()):
                    if left not in values:
                        values[left] = values[net]
                        queue.append(left)
                for reader in readers.pop(net, ()):
                    waiting[reader.name] -= 1
                    if waiting[reader.name] == 0:
                        ready.append(reader)
        stuck = [name for name, count in waiting.items() if count > 0]
        if stuck:
            instance = netlist.instances[stuck[0]]
            missing = [instance.pins[pin] for pin in instance.cell.inputs if instance.pins[pin] not in values]
            undriven = [net for net in missing if net not in self.driver]
            reason = f"net {undriven[0]} has no driver" if undriven else "a loop of logic"
            raise EcoError(f"{netlist.path}: {len(stuck)} gates can't be evaluated, such as {stuck[0]} ({reason})")

    def value(self, net):
        if net in ("0", "1"):
            return MASK if net == "1" else 0
        if net not in self.values:
            raise EcoError(f"{self.netlist.path}: net {net} has no value")
        return self.values[net]

    def next_state(self, instance):
        """The word that the register's state output takes at the next clock edge."""
        cell = instance.cell
        flop = cell.flipflop
        missing = [pin for pin in flop["next_state"].names if pin not in instance.pins]
        if missing:
            raise EcoError(f"{self.netlist.path}: register {instance.name} has no net on {missing}")
        words = {pin: self.value(instance.pins[pin]) for pin in flop["next_state"].names}
        expression = flop["next_state"]
        state = eval(expression.python({name: f"w[{name!r}]" for name in expression.names}), {"M": MASK, "w": words})
        return state if state_sense(cell) else state ^ MASK

    def reach(self, starts, follows):
        """Nets reached from the start nets through the cells whose pin the follows function accepts."""
        found = set(starts)
        queue = list(found)
        while queue:
            net = queue.pop()
            for name, pin in self.loads.get(net, ()):
                instance = self.netlist.instances[name]
                if follows(instance.cell, pin):
                    for output in instance.cell.outputs:
                        target = instance.pins.get(output)
                        if target and target not in found:
                            found.add(target)
                            queue.append(target)
        return found

    def clock_nets(self, clocks):
        """Nets reached from the clock ports through buffers, inverters and clock gates."""
        return self.reach([clock for clock in clocks if clock in self.driver],
                          lambda cell, pin: (cell.kind() == "logic" and len(cell.inputs) == 1)
                          or (cell.kind() == "gate" and pin == "CLK"))

    def fanout(self, start):
        """Nets reached from a port through logic."""
        return self.reach([start], lambda cell, pin: cell.kind() == "logic")

    def clock_root(self, instance):
        """The port behind a register's clock pin through buffers and inverters, or the reason there is none."""
        net = instance.pins.get(instance.cell.flipflop["clocked_on"].names[0])
        for _ in range(256):
            source = self.driver.get(net)
            if source is None:
                return None, f"net {net} has no driver"
            node, pin = source
            if node == "PORT":
                return pin, None
            driver = self.netlist.instances[node]
            if driver.cell.kind() != "logic" or len(driver.cell.inputs) != 1:
                return None, f"it passes {node} ({driver.cell.name})"
            net = driver.pins[driver.cell.inputs[0]]
        return None, "the clock path is too long"


def cone(model, nets):
    """The free inputs that the nets' logic reads, as labels."""
    support = set()
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen or net in ("0", "1"):
            continue
        seen.add(net)
        if net in model.free:
            support.add(model.free[net][0])
            continue
        source = model.driver.get(net)
        if source is None:
            raise EcoError(f"{model.netlist.path}: net {net} has no driver")
        if source[0] == "ASSIGN":
            stack.append(source[1])
        else:
            instance = model.netlist.instances[source[0]]
            stack += [instance.pins[pin] for pin in instance.cell.inputs]
    return support


def cone_words(model, nets, words, mask):
    """Values of the nets, from the words of the free inputs, evaluating their logic alone."""
    values = {"0": 0, "1": mask}
    stack = list(nets)
    while stack:
        net = stack[-1]
        if net in values:
            stack.pop()
            continue
        if net in model.free:
            label, inverted = model.free[net]
            name = label.split(" ", 1)[1]
            word = mask * model.held[name] if label.startswith("port ") and name in model.held else words[label]
            values[net] = word ^ (mask if inverted else 0)
            stack.pop()
            continue
        source = model.driver[net]
        if source[0] == "ASSIGN":
            inputs = [source[1]]
        else:
            instance = model.netlist.instances[source[0]]
            inputs = [instance.pins[pin] for pin in instance.cell.inputs]
        missing = [item for item in inputs if item not in values]
        if missing:
            stack += missing
            continue
        if source[0] == "ASSIGN":
            values[net] = values[inputs[0]]
        else:
            for pin in instance.cell.outputs:
                if instance.pins.get(pin):
                    values[instance.pins[pin]] = instance.cell.evaluator(pin)(mask, *[values[item] for item in inputs])
        stack.pop()
    return values


def prove_endpoint(first, second, name, limit):
    """Compare a register's next state in two models over every value of the free inputs it reads, or return
    the count of those inputs where there are more than the limit."""
    registers = [model.registers[next(instance for instance, label in model.rename.items() if label == name)]
                 if name in model.rename.values() else model.registers[name] for model in (first, second)]
    pins = [[instance.pins[pin] for pin in instance.cell.flipflop["next_state"].names] for instance in registers]
    support = sorted(cone(first, pins[0]) | cone(second, pins[1]))
    if len(support) > limit:
        return len(support), None
    size = 1 << len(support)
    mask = (1 << size) - 1
    words = {}
    for index, label in enumerate(support):
        block = 1 << index
        words[label] = mask // ((1 << (2 * block)) - 1) * (((1 << block) - 1) << block)
    states = []
    for model, instance, nets in zip((first, second), registers, pins):
        values = cone_words(model, nets, words, mask)
        expression = instance.cell.flipflop["next_state"]
        state = eval(expression.python({pin: f"w[{pin!r}]" for pin in expression.names}),
                     {"M": mask, "w": {pin: values[instance.pins[pin]] for pin in expression.names}})
        states.append(state if state_sense(instance.cell) else state ^ mask)
    return len(support), states[0] == states[1]


def state_sense(cell):
    """True when the register's QN output follows the first state variable of its ff group, False when it is the
    complement. Every register is compared by the value on QN, or the complement of Q."""
    state = cell.flipflop["state"]
    pin = "QN" if "QN" in cell.functions else "Q"
    if pin not in cell.functions:
        raise EcoError(f"{cell.name} has neither QN nor Q")
    expression = cell.functions[pin]
    values = {}
    for value in (0, 1):
        states = {state[0]: value}
        if len(state) > 1:
            states[state[1]] = 1 - value
        values[value] = expression.scalar(states)
    if values == {0: 0, 1: 1}:
        return pin == "QN"
    if values == {0: 1, 1: 0}:
        return pin != "QN"
    raise EcoError(f"{cell.name}/{pin}: function '{expression.text}' is not its state")


def state_output(cell, pin, value):
    """The word on an output pin of a register whose QN value is given."""
    if pin == "QN":
        return value
    if pin == "Q":
        return value ^ MASK
    raise EcoError(f"{cell.name}: output {pin} is neither Q nor QN")


def data_sense(cell, held):
    """Whether the next QN value follows D (True) or its complement, with the scan pins held."""
    flop = cell.flipflop
    values = {}
    for bit in (0, 1):
        inputs = {name: held.get(name, 0) for name in flop["next_state"].names}
        inputs["D"] = bit
        state = flop["next_state"].scalar(inputs)
        values[bit] = state if state_sense(cell) else 1 - state
    if values[0] == values[1]:
        raise EcoError(f"{cell.name}: the next state does not follow D with {held}")
    return values[1] == 1


# Placement

class Placement:
    """Cell origins, pin positions and the nets routed above M4 of the base layout, from the DEF."""

    def __init__(self, path):
        self.places = {}
        self.pins = {}
        self.masters = {}
        self.upper = set()
        units = 1000
        section = None
        item = ""
        with open(path) as handle:
            for line in handle:
                if section is None:
                    if line.startswith("UNITS"):
                        units = int(line.split()[3])
                    elif line.startswith("COMPONENTS"):
                        section = "COMPONENTS"
                    elif line.startswith("PINS"):
                        section = "PINS"
                    elif line.startswith("NETS"):
                        section = "NETS"
                    elif line.startswith("SPECIALNETS"):
                        section = "SPECIALNETS"
                    continue
                if line.startswith("END "):
                    section = None
                    continue
                if section == "SPECIALNETS":
                    continue
                item += line
                if not line.rstrip().endswith(";"):
                    continue
                words = item.split()
                item = ""
                if not words or words[0] != "-":
                    continue

                # Note a net with a wire on a layer above M4
                if section == "NETS":
                    for at, word in enumerate(words[:-1]):
                        if word in ("ROUTED", "NEW") and words[at + 1] in UPPER_LAYERS:
                            self.upper.add(from_def(words[1]))
                            break
                    continue
                place = None
                for keyword in ("PLACED", "FIXED", "FIRM", "COVER"):
                    if keyword in words:
                        at = words.index(keyword)
                        place = (int(words[at + 2]) / units, int(words[at + 3]) / units)
                        break
                if section == "COMPONENTS":
                    name = from_def(words[1])
                    self.masters[name] = words[2]
                    if place:
                        self.places[name] = place
                elif place:
                    self.pins[from_def(words[1])] = place
        say(f"read {len(self.places)} placed components, {len(self.pins)} pins and {len(self.upper)} nets routed "
            f"above M4 from {path}")

    def of(self, node):
        if node[0] == "PORT":
            return self.pins.get(node[1])
        return self.places.get(node[0])


def distance(first, second):
    if first is None or second is None:
        return math.inf
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centre(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


# Diff

def is_spare(name):
    return bool(SPARE.match(name))


def endpoints(model, ignored_ports):
    """Signatures of everything that the logic feeds: register next states, output ports and the inputs of
    macros and clock gates."""
    result = {}
    netlist = model.netlist
    for name, direction in netlist.ports.items():
        if direction == "output" and name.split("[")[0] not in ignored_ports:
            result["port " + name] = model.value(name)
    for instance in netlist.instances.values():
        kind = instance.cell.kind()
        if kind == "register":
            result["register " + model.register_name(instance.name)] = model.next_state(instance)
        elif kind in ("gate", "macro"):
            clocks = set(instance.cell.flipflop["clocked_on"].names) if instance.cell.flipflop else set()
            for pin, net in instance.pins.items():
                if pin_direction(instance.cell, pin) == "input" and pin not in ("CLK", "clk") and pin not in clocks:
                    result[f"{kind} {instance.name}/{pin}"] = model.value(net)
    return result


def compare(base, new, ignored_ports):
    base_ends = endpoints(base, ignored_ports)
    new_ends = endpoints(new, ignored_ports)
    changed = sorted(key for key in new_ends if key in base_ends and new_ends[key] != base_ends[key])
    added = sorted(key for key in new_ends if key not in base_ends)
    dropped = sorted(key for key in base_ends if key not in new_ends)
    return changed, added, dropped


class Patch:
    """The gates of the new netlist between the changed endpoints and the nets cut on base nets."""

    def __init__(self):
        self.gates = []
        self.cuts = {}
        self.constants = {}
        self.registers = {}
        self.outputs = []


def find_patch(base, new, placement, changed, added, clocks):
    """Walk the cones of the changed and added registers back to nets that the base netlist carries."""
    # Index the base nets that a cut may take
    say("indexing the base signatures")
    base_clock = base.clock_nets(clocks)
    scan_nets = base.fanout("scan_en") if "scan_en" in base.driver else set()
    index = defaultdict(list)
    barred = 0
    for net, value in base.values.items():
        source = base.driver.get(net)
        if source is None or source[0] == "ASSIGN":
            continue
        if net in base_clock or net in scan_nets or (source[0] != "PORT" and (
                is_spare(source[0]) or base.netlist.instances[source[0]].cell.name.startswith("TIE")
                or base.netlist.instances[source[0]].cell.kind() in ("macro", "gate"))):
            barred += 1
            continue
        index[value].append(net)
    say(f"{len(index)} distinct base signatures, {barred} clock, scan, spare, tie and macro nets left out")

    # Check that every new register can be a spare flip-flop
    new_clock = new.clock_nets(clocks)
    patch = Patch()
    new_registers = {name.split(" ", 1)[1] for name in added if name.startswith("register ")}
    for name in new_registers:
        instance = new.registers[name]
        root, reason = new.clock_root(instance)
        if root != "core_clk":
            raise EcoError(f"the new register {name} is clocked from {root or 'no port'}, not core_clk"
                           + (f" ({reason})" if reason else ""))
        if instance.cell.kind() != "register" or "SE" in instance.cell.inputs:
            raise EcoError(f"the new register {name} is a {instance.cell.name}, not a plain flip-flop")

    # Walk each cone from its data input, the changed registers first
    changed_points = [placement.places.get(name.split(" ", 1)[1]) for name in changed
                      if name.startswith("register ")]
    reference = centre(changed_points)
    if reference is None:
        raise EcoError("no changed register is placed in the DEF, so the cuts have no place to be near")
    say(f"cuts are taken beside their source register, or else nearest to the changed registers, at "
        f"({reference[0]:.1f}, {reference[1]:.1f}) um")
    work = [(name, "changed") for name in changed] + [("register " + name, "new") for name in sorted(new_registers)]
    decided = {}
    seen_gates = set()
    done = set()
    while work:
        endpoint, role = work.pop(0)
        if endpoint in done:
            continue
        done.add(endpoint)
        kind, name = endpoint.split(" ", 1)
        if kind != "register":
            raise EcoError(f"the {kind} {name} differs from the base, and only register inputs can be patched")
        instance = new.registers[name]
        start = instance.pins.get("D")
        if start is None:
            raise EcoError(f"register {name} has no D pin in the new netlist")
        sense = data_sense(instance.cell, {})
        if role == "changed":
            base_instance = base.registers[name]
            sense = sense == data_sense(base_instance.cell, {"SE": 0})
            patch.outputs.append({"instance": name, "pin": "D", "net": start, "inverted": not sense,
                                  "kind": "changed"})
        else:
            spare_cell = spare_flipflop_cell(base)
            sense = sense == data_sense(spare_cell, {})
            patch.outputs.append({"instance": name, "pin": "D", "net": start, "inverted": not sense,
                                  "kind": "new register", "register": name, "spare_cell": spare_cell.name})
            patch.registers[name] = {"cell": instance.cell.name, "d": start, "spare_cell": spare_cell.name,
                                     "qn": instance.pins.get("QN"), "q": instance.pins.get("Q")}
        say(f"walking the cone of {name} ({role})")
        stack = [start]
        while stack:
            net = stack.pop()
            if net in decided:
                continue
            if net in new_clock:
                raise EcoError(f"the cone of {name} reaches the clock net {net}")
            source = new.driver.get(net)
            if source and source[0] not in ("PORT", "ASSIGN"):
                kind = new.netlist.instances[source[0]].cell.kind()
                if kind == "macro":
                    raise EcoError(f"the cone of {name} reaches the macro {source[0]}")
                if kind == "gate":
                    raise EcoError(f"the cone of {name} reaches the clock gate {source[0]}")
            value = new.value(net)
            tied = source and source[0] not in ("PORT", "ASSIGN") and \
                new.netlist.instances[source[0]].cell.name.startswith("TIE")
            if tied or net in ("0", "1"):
                decided[net] = "constant"
                patch.constants[net] = 1 if value else 0
                continue

            # A net that is nearly constant in the draw is followed to its inputs, since its signature says little
            ones = value.bit_count()
            rare = min(ones, WORD_BITS - ones) < RARE_PATTERNS
            if source and source[0] not in ("PORT", "ASSIGN") and source[0] in new.registers \
                    and source[0] in new_registers:
                decided[net] = "register"
                continue
            candidates = [] if rare else [(net_name, False) for net_name in index.get(value, ())] + \
                [(net_name, True) for net_name in index.get(value ^ MASK, ())]
            if candidates:
                # Tap a register's output, or a copy of it, next to the register, so that wide cones are built
                # beside their sources
                near = reference
                sources = [base.driver[name][0] for name, _ in candidates]
                sources = sorted(name for name in sources if name in base.registers and name in placement.places)
                if source and source[0] in new.registers and source[0] in placement.places:
                    near = placement.places[source[0]]
                elif sources:
                    near = placement.places[sources[0]]

                def cost(candidate):
                    tap = min((distance(point, near) for point in net_points(base, placement, candidate[0])),
                              default=math.inf)
                    return tap + (INVERSION_PENALTY_UM if candidate[1] else 0.0) + \
                        (UPPER_PENALTY_UM if candidate[0] in placement.upper else 0.0)
                best = min(candidates, key=lambda candidate: (cost(candidate), candidate[0]))
                decided[net] = "cut"
                upper = best[0] in placement.upper
                point = min(net_points(base, placement, best[0]), key=lambda point: distance(point, near),
                            default=None)
                patch.cuts[net] = {"base": best[0], "inverted": best[1], "choices": len(candidates),
                                   "distance": distance(point, reference),
                                   "upper": upper, "point": point, "candidates": candidates}
                continue
            if source is None:
                raise EcoError(f"net {net} in the cone of {name} has no driver")
            if source[0] == "PORT":
                raise EcoError(f"the input port {source[1]} in the cone of {name} has no net in the base")
            if source[0] == "ASSIGN":
                decided[net] = "assign"
                stack.append(source[1])
                continue
            driver = new.netlist.instances[source[0]]
            if driver.cell.kind() == "register":
                raise EcoError(f"the cone of {name} reaches register {driver.name}, whose output has no net "
                               f"in the base")
            decided[net] = "gate"
            if driver.name not in seen_gates:
                seen_gates.add(driver.name)
                patch.gates.append(driver)
            for pin in driver.cell.inputs:
                stack.append(driver.pins[pin])
    patch.decided = decided
    say(f"patch of {len(patch.gates)} gates, {len(patch.cuts)} cut nets, {len(patch.constants)} constants, "
        f"{len(patch.registers)} new registers")
    return patch


def spare_flipflop_cell(base):
    cells = sorted({instance.cell.name for name, instance in base.netlist.instances.items()
                    if is_spare(name) and instance.cell.kind() == "register"})
    if len(cells) != 1:
        raise EcoError(f"the spare flip-flops are of {len(cells)} cells ({' '.join(cells)}), not one")
    return next(instance.cell for name, instance in base.netlist.instances.items()
                if is_spare(name) and instance.cell.name == cells[0])


def check_cuts(patch, base, new):
    """Fail where a cut found in the first draw does not hold in a second one."""
    broken = []
    for net, cut in patch.cuts.items():
        want = base.value(cut["base"]) ^ (MASK if cut["inverted"] else 0)
        if new.value(net) != want:
            broken.append(f"{net} ~ {cut['base']}")
    for net, bit in patch.constants.items():
        if new.value(net) != (MASK if bit else 0):
            broken.append(f"{net} ~ constant {bit}")
    if broken:
        raise EcoError(f"signatures collide: {len(broken)} cuts fail a second draw, such as {broken[0]}")


def port_name(net):
    return net if re.fullmatch(r"[A-Za-z_]\w*", net) else "b_" + re.sub(r"\W", "_", net)


def identifier(name):
    return re.sub(r"\W", "_", re.sub(r"\$_\w+_$", "", name)).strip("_")


def write_patch(patch, base, new, module, verilog_path, boundary_path):
    """Write the patch as assign statements and its boundary as JSON."""
    ports = {}
    inputs = []
    lines = []
    internal = {}

    def wire(net):
        if net not in internal:
            internal[net] = "n" + identifier(net) if not net.startswith("_") else "n" + net.rstrip("_")
        return internal[net]

    for net, cut in sorted(patch.cuts.items()):
        port = port_name(cut["base"])
        if port not in ports:
            ports[port] = "input"
            inputs.append({"port": port, "net": cut["base"], "inverted": False})
        lines.append(f"  assign {wire(net)} = {'~' if cut['inverted'] else ''}{port};")
    for net, bit in sorted(patch.constants.items()):
        lines.append(f"  assign {wire(net)} = 1'b{bit};")
    registers = []
    for name, register in sorted(patch.registers.items()):
        port = identifier(name) + "_QN"
        ports[port] = "input"
        qn = register["qn"] or register["q"]
        lines.append(f"  assign {wire(qn)} = {'' if register['qn'] else '~'}{port};")
        registers.append({"register": name, "cell": register["cell"], "qn_port": port,
                          "spare_cell": register["spare_cell"]})
    for net, decision in sorted(patch.decided.items()):
        if decision == "assign":
            lines.append(f"  assign {wire(net)} = {wire(new.driver[net][1])};")
    for gate in patch.gates:
        cell = gate.cell
        names = {pin: wire(gate.pins[pin]) for pin in cell.inputs}
        for pin in cell.outputs:
            net = gate.pins.get(pin)
            if net and patch.decided.get(net) == "gate":
                expression = cell.functions[pin].verilog(names)
                lines.append(f"  assign {wire(net)} = {expression};  // {gate.name} {cell.name}")
    outputs = []
    for output in patch.outputs:
        port = identifier(output["instance"]) + "_D"
        ports[port] = "output"
        entry = {"port": port, "instance": output["instance"], "pin": output["pin"], "kind": output["kind"]}
        lines.append(f"  assign {port} = {'~' if output['inverted'] else ''}{wire(output['net'])};")
        if output.get("register"):
            entry["register"] = output["register"]
            for register in registers:
                if register["register"] == output["register"]:
                    register["d_port"] = port
        outputs.append(entry)

    text = [f"// Written by scripts/eco_netlist.py from {new.netlist.path}",
            f"module {module} ({', '.join(ports)});"]
    text += [f"  {direction} {port};" for port, direction in ports.items()]
    text += [f"  wire {name};" for name in sorted(set(internal.values()))]
    text += lines + ["endmodule", ""]
    Path(verilog_path).write_text("\n".join(text))
    boundary = {"module": module, "inputs": inputs, "outputs": outputs, "registers": registers,
                "cuts": [{"new_net": net, "base_net": cut["base"], "inverted": cut["inverted"],
                          "choices": cut["choices"], "driver": base.driver[cut["base"]][0],
                          "distance_um": round(cut["distance"], 1), "routed_above_m4": cut["upper"],
                          "tap_um": cut["point"]}
                         for net, cut in sorted(patch.cuts.items())],
                "gates": [{"instance": gate.name, "cell": gate.cell.name} for gate in patch.gates]}
    Path(boundary_path).write_text(json.dumps(boundary, indent=1) + "\n")
    say(f"wrote {verilog_path} and {boundary_path}: {len(inputs)} base nets in, {len(outputs)} outputs, "
        f"{len(registers)} spare flip-flops")
    return boundary


def load_cells(platform, extra=()):
    cells = {}
    read_liberty(design_liberty_paths(platform), cells)
    read_liberty(list(extra), cells)
    return cells


def command_diff(arguments):
    cells = load_cells(arguments.platform, arguments.liberty)
    base_netlist = Netlist(arguments.base, cells)
    new_netlist = Netlist(arguments.new, cells)
    placement = Placement(arguments.def_path)
    ignored = set(arguments.ignore_port)
    unplaced = sorted(name for name in base_netlist.instances if name not in placement.places)
    if unplaced:
        raise EcoError(f"the base netlist and the DEF disagree: {len(unplaced)} instances are not placed in "
                       f"{arguments.def_path}, such as {unplaced[0]}")

    # Compare every endpoint of the two netlists
    say(f"simulating both netlists, {WORD_BITS} patterns, seed {arguments.seed}")
    base = Model(base_netlist, arguments.seed, held={"scan_en": 0})
    new = Model(new_netlist, arguments.seed, held={"scan_en": 0})
    changed, added, dropped = compare(base, new, ignored)
    spare_dropped = [name for name in dropped if is_spare(name.split(" ", 1)[1])]
    other_dropped = [name for name in dropped if name not in spare_dropped]
    say(f"{len(changed)} endpoints differ, {len(added)} only in the new netlist, {len(other_dropped)} only in the "
        f"base (and {len(spare_dropped)} spare flip-flops)")
    for name in changed:
        print(f"  differs: {name}")
    for name in added:
        print(f"  new: {name}")
    for name in other_dropped[:20]:
        print(f"  base only: {name}")
    bad_added = [name for name in added if not name.startswith("register ")]
    if bad_added:
        raise EcoError(f"{len(bad_added)} endpoints other than registers are new, such as {bad_added[0]}")
    if other_dropped:
        raise EcoError(f"{len(other_dropped)} endpoints of the base are gone, such as {other_dropped[0]}")
    if not changed and not added:
        raise EcoError("the netlists do not differ")

    patch = find_patch(base, new, placement, changed, added, arguments.clock)

    # Check the cuts with fresh patterns, so that a chance match of signatures fails here
    say(f"checking the cuts with a second draw, seed {arguments.seed + 1}")
    base_check = Model(base_netlist, arguments.seed + 1, held={"scan_en": 0})
    new_check = Model(new_netlist, arguments.seed + 1, held={"scan_en": 0})
    check_cuts(patch, base_check, new_check)

    # Write the patch and its boundary
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    boundary = write_patch(patch, base, new, arguments.module, out / "patch.v", out / "patch.json")
    print("cut nets:")
    for cut in boundary["cuts"]:
        print(f"  {cut['new_net']:>12s} = {'~' if cut['inverted'] else ' '}{cut['base_net']:12s} driven by "
              f"{cut['driver']}, tapped {cut['distance_um']} um away ({cut['choices']} base nets match)"
              + (", routed above M4" if cut["routed_above_m4"] else ""))
    print("patch gates:")
    for gate in boundary["gates"]:
        print(f"  {gate['instance']} {gate['cell']}")
    return 0


# Kit Liberty

def command_kit_lib(arguments):
    kit = read_kit(arguments.spec)
    wanted = [cell for cell in kit if not cell.startswith(("DFF", "TIE"))]
    say(f"kit of {len(wanted)} gate types from {arguments.spec}: {' '.join(wanted)}")
    found = {}
    notice = None
    header = None
    groups = {}
    for path in kit_liberty_paths(arguments.platform):
        with gzip.open(path, "rt") as handle:
            text = handle.read()
        library = re.search(r"^\s*library\s*\([^)]*\)\s*\{", text, re.M)
        first = re.search(r"^\s*cell\s*\(", text, re.M)
        if library is None or first is None:
            raise EcoError(f"{path} has no library group or no cells")
        if notice is None:
            notice = text[:library.start()].strip()
            header = text[library.end():first.start()]
        for match in re.finditer(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{", text[library.end():first.start()], re.M):
            prefix = re.sub(r"/\*.*?\*/", "", text[library.end():library.end() + match.start()], flags=re.S)
            if prefix.count("{") == prefix.count("}"):
                groups.setdefault((match.group(1), match.group(2).strip()),
                                  balanced(text, library.end() + match.start()))
        for cell in wanted:
            match = re.search(rf"^\s*cell\s*\(\s*\"?{cell}\"?\s*\)\s*\{{", text, re.M)
            if match and cell not in found:
                found[cell] = balanced(text, match.start())
    missing = [cell for cell in wanted if cell not in found]
    if missing:
        raise EcoError(f"the kit cells {missing} are in none of the Liberty files")

    # Add the templates that the first header lacks
    extra = [text for key, text in groups.items() if not re.search(
        rf"^\s*{key[0]}\s*\(\s*{re.escape(key[1])}\s*\)\s*\{{", header, re.M)]
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    body = [notice, f"/* Kit cells of {arguments.spec}, written by scripts/eco_netlist.py */",
            "library (eco_kit) {", header.rstrip()] + [text.rstrip() for text in extra]
    body += [found[cell].rstrip() for cell in wanted]
    body.append("}")
    out.write_text("\n".join(body) + "\n")
    say(f"wrote {out} with {len(found)} cells and {len(extra)} templates taken from the other files")
    cells = read_liberty([out], {})
    for cell in wanted:
        if cells[cell].kind() != "logic":
            raise EcoError(f"{cell} in {out} is not plain logic")
    return 0


def balanced(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1] + "\n"
    raise EcoError("a Liberty group is not closed")


# Spare assignment

class Spares:
    """The free spares of the base layout by cell, with their clusters."""

    def __init__(self, base_netlist, placement):
        self.free = defaultdict(list)
        self.cluster = {}
        for name, instance in base_netlist.instances.items():
            match = SPARE.match(name)
            if not match or instance.cell.name.startswith("TIE"):
                continue
            self.cluster[name] = match.group(1)
            self.free[instance.cell.name].append(name)
        self.placement = placement
        for cell in self.free:
            self.free[cell].sort()

    def take(self, cell, target):
        if not self.free.get(cell):
            raise EcoError(f"no free spare {cell} is left")
        best = min(self.free[cell], key=lambda name: (distance(self.placement.places.get(name), target), name))
        self.free[cell].remove(best)
        return best


def net_points(base, placement, net):
    """Places of a base net's driver and loads, where it can be tapped."""
    points = []
    source = base.driver.get(net)
    if source:
        points.append(placement.of(source))
    for name, pin in base.loads.get(net, ()):
        points.append(placement.places.get(name))
    if net in base.netlist.ports:
        points.append(placement.pins.get(net))
    return [point for point in points if point is not None]


def span(points):
    """Half the perimeter of the box around the points, in um."""
    points = [point for point in points if point]
    if len(points) < 2:
        return 0.0
    return (max(point[0] for point in points) - min(point[0] for point in points)) + \
           (max(point[1] for point in points) - min(point[1] for point in points))


def command_assign(arguments):
    cells = load_cells(arguments.platform, [arguments.kit_lib])
    boundary = json.loads(Path(arguments.boundary).read_text())
    mapped = Netlist(arguments.mapped, cells)
    base_netlist = Netlist(arguments.base, cells)
    placement = Placement(arguments.def_path)
    base = Model(base_netlist, 0, held={"scan_en": 0})
    kit = read_kit(arguments.spec)
    for instance in mapped.instances.values():
        if instance.cell.name not in kit or instance.cell.kind() != "logic":
            raise EcoError(f"the mapped patch holds {instance.name} of {instance.cell.name}, which is no gate "
                           f"of the kit")
    spares = Spares(base_netlist, placement)
    say(f"{sum(len(names) for names in spares.free.values())} spares free in {len(set(spares.cluster.values()))} "
        f"clusters; the mapped patch has {len(mapped.instances)} gates")

    # Name the nets of the mapped patch after the layout
    inputs = {entry["port"]: entry["net"] for entry in boundary["inputs"]}
    outputs = {entry["port"]: entry for entry in boundary["outputs"]}
    registers = {entry["register"]: entry for entry in boundary["registers"]}
    layout_net = {}
    new_nets = []
    for port, net in inputs.items():
        layout_net[port] = net
    for name, register in registers.items():
        layout_net[register["qn_port"]] = "eco_" + identifier(name) + "_qn"
        new_nets.append(layout_net[register["qn_port"]])
    for port, entry in outputs.items():
        layout_net[port] = "eco_" + identifier(entry["instance"]) + "_d"
    for left, right in mapped.assigns:
        if left in outputs and right in layout_net:
            layout_net[left] = layout_net[right]
        else:
            raise EcoError(f"assign {left} = {right} in the mapped patch is not a port joined to a port")
    for port in outputs:
        if layout_net[port].startswith("eco_") and layout_net[port] not in new_nets:
            new_nets.append(layout_net[port])
    counter = 0
    for instance in mapped.instances.values():
        for pin, net in instance.pins.items():
            if net in ("0", "1"):
                raise EcoError(f"{instance.name}/{pin} of the mapped patch is tied to {net}")
            if net not in layout_net:
                counter += 1
                layout_net[net] = f"eco_n{counter}"
                new_nets.append(layout_net[net])
    unmapped = [port for port in mapped.ports if port not in layout_net]
    if unmapped:
        raise EcoError(f"ports {unmapped} of the mapped patch are not in {arguments.boundary}")

    # Fix the boundary at the changed registers and at the pin of each base net nearest them
    points = defaultdict(list)
    anchor = centre([placement.places.get(entry["instance"]) for entry in outputs.values()
                     if entry["kind"] == "changed"])
    for port, entry in outputs.items():
        if entry["kind"] == "changed":
            points[layout_net[port]].append(placement.places.get(entry["instance"]))
    chosen_taps = {cut["base_net"]: cut.get("tap_um") for cut in boundary["cuts"] if cut.get("tap_um")}
    for port, net in inputs.items():
        taps = net_points(base, placement, net)
        if not taps:
            raise EcoError(f"the base net {net} has no placed pin")
        if net in chosen_taps:
            points[net].append(tuple(chosen_taps[net]))
        else:
            points[net].append(min(taps, key=lambda point: distance(point, anchor)) if anchor else centre(taps))
    if anchor is None:
        anchor = centre([point for values in points.values() for point in values])

    # Trace which patch output each net of the mapped patch feeds
    readers = defaultdict(list)
    for instance in mapped.instances.values():
        for pin, net in instance.pins.items():
            if pin_direction(instance.cell, pin) == "input":
                readers[net].append(instance)
    feeds = {}

    def reached(net):
        if net not in feeds:
            feeds[net] = set()
            if net in outputs:
                feeds[net].add(outputs[net]["instance"])
            for reader in readers.get(net, ()):
                for pin in reader.cell.outputs:
                    feeds[net] |= reached(reader.pins[pin])
        return feeds[net]

    # Choose each spare flip-flop amid the base nets that its data input reads, so that its cone stays short
    fixed = {net: list(values) for net, values in points.items()}
    chosen = {}
    roles = {}
    for name, register in sorted(registers.items()):
        sources = [point for port, net in inputs.items() if name in reached(port) for point in points[net]]
        spare = spares.take(register["spare_cell"], centre(sources) or anchor)
        chosen[spare] = {"D": layout_net[register["d_port"]], "QN": layout_net[register["qn_port"]]}
        roles[spare] = f"register {name}"
        for pin, net in chosen[spare].items():
            points[net].append(placement.places.get(spare))
        say(f"spare flip-flop {spare} ({spares.cluster[spare]}) holds {name}")

    # Place each gate on the nearest free spare of its cell, most fixed neighbours first
    gates = dict(mapped.instances)
    while gates:
        def known(instance):
            return sum(1 for net in instance.pins.values() if points.get(layout_net[net]))
        name = max(sorted(gates), key=lambda gate: known(gates[gate]))
        instance = gates.pop(name)
        nets = [layout_net[net] for net in instance.pins.values()]
        target = centre([centre(points[net]) for net in nets if points.get(net)])
        spare = spares.take(instance.cell.name, target)
        chosen[spare] = {pin: layout_net[net] for pin, net in instance.pins.items()}
        cones = sorted(name for pin in instance.cell.outputs for name in reached(instance.pins[pin]))
        roles[spare] = f"{instance.cell.name.split('_')[0]} in the cone of {' and '.join(cones)}/D"
        for net in nets:
            points[net].append(placement.places.get(spare))

    # Move each spare in turn to the free spare of its cell that shortens its nets most, until none moves
    # The greedy order above places a gate before its neighbours, so a cone can end up spread over several clusters.
    def length_of(net, moved, place):
        spots = list(fixed.get(net, []))
        for spare, pins in chosen.items():
            if net in pins.values():
                spots.append(place if spare == moved else placement.places.get(spare))
        return span([spot for spot in spots if spot])

    for rounds in range(1, REFINE_ROUNDS + 1):
        moves = 0
        for spare in sorted(chosen):
            cell = base_netlist.instances[spare].cell.name
            nets = set(chosen[spare].values())
            here = sum(length_of(net, spare, placement.places.get(spare)) for net in nets)
            best = min(spares.free.get(cell, []), default=None,
                       key=lambda other: (sum(length_of(net, spare, placement.places.get(other)) for net in nets),
                                          other))
            if best is None:
                continue
            there = sum(length_of(net, spare, placement.places.get(best)) for net in nets)
            if there < here - 0.5:
                spares.free[cell].remove(best)
                spares.free[cell].append(spare)
                spares.free[cell].sort()
                chosen[best] = chosen.pop(spare)
                roles[best] = roles.pop(spare)
                moves += 1
        total = sum(span([spot for spot in fixed.get(net, []) + [placement.places.get(spare) for spare, pins
                                                                 in chosen.items() if net in pins.values()] if spot])
                    for net in new_nets)
        say(f"refinement round {rounds}: {moves} spares moved, new nets span {total:.0f} um in all")
        if not moves:
            break
    points = defaultdict(list, {net: list(values) for net, values in fixed.items()})
    for spare, pins in chosen.items():
        for net in pins.values():
            points[net].append(placement.places.get(spare))

    # Buffer long new nets through a spare of a cluster between their ends
    buffers = []
    for net in list(new_nets):
        places = [point for point in points.get(net, []) if point]
        if len(places) < 2:
            continue
        driver = [spare for spare, pins in chosen.items() for pin, value in pins.items()
                  if value == net and pin_direction(base_netlist.instances[spare].cell, pin) == "output"]
        length = span(places)
        if length <= LONG_NET_UM or not driver:
            continue
        start = placement.places.get(driver[0])
        ends = [point for point in places if point != start]
        far = max(ends, key=lambda point: distance(point, start))

        # Chain one buffer for each further stretch of the limit, at the clusters nearest the line to the far end
        count = math.ceil(distance(start, far) / LONG_NET_UM) - 1
        if count < 1:
            continue
        stages = []
        for step in range(1, count + 1):
            along = (start[0] + (far[0] - start[0]) * step / (count + 1),
                     start[1] + (far[1] - start[1]) * step / (count + 1))
            stages.append(spares.take("BUFx2_ASAP7_75t_L", along))
        # Only the loads beyond the limit from the driver move behind the chain; the near ones stay on the net
        buffered = f"{net}_buf{count}"
        for other, pins in chosen.items():
            if other == driver[0] or distance(placement.places.get(other), start) <= LONG_NET_UM:
                continue
            for pin, value in pins.items():
                if value == net and pin_direction(base_netlist.instances[other].cell, pin) != "output":
                    pins[pin] = buffered
        for port, value in list(layout_net.items()):
            if value == net and port in outputs and \
                    distance(placement.places.get(outputs[port]["instance"]), start) > LONG_NET_UM:
                layout_net[port] = buffered
        previous = net
        for step, spare in enumerate(stages, 1):
            following = f"{net}_buf{step}"
            new_nets.append(following)
            chosen[spare] = {"A": previous, "Y": following}
            roles[spare] = f"buffer {step} of {count} on {net}, {length:.0f} um"
            buffers.append((spare, net, length))
            previous = following
        names = ", ".join(f"{spare} ({spares.cluster[spare]})" for spare in stages)
        say(f"net {net} spans {length:.0f} um, so {names} buffer it")

    # Report the new nets by their span
    placed = defaultdict(list)
    for spare, pins in chosen.items():
        for pin, net in pins.items():
            placed[net].append(placement.places.get(spare))
    for port, entry in outputs.items():
        if entry["kind"] == "changed":
            placed[layout_net[port]].append(placement.places.get(entry["instance"]))
    print("new nets (pins, span of their pins):")
    for net in new_nets:
        print(f"  {net:28s} {len(placed[net]):2d}  {span(placed[net]):6.1f} um")
    taps = sorted(((span(points[net]), net) for net in inputs.values()), reverse=True)
    print(f"base nets tapped: {len(taps)}, the widest spanning {taps[0][0]:.1f} um with its new pins" if taps else "")

    # Write the edit list
    edits = ["# Written by scripts/eco_netlist.py from " + arguments.mapped,
             "# Names are spelt as in the DEF and as odb's getName returns them (brackets escaped, u_a\\[1\\])"]
    for net in new_nets:
        edits.append(f"net\t{net}")
    for port, entry in outputs.items():
        if entry["kind"] != "changed":
            continue
        edits.append(f"disconnect\t{def_name(entry['instance'])}\t{entry['pin']}")
        edits.append(f"connect\t{def_name(entry['instance'])}\t{entry['pin']}\t{def_name(layout_net[port])}")
    summary = ["spare\tcluster\tcell\trole\tnets"]
    for spare, pins in chosen.items():
        cell = base_netlist.instances[spare].cell
        for pin in cell.inputs:
            if pin not in pins and pin != "CLK":
                raise EcoError(f"{spare}/{pin} would stay on its tie net")
        for pin, net in sorted(pins.items()):
            if pin_direction(cell, pin) == "input":
                edits.append(f"disconnect\t{spare}\t{pin}")
            edits.append(f"connect\t{spare}\t{pin}\t{def_name(net)}")
        edits.append(f"use\t{spare}\t{spares.cluster[spare]}\t{roles[spare]}")
        summary.append(f"{spare}\t{spares.cluster[spare]}\t{cell.name}\t{roles[spare]}\t"
                       + " ".join(f"{pin}={net}" for pin, net in sorted(pins.items())))
    Path(arguments.edits).write_text("\n".join(edits) + "\n")
    Path(arguments.summary).write_text("\n".join(summary) + "\n")
    say(f"wrote {arguments.edits} ({len(edits) - 2} edits) and {arguments.summary} ({len(chosen)} spares)")
    for line in summary[1:]:
        print("  " + line.replace("\t", "  "))
    return 0


# Apply the edit list to the netlist

def read_edits(path):
    edits = []
    arity = {"net": 2, "disconnect": 3, "connect": 4, "use": 4}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] not in arity or len(fields) != arity[fields[0]]:
            raise EcoError(f"{path} line {number} is not an edit: {line}")
        edits.append(fields)
    return edits


def command_apply(arguments):
    edits = read_edits(arguments.edits)
    text = Path(arguments.base).read_text()

    # Gather the pin changes of each instance
    pins = defaultdict(dict)
    nets = []
    for fields in edits:
        if fields[0] == "net":
            nets.append(fields[1])
        elif fields[0] == "disconnect":
            pins[from_def(fields[1])].setdefault(fields[2], None)
        elif fields[0] == "connect":
            pins[from_def(fields[1])][fields[2]] = from_def(fields[3])
    # Rewrite the pin lists of those instances and declare the new nets
    replacements = []
    for name, changes in pins.items():
        token = escaped(name).strip()
        pattern = re.compile(re.escape(token) + r"\s*\(")
        matches = [match for match in pattern.finditer(text) if text[match.start() - 1].isspace()]
        if len(matches) != 1:
            raise EcoError(f"instance {name} is found {len(matches)} times in {arguments.base}")
        start = matches[0].end()
        end = text.find(");", start)
        connections = dict(CONNECTION.findall(text[start:end]))
        for pin, net in changes.items():
            if net is None:
                connections.pop(pin, None)
            else:
                connections[pin] = net if "[" in net else escaped(net).strip()
        replacements.append((start, end, ",\n    ".join(f".{pin}({net})" for pin, net in connections.items())))
    for start, end, body in sorted(replacements, reverse=True):
        text = text[:start] + body + text[end:]
    declarations = "".join(f" wire {net};\n" for net in nets)
    anchor = re.search(r"\n\s*wire ", text)
    text = text[:anchor.start() + 1] + declarations + text[anchor.start() + 1:]
    Path(arguments.out).write_text(text)
    say(f"wrote {arguments.out}: {len(nets)} nets added, {len(pins)} instances rewired")

    # Compare the patched netlist with the new one, the spare flip-flops taking the names of their registers
    if arguments.new:
        uses = {fields[1]: fields[3] for fields in edits if fields[0] == "use" and fields[3].startswith("register ")}
        rename = {from_def(spare): role.split(" ", 1)[1] for spare, role in uses.items()}
        cells = load_cells(arguments.platform)
        patched_netlist = Netlist(arguments.out, cells)
        new_netlist = Netlist(arguments.new, cells)
        ignored = set(arguments.ignore_port)
        for seed in range(arguments.seed, arguments.seed + arguments.draws):
            patched = Model(patched_netlist, seed, held={"scan_en": 0}, rename=rename)
            new = Model(new_netlist, seed, held={"scan_en": 0})
            changed, added, dropped = compare(patched, new, ignored)
            dropped = [name for name in dropped if not is_spare(name.split(" ", 1)[1])]
            say(f"draw {seed}: {len(changed)} endpoints differ, {len(added)} only in the new netlist, "
                f"{len(dropped)} only in the patched one")
            if changed or added or dropped:
                for name in (changed + added + dropped)[:10]:
                    print(f"  {name}")
                raise EcoError("the patched netlist differs from the new netlist")
        say(f"the patched netlist equals the new netlist at every endpoint in {arguments.draws} draws of "
            f"{WORD_BITS} patterns, with {', '.join(f'{spare} as {name}' for spare, name in rename.items())}")

        # Prove the rewired registers over every value of the inputs that their cones read
        rewired = sorted({from_def(fields[1]) for fields in edits if fields[0] == "connect" and fields[2] == "D"})
        for name in rewired:
            register = rename.get(name, name)
            count, equal = prove_endpoint(patched, new, register, arguments.exhaustive)
            if equal is None:
                say(f"{register}: its cones read {count} free inputs, over {arguments.exhaustive}, so it is "
                    f"compared by the draws alone")
            elif not equal:
                raise EcoError(f"{register} differs from the new netlist for some of the {1 << count} values of "
                               f"the {count} free inputs that its cones read")
            else:
                say(f"{register}: proved over all {1 << count} values of the {count} free inputs that its cones read")
    return 0


def command_name_spares(arguments):
    edits = read_edits(arguments.edits)
    rename = {from_def(fields[1]): fields[3].split(" ", 1)[1] for fields in edits
              if fields[0] == "use" and fields[3].startswith("register ")}
    text = Path(arguments.netlist).read_text()
    for spare, register in rename.items():
        pattern = re.compile(re.escape(escaped(spare).strip()) + r"(\s*\()")
        matches = [match for match in pattern.finditer(text) if text[match.start() - 1].isspace()]
        if len(matches) != 1:
            raise EcoError(f"instance {spare} is found {len(matches)} times in {arguments.netlist}")
        text = text[:matches[0].start()] + escaped(register) + " " + text[matches[0].end(1) - 1:]
    Path(arguments.out).write_text(text)
    say(f"wrote {arguments.out}, a copy of {arguments.netlist} with "
        f"{', '.join(f'{spare} named {register}' for spare, register in rename.items())}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    commands = parser.add_subparsers(dest="command", required=True)

    diff = commands.add_parser("diff")
    diff.add_argument("--base", required=True)
    diff.add_argument("--new", required=True)
    diff.add_argument("--def", dest="def_path", required=True)
    diff.add_argument("--out", required=True)
    diff.add_argument("--module", default="eco_patch")
    diff.add_argument("--seed", type=int, default=1)
    diff.add_argument("--clock", action="append", default=None)
    diff.add_argument("--ignore-port", action="append", default=["scan_out"])
    diff.add_argument("--liberty", action="append", default=[], help="Liberty read after the kit's, whose cells "
                      "take the place of those of the same name")

    kit_lib = commands.add_parser("kit-lib")
    kit_lib.add_argument("--spec", default="doc/specification.rst")
    kit_lib.add_argument("--out", required=True)

    assign = commands.add_parser("assign")
    assign.add_argument("--base", required=True)
    assign.add_argument("--def", dest="def_path", required=True)
    assign.add_argument("--mapped", required=True)
    assign.add_argument("--boundary", required=True)
    assign.add_argument("--kit-lib", required=True)
    assign.add_argument("--spec", default="doc/specification.rst")
    assign.add_argument("--edits", required=True)
    assign.add_argument("--summary", required=True)

    apply = commands.add_parser("apply")
    apply.add_argument("--base", required=True)
    apply.add_argument("--edits", required=True)
    apply.add_argument("--out", required=True)
    apply.add_argument("--new", help="new netlist, compared with the patched one by random simulation")
    apply.add_argument("--seed", type=int, default=11)
    apply.add_argument("--draws", type=int, default=2)
    apply.add_argument("--exhaustive", type=int, default=24, help="most free inputs of a cone proved by trying "
                       "every value")
    apply.add_argument("--ignore-port", action="append", default=["scan_out"])

    name_spares = commands.add_parser("name-spares", help="copy a netlist with each spare flip-flop in use named "
                                      "after its register, for the equivalence check")
    name_spares.add_argument("--edits", required=True)
    name_spares.add_argument("--netlist", required=True)
    name_spares.add_argument("--out", required=True)

    arguments = parser.parse_args()
    if getattr(arguments, "clock", 1) is None:
        arguments.clock = CLOCK_PORTS
    handlers = {"diff": command_diff, "kit-lib": command_kit_lib, "assign": command_assign, "apply": command_apply,
                "name-spares": command_name_spares}
    try:
        return handlers[arguments.command](arguments)
    except (EcoError, OSError) as error:
        print(f"eco_netlist: FAIL {error}", flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
