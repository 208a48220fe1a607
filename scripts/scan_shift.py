#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py: scan shift simulation of the gate-level netlist
# ----------------------------------------------------------------------------
# Run as: python3 scripts/scan_shift.py [NETLIST=FILE] [--mutate KIND[:CHAIN]].
# The exit status is 0 only when every chain traces and shifts as traced.

import argparse
import glob
import gzip
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

# ---------------------------------------------------------------- settings
ROOT          = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME     = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM      = os.path.join(FLOW_HOME, "platforms", "asap7")
LIB_DIR       = os.path.join(PLATFORM, "lib", "NLDM")
DEFAULT_NET   = os.path.join(ROOT, "build/flow/results/asap7/rapla_asm/base/6_final.v")
DEFAULT_BUILD = os.path.join(ROOT, "build/scan")
TOP           = "rapla_asm"
CHAINS        = 17
RING_CHAIN    = 16
MAX_JOBS      = 6
MUTATE_CHAIN  = 5
VT_LIBS       = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
MACROS        = ("fakeram_256x64", "fakeram7_64x256", "fakeram7_256x32")

# Clock gate behaviour the hand model implements (Liberty statetable rows)
ICG_TABLE     = "LLL:-:L,LLH:-:H,LHL:-:H,LHH:-:H,H--:-:N"


class Failure(Exception):
    pass


def chain_clock(chain):
    return "ring_clk" if chain == RING_CHAIN else "clk"


# ---------------------------------------------------------------- Liberty expressions
# Precedence from high to low: ! and postfix ', then ^, then * & or blank, then + |.
EXPR_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


def parse_expression(text):
    tokens = []
    for name, const, symbol in EXPR_TOKEN.findall(text.strip()):
        if name:
            tokens.append(("var", name))
        elif const:
            tokens.append(("const", int(const)))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else ("end", None)

    def take():
        token = peek()
        position[0] += 1
        return token

    def starts_factor(token):
        return token[0] in ("var", "const") or token in (("op", "!"), ("op", "("))

    def factor():
        token = take()
        if token == ("op", "!"):
            node = ("not", factor())
        elif token == ("op", "("):
            node = expression()
            if take() != ("op", ")"):
                raise Failure("Liberty expression '%s': missing ')'" % text)
        elif token[0] in ("var", "const"):
            node = token
        else:
            raise Failure("Liberty expression '%s' not understood" % text)
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def xor_term():
        node = factor()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, factor())
        return node

    def and_term():
        node = xor_term()
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                take()
            elif not starts_factor(token):
                return node
            node = ("and", node, xor_term())

    def expression():
        node = and_term()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            node = ("or", node, and_term())
        return node

    tree = expression()
    if peek()[0] != "end":
        raise Failure("Liberty expression '%s' has trailing text" % text)
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def verilog_expression(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return "1'b%d" % tree[1]
    if kind == "not":
        return "~%s" % verilog_expression(tree[1])
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return "(%s %s %s)" % (verilog_expression(tree[1]), operator, verilog_expression(tree[2]))


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(child) for child in tree[1:]))


# ---------------------------------------------------------------- Liberty cells
class LibertyCell:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.pins = {}
        self.functions = {}
        self.widths = {}
        self.groups = []
        self.attributes = {}


GROUP_LINE = re.compile(r"^\s*([A-Za-z_]+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE  = re.compile(r"^\s*([A-Za-z_]+)\s*:\s*\"?([^\";]*)\"?\s*;?")


def read_liberty(path, wanted, cells, bus_types):
    opener = gzip.open if path.endswith(".gz") else open
    depth = 0
    cell = None
    cell_depth = 0
    pin = None
    pin_depth = 0
    group = None
    group_depth = 0
    type_name = None
    with opener(path, "rt", errors="replace") as handle:
        for line in handle:
            match = GROUP_LINE.match(line)
            if match:
                kind, name = match.group(1), match.group(2).replace('"', "").strip()
                if kind == "cell" and name in wanted and name not in cells:
                    cell = LibertyCell(name, path)
                    cells[name] = cell
                    cell_depth = depth
                elif kind == "type" and cell is None:
                    type_name = name
                    bus_types[name] = {}
                elif cell is not None and depth == cell_depth + 1:
                    if kind in ("pin", "bus"):
                        pin = name
                        pin_depth = depth
                        cell.pins[pin] = None
                    elif kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                        group = {"kind": kind, "names": name, "text": ""}
                        group_depth = depth
                        cell.groups.append(group)
            else:
                match = ATTRIBUTE.match(line)
                if match:
                    key, value = match.group(1), match.group(2).strip()
                    if type_name is not None:
                        bus_types[type_name][key] = value
                    elif pin is not None and depth == pin_depth + 1:
                        if key == "direction":
                            cell.pins[pin] = value
                        elif key in ("function", "state_function"):
                            cell.functions[pin] = value
                        elif key == "bus_type":
                            cell.widths[pin] = value
                    elif group is not None and depth == group_depth + 1:
                        group[key] = value
                    elif cell is not None and depth == cell_depth + 1:
                        cell.attributes[key] = value
            if group is not None and group["kind"] == "statetable":
                group["text"] += line

            depth += line.count("{") - line.count("}")
            if type_name is not None and depth <= 1:
                type_name = None
            if group is not None and depth <= group_depth:
                group = None
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None


def liberty_cells(masters):
    wanted = set(masters)
    cells = {}
    bus_types = {}
    macros = [name for name in wanted if name in MACROS]
    for name in macros:
        read_liberty(os.path.join(LIB_DIR, name + ".lib"), wanted, cells, bus_types)

    tags = set()
    for name in wanted - set(macros):
        match = re.search(r"_ASAP7_75t_(L|SL|R)$", name)
        if not match:
            raise Failure("cell %s is neither an ASAP7 standard cell nor a known macro" % name)
        tags.add(VT_LIBS[match.group(1)])
    for tag in sorted(tags):
        paths = sorted(glob.glob(os.path.join(LIB_DIR, "asap7sc7p5t_*_%s_TT_nldm_*.lib*" % tag)))
        if not paths:
            raise Failure("no %s Liberty files in %s" % (tag, LIB_DIR))
        for path in paths:
            read_liberty(path, wanted, cells, bus_types)

    missing = sorted(wanted - set(cells))
    if missing:
        raise Failure("no Liberty cell for: %s" % " ".join(missing))
    for cell in cells.values():
        for pin in [pin for pin, direction in cell.pins.items() if direction == "internal"]:
            del cell.pins[pin]
        for pin, direction in cell.pins.items():
            if direction not in ("input", "output"):
                raise Failure("%s pin %s has direction '%s'" % (cell.name, pin, direction))
        for pin, type_name in list(cell.widths.items()):
            bus = bus_types.get(type_name, {})
            if "bit_from" not in bus or "bit_to" not in bus:
                raise Failure("%s bus %s: type %s has no bit range" % (cell.name, pin, type_name))
            cell.widths[pin] = (int(bus["bit_from"]), int(bus["bit_to"]))
    return cells


# ---------------------------------------------------------------- cell models
def link_kind(cell):
    """'buffer' or 'inverter' for a one-input cell, else None."""
    inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
    if cell.groups or len(inputs) != 1 or len(outputs) != 1 or outputs[0] not in cell.functions:
        return None
    tree = parse_expression(cell.functions[outputs[0]])
    table = tuple(evaluate(tree, {inputs[0]: value}) for value in (0, 1))
    return {(0, 1): "buffer", (1, 0): "inverter"}.get(table)


def scan_stage(cell):
    """(output pin, inverting) of a scan flop, else None."""
    if len(cell.groups) != 1 or cell.groups[0]["kind"] != "ff" or not {"SI", "SE", "D"} <= set(cell.pins):
        return None
    group = cell.groups[0]
    state, state_inverted = [name.strip() for name in group["names"].split(",")]
    next_state = parse_expression(group["next_state"])
    shifted = {(data, scan): evaluate(next_state, {"D": data, "SE": 1, "SI": scan})
               for data in (0, 1) for scan in (0, 1)}
    if len(set(shifted[(0, scan)] for scan in (0, 1))) != 2 or any(
            shifted[(0, scan)] != shifted[(1, scan)] for scan in (0, 1)):
        return None
    outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
    if len(outputs) != 1 or cell.functions.get(outputs[0]) not in (state, state_inverted):
        return None
    inverting = (shifted[(0, 0)] == 1) != (cell.functions[outputs[0]] == state_inverted)
    return outputs[0], inverting


def port_list(cell):
    lines = []
    for pin in sorted(cell.pins):
        width = cell.widths.get(pin)
        bits = "[%d:%d] " % width if width else ""
        lines.append("  %s %s%s;" % (cell.pins[pin], bits, pin))
    return "module %s (%s);\n%s\n" % (cell.name, ", ".join(sorted(cell.pins)), "\n".join(lines))


def flop_model(cell):
    group = cell.groups[0]
    if "clear" in group or "preset" in group:
        raise Failure("%s: flop with clear or preset has no model here" % cell.name)
    state, state_inverted = [name.strip() for name in group["names"].split(",")]
    clock = parse_expression(group["clocked_on"])
    if clock[0] == "var":
        edge = "posedge %s" % clock[1]
    elif clock[0] == "not" and clock[1][0] == "var":
        edge = "negedge %s" % clock[1][1]
    else:
        raise Failure("%s: clocked_on '%s' not understood" % (cell.name, group["clocked_on"]))
    next_state = verilog_expression(parse_expression(group["next_state"]))
    text = port_list(cell) + "  reg state;\n"
    text += "  always @(%s)\n    state <= %s;\n" % (edge, next_state)
    for pin, function in sorted(cell.functions.items()):
        if function == state:
            text += "  assign %s = state;\n" % pin
        elif function == state_inverted:
            text += "  assign %s = ~state;\n" % pin
        else:
            raise Failure("%s: output %s = '%s' not understood" % (cell.name, pin, function))
    return text + "endmodule\n"


def latch_model(cell):
    group = cell.groups[0]
    if "clear" in group or "preset" in group:
        raise Failure("%s: latch with clear or preset has no model here" % cell.name)
    state, state_inverted = [name.strip() for name in group["names"].split(",")]
    enable = parse_expression(group["enable"])
    data = parse_expression(group["data_in"])
    sensitivity = sorted(variables(enable) | variables(data))
    text = port_list(cell) + "  reg state;\n"
    text += "  always @(%s)\n    if (%s)\n      state = %s;\n" % (
        " or ".join(sensitivity), verilog_expression(enable), verilog_expression(data))
    for pin, function in sorted(cell.functions.items()):
        value = {state: "state", state_inverted: "~state"}.get(function)
        if value is None:
            raise Failure("%s: output %s = '%s' not understood" % (cell.name, pin, function))
        text += "  assign %s = %s;\n" % (pin, value)
    return text + "endmodule\n"


def clock_gate_model(cell):
    table = re.search(r"table\s*:\s*\"(.*)\"", cell.groups[0]["text"].replace("\\", ""), re.S)
    rows = re.sub(r"\s+", "", table.group(1)) if table else ""
    expected_pins = {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}
    if (cell.attributes.get("clock_gating_integrated_cell") != "latch_posedge_precontrol"
            or cell.pins != expected_pins or cell.groups[0]["names"].replace(" ", "") != "CLKENASE,IQ"
            or rows != ICG_TABLE or cell.functions.get("GCLK", "").replace(" ", "") != "CLK&IQ"):
        raise Failure("%s: clock gate differs from the modelled latch_posedge_precontrol" % cell.name)
    text = port_list(cell) + "  reg enable;\n"
    text += "  always @(CLK or ENA or SE)\n    if (!CLK)\n      enable = ENA | SE;\n"
    text += "  assign GCLK = CLK & enable;\n"
    return text + "endmodule\n"


def macro_model(cell):
    text = port_list(cell)
    for pin, direction in sorted(cell.pins.items()):
        if direction == "output":
            text += "  assign %s = 0;\n" % pin
    return text + "endmodule\n"


def combinational_models(cells, work):
    """Yosys builds the models of the cells without state from Liberty."""
    names = sorted(name for name, cell in cells.items() if not cell.groups and name not in MACROS)
    paths = sorted({cells[name].path for name in names})
    if not names:
        return {}
    if shutil.which("yosys") is None:
        raise Failure("yosys is not on PATH")
    output = os.path.join(work, "liberty_cells.v")
    script = "".join("read_liberty %s\n" % path for path in paths)
    script += "write_verilog -noattr %s\n" % output
    script_path = os.path.join(work, "liberty_cells.ys")
    with open(script_path, "w") as handle:
        handle.write(script)
    log = os.path.join(work, "liberty_cells.log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-s", script_path], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise Failure("yosys failed reading Liberty, see %s" % log)
    with open(output) as handle:
        text = handle.read()
    modules = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\(.*?^endmodule\n", text, re.S | re.M):
        modules[match.group(1)] = match.group(0)
    models = {}
    for name in names:
        model = modules.get(name)
        if model is None:
            raise Failure("yosys wrote no model of %s" % name)
        if re.search(r"\b(reg|always)\b", model):
            raise Failure("yosys model of %s holds state" % name)
        for pin, direction in cells[name].pins.items():
            if not re.search(r"^\s*%s\s+%s\s*;" % (direction, re.escape(pin)), model, re.M):
                raise Failure("yosys model of %s lacks %s %s" % (name, direction, pin))
            if direction == "output" and (pin not in cells[name].functions
                                          or not re.search(r"^\s*assign\s+%s\s*=" % re.escape(pin), model, re.M)):
                raise Failure("%s output %s has no function" % (name, pin))
        models[name] = model
    return models


def write_models(cells, work):
    models = combinational_models(cells, work)
    for name, cell in sorted(cells.items()):
        if name in models:
            continue
        if name in MACROS:
            models[name] = macro_model(cell)
        elif len(cell.groups) != 1:
            raise Failure("%s: no model for %d state groups" % (name, len(cell.groups)))
        elif cell.groups[0]["kind"] == "ff":
            models[name] = flop_model(cell)
        elif cell.groups[0]["kind"] == "latch":
            models[name] = latch_model(cell)
        elif cell.groups[0]["kind"] == "statetable" and name.startswith("ICG"):
            models[name] = clock_gate_model(cell)
        else:
            raise Failure("%s: no model for a %s group" % (name, cell.groups[0]["kind"]))
    path = os.path.join(work, "cells.v")
    with open(path, "w") as handle:
        handle.write("".join(models[name] + "\n" for name in sorted(models)))
    return path


# ---------------------------------------------------------------- netlist
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<const>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.X | re.S)
PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


class Instance:
    __slots__ = ("name", "master", "pins", "position")

    def __init__(self, name, master, position):
        self.name = name
        self.master = master
        self.pins = {}
        self.position = position


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = []
        self.vectors = {}
        self.ports = {}
        self.instances = []
        self.assigns = []
        self.tokenize()
        self.parse()

    def line_of(self, position):
        return self.text.count("\n", 0, position) + 1

    def tokenize(self):
        position = 0
        text = self.text
        for match in TOKEN.finditer(text):
            if match.start() != position:
                raise Failure("%s line %d: unparsed text '%s'" % (
                    self.path, self.line_of(position), text[position:match.start()][:40]))
            position = match.end()
            kind = match.lastgroup
            if kind not in ("space", "comment"):
                self.tokens.append((kind, match.group(kind), match.start()))
        if position != len(text):
            raise Failure("%s line %d: unparsed text" % (self.path, self.line_of(position)))
        self.tokens.append(("end", "", len(text)))

    def error(self, index, what):
        token = self.tokens[min(index, len(self.tokens) - 1)]
        raise Failure("%s line %d: %s near '%s'" % (self.path, self.line_of(token[2]), what, token[1]))

    def expect(self, index, value):
        if self.tokens[index][1] != value:
            self.error(index, "expected '%s'" % value)
        return index + 1

    def identifier(self, index):
        kind, value, _ = self.tokens[index]
        if kind == "name":
            return value, index + 1
        if kind == "escaped":
            name = value[1:]
            return (name if PLAIN.match(name) else value), index + 1
        self.error(index, "expected a name")

    def statements(self):
        """Yields (first token index, last token index) of every statement."""
        index = 0
        while self.tokens[index][1] != "module":
            if self.tokens[index][0] == "end":
                self.error(index, "no module")
            index += 1
        start = index
        while True:
            kind, value, _ = self.tokens[index]
            if kind == "end":
                self.error(index, "no endmodule")
            if value == "endmodule" and kind == "name":
                return
            if value == ";" and kind == "symbol":
                yield start, index
                start = index + 1
            index += 1

    def parse(self):
        declarations = ("input", "output", "inout", "wire")
        bodies = []
        name = None
        for first, last in self.statements():
            keyword = self.tokens[first][1]
            if keyword == "module":
                name, _ = self.identifier(first + 1)
            elif keyword in declarations:
                self.declaration(first, last)
            else:
                bodies.append((first, last))
        if name != TOP:
            raise Failure("%s: module is '%s', not %s" % (self.path, name, TOP))
        for first, last in bodies:
            if self.tokens[first][1] == "assign":
                self.assignment(first, last)
            else:
                self.instance(first, last)

    def declaration(self, first, last):
        keyword = self.tokens[first][1]
        index = first + 1
        width = None
        if self.tokens[index][1] == "[":
            msb, lsb = int(self.tokens[index + 1][1]), int(self.tokens[index + 3][1])
            index = self.expect(index + 2, ":")
            index = self.expect(index + 1, "]")
            width = (msb, lsb)
        while index < last:
            name, index = self.identifier(index)
            if width:
                self.vectors[name] = width
            if keyword != "wire":
                self.ports[name] = keyword
            if index < last:
                index = self.expect(index, ",")
        if index != last:
            self.error(index, "unparsed declaration")

    def bits(self, index):
        """Parses a connection expression; returns (bit list, next index)."""
        kind, value, _ = self.tokens[index]
        if value == "{" and kind == "symbol":
            bits = []
            index += 1
            while True:
                part, index = self.bits(index)
                bits.extend(part)
                if self.tokens[index][1] == "}":
                    return bits, index + 1
                index = self.expect(index, ",")
        if kind == "const":
            size, digits = value.split("'")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[digits.lstrip("sS")[0].lower()]
            digits = digits.lstrip("sS")[1:].replace("_", "")
            if re.search(r"[xXzZ?]", digits):
                self.error(index, "unknown bits in a constant")
            number = int(digits, base)
            count = int(size) if size else 32
            return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(count))], index + 1
        name, index = self.identifier(index)
        if self.tokens[index][1] == "[":
            high = int(self.tokens[index + 1][1])
            if self.tokens[index + 2][1] == ":":
                low = int(self.tokens[index + 3][1])
                index = self.expect(index + 4, "]")
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)], index
            index = self.expect(index + 2, "]")
            return ["%s[%d]" % (name, high)], index
        if name in self.vectors:
            high, low = self.vectors[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)], index
        return [name], index

    def assignment(self, first, last):
        left, index = self.bits(first + 1)
        index = self.expect(index, "=")
        right, index = self.bits(index)
        if index != last or len(left) != len(right):
            self.error(index, "unparsed assign")
        self.assigns.extend(zip(left, right))

    def instance(self, first, last):
        master, index = self.identifier(first)
        if self.tokens[index][1] == "#":
            self.error(index, "parameters on an instance")
        name, index = self.identifier(index)
        instance = Instance(name, master, self.tokens[first][2])
        index = self.expect(index, "(")
        while self.tokens[index][1] != ")":
            index = self.expect(index, ".")
            pin, index = self.identifier(index)
            index = self.expect(index, "(")
            if self.tokens[index][1] == ")":
                bits = []
            else:
                bits, index = self.bits(index)
            index = self.expect(index, ")")
            instance.pins[pin] = bits
            if self.tokens[index][1] == ",":
                index += 1
        if index + 1 != last:
            self.error(index, "unparsed instance")
        self.instances.append(instance)


# ---------------------------------------------------------------- connectivity
class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.links = {name: link_kind(cell) for name, cell in cells.items() if name not in MACROS}
        self.stages = {name: scan_stage(cell) for name, cell in cells.items() if name not in MACROS}
        self.drivers = {}
        problems = []

        def drive(bit, source):
            if bit.startswith("1'b"):
                return
            if bit in self.drivers:
                problems.append("net %s has two drivers: %s and %s" % (
                    bit, self.describe(self.drivers[bit]), self.describe(source)))
            self.drivers[bit] = source

        for port, direction in netlist.ports.items():
            if direction == "inout":
                problems.append("port %s is inout" % port)
            if direction == "input":
                for bit in self.port_bits(port):
                    drive(bit, ("port", bit))
        for left, right in netlist.assigns:
            drive(left, ("assign", right))
        for instance in netlist.instances:
            cell = cells[instance.master]
            for pin, bits in instance.pins.items():
                direction = cell.pins.get(pin)
                if direction is None:
                    problems.append("%s (%s) has no pin %s" % (instance.name, instance.master, pin))
                else:
                    high, low = cell.widths.get(pin, (0, 0))
                    if len(bits) not in (0, abs(high - low) + 1):
                        problems.append("%s (%s) pin %s has %d bits, not %d" % (
                            instance.name, instance.master, pin, len(bits), abs(high - low) + 1))
                    if direction == "output":
                        for bit in bits:
                            drive(bit, ("cell", instance, pin))
        if problems:
            more = "; and %d more" % (len(problems) - 5) if len(problems) > 5 else ""
            raise Failure("; ".join(problems[:5]) + more)
        self.clock_roots = {}

    def port_bits(self, port):
        if port in self.netlist.vectors:
            high, low = self.netlist.vectors[port]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (port, bit) for bit in range(high, low + step, step)]
        return [port]

    @staticmethod
    def describe(source):
        if source[0] == "cell":
            return "%s/%s (%s)" % (source[1].name, source[2], source[1].master)
        return "%s %s" % source

    def single(self, instance, pin):
        bits = instance.pins.get(pin, [])
        if len(bits) != 1:
            raise Failure("%s (%s) pin %s is %s" % (
                instance.name, instance.master, pin, "unconnected" if not bits else "a bus"))
        return bits[0]

    def input_pin(self, instance):
        cell = self.cells[instance.master]
        return [pin for pin, direction in cell.pins.items() if direction == "input"][0]

    def clock_root(self, net):
        """(port, inversions) driving a clock net through buffers and gates,
        or (None, reason)."""
        path = []
        inversions = 0
        while True:
            if net in self.clock_roots:
                root, value = self.clock_roots[net]
                total = inversions + value if root is not None else value
                break
            path.append((net, inversions))
            source = self.drivers.get(net)
            if len(path) > 10000:
                root, total = None, "the clock path of %s loops" % path[0][0]
                break
            if source is None:
                root, total = None, "clock net %s has no driver" % net
                break
            if source[0] == "port":
                root, total = source[1], inversions
                break
            if source[0] == "assign":
                net = source[1]
                continue
            instance, pin = source[1], source[2]
            kind = self.links.get(instance.master)
            if kind is not None:
                inversions += kind == "inverter"
                net = self.single(instance, self.input_pin(instance))
            elif instance.master.startswith("ICG") and pin == "GCLK":
                net = self.single(instance, "CLK")
            else:
                root, total = None, "clock net %s is driven by %s" % (net, self.describe(source))
                break
        for seen, count in path:
            self.clock_roots[seen] = (root, total - count) if root is not None else (None, total)
        return root, total

    def is_scan_flop(self, instance):
        return self.stages.get(instance.master) is not None


# ---------------------------------------------------------------- chain trace
class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.link_inverters = 0
        self.stage_inverters = 0
        self.clock = "-"
        self.complete = False
        self.problems = []
        self.mismatches = []

    @property
    def length(self):
        return len(self.flops)

    @property
    def inversions(self):
        return self.stage_inverters + self.link_inverters


def trace_chain(design, index):
    """Walks from scan_out[index] back to scan_in[index]."""
    chain = Chain(index)
    net = "scan_out[%d]" % index
    flops = []
    inverters = 0
    link_inverters = 0
    seen = set()
    try:
        while True:
            if net in seen:
                chain.problems.append("the chain loops at net %s" % net)
                break
            seen.add(net)
            source = design.drivers.get(net)
            after = flops[-1].name if flops else "scan_out[%d]" % index
            if source is None:
                chain.problems.append("broken link: net %s feeding %s has no driver" % (net, after))
                break
            if source[0] == "port":
                if source[1] != "scan_in[%d]" % index:
                    chain.problems.append("the chain starts at port %s, not scan_in[%d]" % (source[1], index))
                elif not flops:
                    chain.problems.append("no scan flop between scan_in and scan_out")
                else:
                    chain.complete = True
                    if inverters % 2:
                        chain.problems.append("unexpected inversion: %d inverter(s) between scan_in[%d] and %s"
                                              % (inverters, index, after))
                link_inverters += inverters
                break
            if source[0] == "assign":
                net = source[1]
                continue
            instance, pin = source[1], source[2]
            kind = design.links.get(instance.master)
            if kind is not None:
                inverters += kind == "inverter"
                net = design.single(instance, design.input_pin(instance))
                continue
            stage = design.stages.get(instance.master)
            if stage is not None and pin == stage[0]:
                chain.stage_inverters += stage[1]
                if inverters % 2:
                    chain.problems.append("unexpected inversion: %d inverter(s) between %s and %s"
                                          % (inverters, instance.name, after))
                link_inverters += inverters
                inverters = 0
                flops.append(instance)
                net = design.single(instance, "SI")
                continue
            chain.problems.append("broken link: net %s feeding %s is driven by %s, not a scan flop's QN, "
                                  "a buffer or an inverter" % (net, after, design.describe(source)))
            break
    except Failure as failure:
        chain.problems.append(str(failure))
        chain.complete = False
    chain.flops = list(reversed(flops))
    chain.link_inverters = link_inverters

    roots = {}
    for flop in chain.flops:
        try:
            root, value = design.clock_root(design.single(flop, "CLK"))
        except Failure as failure:
            root, value = None, str(failure)
        if root is None:
            chain.problems.append("%s: %s" % (flop.name, value))
            continue
        if value % 2:
            chain.problems.append("the clock path from %s to %s inverts (%d inverters)" % (
                root, flop.name, value))
        roots.setdefault(root, []).append(flop.name)
    if len(roots) == 1:
        chain.clock = next(iter(roots))
    elif roots:
        chain.clock = "mixed"
        chain.problems.append("the chain mixes clocks: %s" % ", ".join(
            "%d flops on %s" % (len(names), root) for root, names in sorted(roots.items())))
    if chain.clock not in ("-", "mixed", chain_clock(index)):
        chain.problems.append("clocked by %s, not %s" % (chain.clock, chain_clock(index)))
    return chain


# ---------------------------------------------------------------- mutation
def mutate(netlist, chains, request, path):
    """Writes a copy of the netlist with one chain link cut or inverted,
    or with one scan flop's SE tied low."""
    kind, _, chain_text = request.partition(":")
    if chain_text and not (chain_text.isdigit() and int(chain_text) < CHAINS):
        raise Failure("mutation: chain '%s' is not 0 to %d" % (chain_text, CHAINS - 1))
    index = int(chain_text) if chain_text else MUTATE_CHAIN
    chain = chains[index]
    if not chain.flops:
        raise Failure("mutation: chain %d has no traced flop" % index)
    flop = chain.flops[len(chain.flops) // 2]
    pin = "SE" if kind == "enable" else "SI"
    text = netlist.text
    statement_end = text.index(";", flop.position)
    connection = re.compile(r"\.%s\s*\(\s*((?:\\\S+\s)|[^()\s]+)\s*\)" % pin)
    match = connection.search(text, flop.position, statement_end)
    if match is None:
        raise Failure("mutation: no .%s connection found on %s" % (pin, flop.name))
    old = match.group(1).strip()
    suffix = re.search(r"_ASAP7_75t_\w+$", flop.master).group(0)
    if kind == "cut":
        new, added = "scan_shift_cut", " wire scan_shift_cut;\n"
    elif kind == "invert":
        new = "scan_shift_inverted"
        added = (" wire scan_shift_inverted;\n"
                 " INVx1%s scan_shift_inverter (.A(%s ), .Y(scan_shift_inverted));\n" % (suffix, old))
    elif kind == "enable":
        new = "scan_shift_enable_low"
        added = (" wire scan_shift_enable_low;\n"
                 " TIELOx1%s scan_shift_tie (.L(scan_shift_enable_low));\n" % suffix)
    else:
        raise Failure("mutation '%s' unknown" % kind)
    header_end = 1 + next(position for kind, value, position in netlist.tokens
                          if value == ";" and kind == "symbol")
    mutated = (text[:header_end] + "\n" + added + text[header_end:match.start(1)] + new + " "
               + text[match.end(1):])
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(mutated)
    where = "flop %d of %d from scan_in (%s), pin %s, was %s" % (
        len(chain.flops) // 2 + 1, chain.length, flop.name, pin, old)
    return "%s on chain %d at %s" % (kind, index, where)


# ---------------------------------------------------------------- simulation
VERILATOR_FLAGS = ["--cc", "--exe", "--build", "--top-module", TOP, "--no-timing",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-LATCH", "-Wno-UNOPTFLAT",
                   "-Wno-COMBDLY", "--output-split", "20000", "-CFLAGS", "-O1"]


def build_model(netlist_path, cells_path, work, jobs):
    if shutil.which("verilator") is None:
        raise Failure("verilator is not on PATH")
    main = os.path.join(ROOT, "scripts", "scan_shift_main.cpp")
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout
    digest = hashlib.sha256(version.encode() + " ".join(VERILATOR_FLAGS).encode())
    for path in (netlist_path, cells_path, main):
        with open(path, "rb") as handle:
            digest.update(handle.read())
    objects = os.path.join(work, "obj")
    binary = os.path.join(objects, "scan_shift_sim")
    stamp = os.path.join(work, "model.sha256")
    if os.path.exists(binary) and os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == digest.hexdigest():
                return binary, False
    if os.path.exists(stamp):
        os.remove(stamp)
    shutil.rmtree(objects, ignore_errors=True)
    command = (["verilator"] + VERILATOR_FLAGS + ["-j", str(jobs), "--Mdir", objects, "-o", "scan_shift_sim",
               cells_path, os.path.abspath(netlist_path), main])
    log = os.path.join(work, "verilator.log")
    environment = dict(os.environ)
    for variable in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL"):
        environment.pop(variable, None)
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0 or not os.path.exists(binary):
        with open(log) as handle:
            errors = [line.rstrip() for line in handle if "%Error" in line or "error:" in line]
        raise Failure("verilator build failed (see %s): %s" % (log, " | ".join(errors[:3])))

    # Only the executable is kept, the generated C++ and objects take 250 MB
    for entry in os.listdir(objects):
        if entry != "scan_shift_sim":
            path = os.path.join(objects, entry)
            if os.path.isdir(path):
                shutil.rmtree(path)
            else:
                os.remove(path)
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest() + "\n")
    return binary, True


def prbs(chain, count):
    state = (0x2545F491 * (chain + 1)) & 0x7FFFFFFF or 1
    bits = 0
    for step in range(count):
        bit = ((state >> 30) ^ (state >> 27)) & 1
        state = ((state << 1) | bit) & 0x7FFFFFFF
        bits |= bit << step
    return bits


def patterns(longest):
    """Per chain: zeros, ones, a PRBS31 sequence and a zero tail, as
    integers (bit t at step t)."""
    segment = longest
    ones = ((1 << segment) - 1) << segment
    sequences = []
    for chain in range(CHAINS):
        sequences.append(ones | (prbs(chain, 2 * segment) << (2 * segment)))
    steps = longest + 4 * segment
    return sequences, steps, [("zeros", 0), ("ones", segment), ("random", 2 * segment), ("tail", 4 * segment)]


def simulate(binary, work, sequences, steps):
    stimulus = os.path.join(work, "stimulus.txt")
    response = os.path.join(work, "response.txt")
    with open(stimulus, "w") as handle:
        for step in range(steps):
            value = 0
            for chain in range(CHAINS):
                value |= ((sequences[chain] >> step) & 1) << chain
            handle.write("%05x\n" % value)
    log = os.path.join(work, "simulation.log")
    with open(log, "w") as handle:
        result = subprocess.run([binary, stimulus, response], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise Failure("simulation failed with status %d (see %s)" % (result.returncode, log))
    before = [0] * CHAINS
    between = [0] * CHAINS
    count = 0
    with open(response) as handle:
        for step, line in enumerate(handle):
            fields = line.split()
            if len(fields) != 2 or not all(re.fullmatch(r"[0-9a-f]{5}", field) for field in fields):
                raise Failure("%s line %d: unparsed response '%s'" % (response, step + 1, line.strip()))
            first, second = int(fields[0], 16), int(fields[1], 16)
            for chain in range(CHAINS):
                before[chain] |= ((first >> chain) & 1) << step
                between[chain] |= ((second >> chain) & 1) << step
            count += 1
    if count != steps:
        raise Failure("simulation returned %d of %d shift cycles" % (count, steps))
    return before, between


def lowest_bit(value):
    return (value & -value).bit_length() - 1


def compare(chain, sequence, before, between, steps, segments):
    """Checks scan_out against scan_in delayed by the traced length."""
    all_steps = (1 << steps) - 1
    length = chain.length
    inverted = all_steps if chain.inversions % 2 else 0

    def window(start):
        return all_steps & ~((1 << start) - 1)

    expected = ((sequence << length) ^ inverted) & all_steps
    wrong = (before ^ expected) & window(length)
    if wrong:
        step = lowest_bit(wrong)
        bit = step - length
        name, start = [segment for segment in segments if segment[1] <= bit][-1]
        message = ("scan_out differs at shift cycle %d, pattern bit %d (%s segment, bit %d): expected %d, "
                   "observed %d; %d cycles differ" % (
                       step, bit, name, bit - start, (expected >> step) & 1, (before >> step) & 1,
                       bin(wrong).count("1")))
        chain.mismatches.append(message + "; " + observed_delay(sequence, before, steps, segments))

    # Neither pulse of the other clock may move the chain
    if chain.index == RING_CHAIN:
        moved = (between ^ before) & all_steps
        other = "clk"
    else:
        moved = (between ^ (before >> 1)) & (all_steps >> 1)
        other = "ring_clk"
    if moved:
        step = lowest_bit(moved)
        chain.mismatches.append("scan_out moved on a %s pulse at shift cycle %d (%d cycles)" % (
            other, step, bin(moved).count("1")))


def observed_delay(sequence, before, steps, segments):
    """Searches the random segment of scan_in in scan_out at any delay."""
    first, last = segments[2][1], segments[3][1]
    random_bits = ((1 << (last - first)) - 1) << first
    for delay in range(1, steps):
        mask = (random_bits << delay) & ((1 << steps) - 1)
        if bin(mask).count("1") < min(64, (last - first) // 2):
            break
        for inverted in (0, (1 << steps) - 1):
            if not (before ^ ((sequence << delay) ^ inverted)) & mask:
                return "scan_out follows scan_in delayed by %d cycles%s" % (
                    delay, " with inversion" if inverted else " without inversion")
    return "scan_out follows no delayed copy of the random segment"


# ---------------------------------------------------------------- main
def arguments():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the rapla_asm netlist.")
    parser.add_argument("assignments", nargs="*", metavar="NETLIST=FILE")
    parser.add_argument("--netlist", default=None)
    parser.add_argument("--build", default=DEFAULT_BUILD, help="build folder (default %(default)s)")
    parser.add_argument("--mutate", default=None, metavar="KIND[:CHAIN]",
                        help="run on a copy with one fault: cut, invert or enable (default chain %d)" % MUTATE_CHAIN)
    parser.add_argument("--jobs", type=int, default=MAX_JOBS)
    options = parser.parse_args()
    for assignment in options.assignments:
        key, equals, value = assignment.partition("=")
        if key != "NETLIST" or not equals:
            parser.error("unknown argument '%s'" % assignment)
        options.netlist = value
    options.netlist = options.netlist or DEFAULT_NET
    options.jobs = max(1, min(options.jobs, MAX_JOBS))
    return options


def prepare(path):
    if not os.path.exists(path):
        raise Failure("netlist %s not found" % path)
    started = time.time()
    netlist = Netlist(path)
    masters = sorted({instance.master for instance in netlist.instances})
    cells = liberty_cells(masters)
    design = Design(netlist, cells)
    chains = [trace_chain(design, index) for index in range(CHAINS)]
    print("netlist %s: %d instances, %d cell types, read and traced in %.1f s" % (
        path, len(netlist.instances), len(masters), time.time() - started))
    return netlist, cells, design, chains


def main():
    options = arguments()
    if options.mutate and options.mutate.partition(":")[0] not in ("cut", "invert", "enable"):
        print("error: mutation '%s' unknown: use cut, invert or enable" % options.mutate)
        return 2
    started = time.time()
    stem = os.path.splitext(os.path.basename(options.netlist))[0]
    chains = []
    problems = []
    try:
        netlist, cells, design, chains = prepare(options.netlist)
        if options.mutate:
            mutant = "%s.%s" % (stem, options.mutate.replace(":", "_"))
            path = os.path.join(options.build, mutant, mutant + ".v")
            description = mutate(netlist, chains, options.mutate, path)
            print("mutated copy %s: %s" % (path, description))
            netlist, cells, design, chains = prepare(path)
            stem = mutant
        work = os.path.join(options.build, stem)
        os.makedirs(work, exist_ok=True)

        flops = [instance for instance in netlist.instances if design.is_scan_flop(instance)]
        chained = {id(flop) for chain in chains for flop in chain.flops}
        loose = [flop.name for flop in flops if id(flop) not in chained]
        if loose and all(chain.complete for chain in chains):
            problems.append("%d scan flops are on no chain: %s" % (len(loose), " ".join(loose[:5])))
        # The stitch cuts the clk registers into stripes of equal count
        lengths = [chain.length for chain in chains if chain.complete and chain.index != RING_CHAIN]
        if len(lengths) == CHAINS - 1 and max(lengths) - min(lengths) > 1:
            problems.append("clk chain lengths range from %d to %d, more than one flop apart" % (
                min(lengths), max(lengths)))
        others = sorted({instance.master for instance in netlist.instances
                         if cells[instance.master].groups and not design.is_scan_flop(instance)
                         and not instance.master.startswith("ICG")})
        if others:
            problems.append("flops or latches outside the scan chains: %s" % " ".join(others))

        traced = [chain for chain in chains if chain.complete]
        if traced:
            cells_path = write_models(cells, work)
            build_started = time.time()
            binary, built = build_model(netlist.path, cells_path, work, options.jobs)
            print("model %s %s in %.1f s" % (binary, "built" if built else "unchanged, kept",
                                             time.time() - build_started))
            sim_started = time.time()
            longest = max(chain.length for chain in traced)
            sequences, steps, segments = patterns(longest)
            before, between = simulate(binary, work, sequences, steps)
            print("simulated %d shift cycles in %.1f s" % (steps, time.time() - sim_started))
            for chain in traced:
                compare(chain, sequences[chain.index], before[chain.index], between[chain.index],
                        steps, segments)
    except Failure as failure:
        problems.append(str(failure))

    print()
    print("%5s  %-8s  %6s  %10s  %s" % ("chain", "clock", "length", "inversions", "result"))
    for chain in chains:
        failures = [name for name, found in (("trace", chain.problems), ("shift", chain.mismatches)) if found]
        if failures:
            result = "FAIL " + ", ".join(failures)
        elif problems:
            result = "not checked"
        else:
            result = "pass"
        length = "%d" % chain.length if chain.complete else "-"
        inversions = "%d" % chain.inversions if chain.complete else "-"
        print("%5d  %-8s  %6s  %10s  %s" % (chain.index, chain.clock, length, inversions, result))
    for chain in chains:
        for message in chain.problems + chain.mismatches:
            print("chain %d: %s" % (chain.index, message))
    for message in problems:
        print("error: %s" % message)

    failed = problems or not chains or any(chain.problems or chain.mismatches for chain in chains)
    flops = sum(chain.length for chain in chains)
    print("scan shift %s: %d chains, %d flops, %.1f s" % (
        "FAIL" if failed else "PASS", len(chains), flops, time.time() - started))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
