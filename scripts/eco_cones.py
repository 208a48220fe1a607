#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_cones.py: changed register cones and their patch plan
# ----------------------------------------------------------------------------
# plan:  python3 scripts/eco_cones.py plan BASE.v ECO.v DATABASE.txt WORK
# check: python3 scripts/eco_cones.py check ECO.v DATABASE.txt WORK
#
# Registers are matched by their RTL name, the part of the instance name
# ahead of Yosys's '$' suffix, and compared by their next-state functions
# over the register outputs, input ports and macro outputs, with the scan
# pins held low. ABC's fraig proves the equal ones, and simulation or SAT
# shows that the rest differ. A changed cone is copied gate by gate, except
# where a database net is proved equal to an ECO net and serves instead.

import argparse
import gzip
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

PATTERNS = 2048
SEED = 1
SCAN_HELD = ("scan_en", "test_mode")
SPARE = re.compile(r"^spare_\d+_(nand2|nor2|inv|aoi22|buf|sdfh)$")
SPARE_REACH = 20.0
RARE = 0.02


def fail(message):
    sys.exit(f"eco_cones: FAIL {message}")


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


# ---------------------------------------------------------------- liberty
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def liberty_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text):
            body = group_body(text, match.end())
            cell = Cell(match.group(1))
            cell.sequential = bool(re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(|clock_gating_integrated_cell", body))
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end())
                inner = re.sub(r"\{[^{}]*\}", "", pin_body)
                direction = re.search(r"\bdirection\s*:\s*(\w+)", inner)
                if not direction:
                    continue
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", inner)
                if direction.group(1) == "input":
                    cell.inputs.append(pin.group(2))
                elif direction.group(1) == "output":
                    cell.outputs[pin.group(2)] = function.group(1) if function else None
            cells.setdefault(cell.name, cell)
    return cells


def group_body(text, start):
    depth = 1
    index = start
    while depth:
        brace = text.find("{", index)
        close = text.find("}", index)
        if close < 0:
            fail("unbalanced Liberty group")
        if 0 <= brace < close:
            depth += 1
            index = brace + 1
        else:
            depth -= 1
            index = close + 1
    return text[start:index - 1]


# Liberty function to a Python expression over the pins; M is all ones
def compile_function(function):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'*&+|^()01]", function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def disjunction():
        left = conjunction()
        while peek() in ("+", "|"):
            take()
            left = f"({left}|{conjunction()})"
        return left

    def conjunction():
        left = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left}&{exclusive()})"
        return left

    def exclusive():
        left = unary()
        while peek() == "^":
            take()
            left = f"({left}^{unary()})"
        return left

    def unary():
        token = take()
        if token == "!":
            value = f"(M^{unary()})"
        elif token == "(":
            value = disjunction()
            if take() != ")":
                fail(f"unparsed function '{function}'")
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            value = f"p_{token}"
        while peek() == "'":
            take()
            value = f"(M^{value})"
        return value

    expression = disjunction()
    if position[0] != len(tokens):
        fail(f"unparsed function '{function}'")
    return expression


# ---------------------------------------------------------------- netlists
class Netlist:
    def __init__(self, title):
        self.title = title
        self.insts = {}
        self.raw = {}
        self.places = {}
        self.ports = {}
        self.port_nets = {}
        self.alias = {}
        self.pins = {}
        self.directions = {}
        self.dbu = 1000

    def find(self, net):
        root = net
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while self.alias.get(net, net) != root:
            self.alias[net], net = root, self.alias[net]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left == right:
            return
        if right.startswith("CONST"):
            left, right = right, left
        self.alias[right] = left


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]")


def read_verilog(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    netlist = Netlist(path)
    widths = {}
    statement = []
    for token in tokens:
        statement.append(token)
        if token == ";":
            verilog_statement(netlist, widths, statement)
            statement = []
    return netlist


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def verilog_statement(netlist, widths, tokens):
    head = tokens[0]
    if head in ("module", "endmodule") or head == ";":
        return
    if head in ("input", "output", "inout", "wire"):
        index = 1
        span = None
        if tokens[index] == "[":
            span = (int(tokens[index + 1]), int(tokens[index + 3]))
            index += 5
        for token in tokens[index:]:
            if token in (",", ";"):
                continue
            name = identifier(token)
            if span:
                widths[name] = span
            if head in ("input", "output", "inout"):
                for bit in expand_name(name, widths):
                    netlist.ports[bit] = head.upper()
                    netlist.port_nets[bit] = bit
        return
    if head == "assign":
        equal = tokens.index("=")
        left = bits(tokens[1:equal], widths)
        right = bits(tokens[equal + 1:-1], widths)
        if len(left) != len(right):
            fail(f"assign of unequal widths in {netlist.title}")
        for one, two in zip(left, right):
            netlist.join(two, one)
        return
    master = head
    name = identifier(tokens[1])
    pins = {}
    index = 3
    while index < len(tokens) - 2:
        if tokens[index] == ".":
            pin = identifier(tokens[index + 1])
            depth = 0
            start = index + 3
            end = start
            while True:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            connected = bits(tokens[start:end], widths)
            if len(connected) == 1:
                pins[pin] = connected[0]
            else:
                for position, net in enumerate(connected):
                    pins[f"{pin}[{len(connected) - 1 - position}]"] = net
            index = end + 1
        else:
            index += 1
    netlist.insts[name] = master
    netlist.raw[name] = name
    netlist.pins[name] = pins


def expand_name(name, widths):
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def bits(tokens, widths):
    tokens = [token for token in tokens if token != ","]
    if not tokens:
        return []
    if tokens[0] == "{":
        return concat_bits(tokens[1:-1], widths)
    return primary_bits(tokens, widths)


def concat_bits(tokens, widths):
    result = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "{":
            depth = 1
            end = index + 1
            while depth:
                depth += {"{": 1, "}": -1}.get(tokens[end], 0)
                end += 1
            result += concat_bits(tokens[index + 1:end - 1], widths)
            index = end
            continue
        end = index + 1
        if end < len(tokens) and tokens[end] == "[":
            end = tokens.index("]", end) + 1
        result += primary_bits(tokens[index:end], widths)
        index = end
    return result


def primary_bits(tokens, widths):
    token = tokens[0]
    constant = re.match(r"^(\d*)'[bB]([01xXzZ_]+)$", token)
    if constant:
        digits = constant.group(2).replace("_", "")
        width = int(constant.group(1)) if constant.group(1) else len(digits)
        digits = digits.rjust(width, "0")[-width:]
        return ["CONST1" if digit == "1" else "CONST0" for digit in digits]
    if re.match(r"^\d", token):
        fail(f"unsupported constant {token}")
    name = identifier(token)
    if len(tokens) == 1:
        return expand_name(name, widths)
    if len(tokens) == 4:
        return [f"{name}[{tokens[2]}]"]
    high, low = int(tokens[2]), int(tokens[4])
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_database(path):
    netlist = Netlist(path)
    netlist.directions = defaultdict(dict)
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "C":
                netlist.pins[plain(fields[1])][fields[2]] = plain(fields[3])
            elif kind == "I":
                name = plain(fields[1])
                netlist.insts[name] = fields[2]
                netlist.raw[name] = fields[1]
                netlist.places[name] = (int(fields[3]), int(fields[4]))
                netlist.pins[name] = {}
            elif kind == "B":
                netlist.ports[fields[1]] = fields[3]
                netlist.port_nets[fields[1]] = plain(fields[2])
            elif kind == "T":
                netlist.directions[fields[1]][fields[2]] = fields[3]
            elif kind == "U":
                netlist.dbu = int(fields[1])
    netlist.raw_net = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("C ") or line.startswith("B "):
                raw = line.split()[3 if line[0] == "C" else 2]
                netlist.raw_net[plain(raw)] = raw
    return netlist


# ---------------------------------------------------------------- model
def bus_base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


class Model:
    """Gates, leaves and drivers of one netlist, with simulation values"""

    def __init__(self, netlist, cells, held=()):
        self.netlist = netlist
        self.cells = cells
        self.gates = []
        self.driver = {}
        self.leaf_of = {}
        self.registers = {}
        self.loads = defaultdict(list)
        self.clock_gates = {}
        find = netlist.find
        for port, direction in netlist.ports.items():
            net = find(netlist.port_nets[port])
            if direction == "INPUT":
                if port in held:
                    self.driver[net] = ("const", 0)
                else:
                    self.set_leaf(net, f"P:{port}")
        for name, master in netlist.insts.items():
            pins = {pin: find(net) for pin, net in netlist.pins[name].items()}
            netlist.pins[name] = pins
            cell = cells.get(master)
            for pin, net in pins.items():
                if cell is None or bus_base(pin) not in cell.outputs:
                    self.loads[net].append((name, pin))
            if cell is None:
                directions = netlist.directions.get(master, {})
                for pin, net in pins.items():
                    if directions.get(pin) == "OUTPUT":
                        self.set_leaf(net, f"M:{name}/{pin}")
                continue
            if cell.sequential:
                base = name.split("$")[0]
                if "D" in pins and "CLK" in pins:
                    self.registers[base] = name
                elif "GCLK" in pins:
                    self.clock_gates[name] = pins
                for pin in cell.outputs:
                    if pin in pins:
                        label = f"R:{base}/{pin}" if base in self.registers else f"G:{name}/{pin}"
                        self.set_leaf(pins[pin], label)
                continue
            if not cell.outputs or any(function is None for function in cell.outputs.values()):
                for pin, net in pins.items():
                    if bus_base(pin) in cell.outputs:
                        self.set_leaf(net, f"M:{name}/{pin}")
                continue
            for pin, function in cell.outputs.items():
                if pin not in pins:
                    continue
                inputs = [pin_name for pin_name in cell.inputs if re.search(rf"\bp_{pin_name}\b", compiled(function))]
                gate = (name, pin, master, function, tuple(inputs), tuple(pins.get(i, "CONST0") for i in inputs))
                self.set_driver(pins[pin], ("gate", len(self.gates)))
                self.gates.append(gate)
        self.driver.setdefault("CONST0", ("const", 0))
        self.driver.setdefault("CONST1", ("const", 1))
        self.order = self.topological()

    def set_leaf(self, net, label):
        self.set_driver(net, ("leaf", label))
        self.leaf_of[label] = net

    def set_driver(self, net, driver):
        if net in self.driver and self.driver[net] != driver:
            if net.startswith("CONST"):
                return
            fail(f"net {net} has two drivers in {self.netlist.title}: {self.driver[net]} and {driver}")
        self.driver[net] = driver

    def topological(self):
        waiting = []
        users = defaultdict(list)
        for index, gate in enumerate(self.gates):
            count = 0
            for net in gate[5]:
                kind = self.driver.get(net, ("const", 0))
                if kind[0] == "gate":
                    users[kind[1]].append(index)
                    count += 1
            waiting.append(count)
        ready = [index for index, count in enumerate(waiting) if count == 0]
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for user in users[index]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(self.gates):
            fail(f"combinational loop in {self.netlist.title}")
        return order

    def simulate(self, leaves):
        mask = leaves.mask
        values = {}
        for net, driver in self.driver.items():
            if driver[0] == "leaf":
                values[net] = leaves.value(driver[1])
            elif driver[0] == "const":
                values[net] = mask if driver[1] else 0
        for index in self.order:
            name, pin, master, function, inputs, nets = self.gates[index]
            arguments = [values.get(net, 0) if self.driver.get(net) else 0 for net in nets]
            values[self.output_net(index)] = evaluator(function, inputs)(mask, *arguments)
        self.values = values
        return values

    def output_net(self, index):
        name, pin = self.gates[index][0], self.gates[index][1]
        return self.netlist.pins[name][pin]

    def structure(self):
        hashes = {}
        for net, driver in self.driver.items():
            if driver[0] == "leaf":
                hashes[net] = hash(("leaf", driver[1]))
            elif driver[0] == "const":
                hashes[net] = hash(("const", driver[1]))
        for index in self.order:
            name, pin, master, function, inputs, nets = self.gates[index]
            hashes[self.output_net(index)] = hash((function, inputs, tuple(hashes.get(net, 0) for net in nets)))
        self.hashes = hashes
        return hashes

    def cone(self, net):
        gates = []
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net, ("const", 0))
            if driver[0] == "gate":
                gates.append(driver[1])
                stack.extend(self.gates[driver[1]][5])
            elif driver[0] == "leaf":
                leaves.add(driver[1])
        return gates, leaves

    # The clock of a register: root port and the enables of clock gates
    # on the way, through buffers and inverters
    def clock_path(self, register):
        pins = self.netlist.pins[self.registers[register]]
        net = pins["CLK"]
        enables = []
        for _ in range(64):
            driver = self.driver.get(net, ("const", 0))
            if driver[0] == "leaf" and driver[1].startswith("P:"):
                return driver[1], enables
            if driver[0] == "leaf" and driver[1].startswith("G:"):
                gate = driver[1][2:].rsplit("/", 1)[0]
                enables.append(self.clock_gates[gate]["ENA"])
                net = self.clock_gates[gate]["CLK"]
                continue
            if driver[0] == "gate" and len(self.gates[driver[1]][5]) == 1:
                net = self.gates[driver[1]][5][0]
                continue
            return f"?{net}", enables
        return f"?{net}", enables


_compiled = {}
_evaluators = {}


def compiled(function):
    if function not in _compiled:
        _compiled[function] = compile_function(function)
    return _compiled[function]


def evaluator(function, inputs):
    key = (function, inputs)
    if key not in _evaluators:
        arguments = ",".join(f"p_{pin}" for pin in inputs)
        _evaluators[key] = eval(f"lambda M,{arguments}: {compiled(function)}" if inputs else f"lambda M: {compiled(function)}")
    return _evaluators[key]


class Leaves:
    """One random value per leaf name, shared by all netlists"""

    def __init__(self, width):
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(SEED)
        self.values = {}
        self.extra = []

    def value(self, label):
        if label not in self.values:
            self.values[label] = self.random.getrandbits(self.width)
        return self.values[label]

    # A counterexample becomes one more pattern, the other leaves random
    def add(self, assignment):
        self.width += 1
        self.mask = (1 << self.width) - 1
        for label in list(self.values):
            bit = assignment.get(label, self.random.getrandbits(1))
            self.values[label] = (self.values[label] << 1) | bit
        for label, bit in assignment.items():
            if label not in self.values:
                self.values[label] = self.random.getrandbits(self.width - 1) << 1 | bit


# ---------------------------------------------------------------- proofs
# Input values of a model that Yosys's sat printed
def leaf_values(text, names):
    return {names[wire]: int(value) for wire, value in
            re.findall(r"^\s*\\(leaf_\d+)\s+\S+\s+\S+\s+([01])\s*$", text, re.M)}


class Prover:
    def __init__(self, work):
        self.work = work
        self.runs = 0
        self.proved = 0
        self.refuted = 0

    # One Yosys run of a module and a SAT command for each output; the
    # text that each command printed
    def solve(self, name, ports, lines, commands):
        source = os.path.join(self.work, f"{name}.v")
        with open(source, "w") as stream:
            stream.write(f"module {name}(" + ", ".join(ports) + ");\n" + "\n".join(lines) + "\nendmodule\n")
        script = [f"read_verilog {source}", f"hierarchy -top {name}", "proc"]
        for index, command in enumerate(commands):
            script.append(f"tee -o {self.work}/{name}_{index}.txt {command}")
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"yosys SAT run failed: {result.stderr[-2000:]}")
        texts = []
        for index in range(len(commands)):
            with open(f"{self.work}/{name}_{index}.txt") as stream:
                texts.append(stream.read())
        return texts

    # Each pair (model, net, model, net, inverted); True or a counterexample
    def prove(self, pairs):
        if not pairs:
            return []
        self.runs += 1
        labels = {}
        lines = []
        outputs = []
        for index, (left, left_net, right, right_net, inverted) in enumerate(pairs):
            left_name = emit_cone(left, left_net, f"a{index}_", labels, lines)
            right_name = emit_cone(right, right_net, f"b{index}_", labels, lines)
            outputs.append(f"miter_{index}")
            lines.append(f"  assign miter_{index} = {left_name} ^ {right_name}{' ^ 1' if inverted else ''};")
        ports = [f"input {label}" for label in sorted(labels.values())] + [f"output {name}" for name in outputs]
        commands = [f"sat -prove miter_{index} 0 -show-inputs" for index in range(len(pairs))]
        texts = self.solve("eco_miter", ports, lines, commands)
        names = {wire: label for label, wire in labels.items()}
        answers = []
        for index, text in enumerate(texts):
            if "no model found: SUCCESS" in text:
                answers.append(True)
                self.proved += 1
            elif "model found: FAIL" in text:
                answers.append(leaf_values(text, names))
                self.refuted += 1
            else:
                fail(f"unparsed SAT result in {self.work}/eco_miter_{index}.txt")
        return answers

    # Leaf values that give each (net, value), for nets that random values
    # almost never set so (a wide equality); a constant net gives none
    def witnesses(self, model, targets):
        if not targets:
            return []
        self.runs += 1
        labels = {}
        lines = []
        emitted = {}
        outputs = []
        for index, (net, value) in enumerate(targets):
            wire = emit_cone(model, net, "a_", labels, lines, emitted)
            outputs.append(f"  assign witness_{index} = {wire};")
        ports = [f"input {label}" for label in sorted(labels.values())] + \
                [f"output witness_{index}" for index in range(len(targets))]
        commands = [f"sat -set witness_{index} {value} -show-inputs" for index, (net, value) in enumerate(targets)]
        texts = self.solve("eco_witness", ports, lines + outputs, commands)
        names = {wire: label for label, wire in labels.items()}
        found = []
        for index, text in enumerate(texts):
            if "SAT solving finished - model found" in text:
                found.append(leaf_values(text, names))
            elif "SAT solving finished - no model found" not in text:
                fail(f"unparsed SAT result in {self.work}/eco_witness_{index}.txt")
        return found


def emit_cone(model, net, prefix, labels, lines, emitted=None):
    emitted = {} if emitted is None else emitted
    gates, leaves = model.cone(net)
    for label in leaves:
        labels.setdefault(label, f"leaf_{len(labels)}")

    def wire(one):
        driver = model.driver.get(one, ("const", 0))
        if driver[0] == "leaf":
            return labels[driver[1]]
        if driver[0] == "const":
            return "1'b1" if driver[1] else "1'b0"
        return f"{prefix}{driver[1]}"

    if not hasattr(model, "position"):
        model.position = {index: position for position, index in enumerate(model.order)}
    for index in sorted(gates, key=model.position.get):
        if index in emitted:
            continue
        emitted[index] = True
        name, pin, master, function, inputs, nets = model.gates[index]
        expression = compiled(function).replace("M", "1'b1")
        for pin_name, one in zip(inputs, nets):
            expression = re.sub(rf"\bp_{pin_name}\b", wire(one), expression)
        expression = expression.replace("1'b1^", "~").replace("(~", "(~")
        lines.append(f"  wire {prefix}{index} = {expression};")
    return wire(net)


# Every pair of nets (left, right, inverted) as one output of a miter over
# the shared leaves. ABC's &cec proves the miter, or names one output that
# differs; that pair is left out and the rest tried again.
def equivalent_outputs(left, right, pairs, work):
    pending = list(range(len(pairs)))
    differ = set()
    while pending:
        labels = {}
        lines = []
        left_emitted = {}
        right_emitted = {}
        outputs = []
        for position, index in enumerate(pending):
            left_net, right_net, inverted = pairs[index]
            one = emit_cone(left, left_net, "a_", labels, lines, left_emitted)
            two = emit_cone(right, right_net, "b_", labels, lines, right_emitted)
            outputs.append(f"  assign miter_{position} = {one} ^ {two}{' ^ 1' if inverted else ''};")
        ports = [f"input {label}" for label in sorted(labels.values())] + \
                [f"output miter_{position}" for position in range(len(pending))]
        source = os.path.join(work, "eco_miter_all.v")
        with open(source, "w") as stream:
            stream.write("module eco_miter(" + ", ".join(ports) + ");\n")
            stream.write("\n".join(lines + outputs) + "\nendmodule\n")
        aiger = os.path.join(work, "eco_miter_all.aig")
        script = [f"read_verilog {source}", "hierarchy -top eco_miter", "proc", "techmap", "aigmap",
                  "opt_clean", f"write_aiger {aiger}"]
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"yosys miter run failed: {result.stderr[-2000:]}")
        swept = os.path.join(work, "eco_miter_swept.aig")
        result = subprocess.run(["yosys-abc", "-c", f"read_aiger {aiger}; strash; fraig -C 10000; write_aiger {swept}"],
                                capture_output=True, text=True)
        with open(os.path.join(work, "eco_fraig.log"), "a") as stream:
            stream.write(result.stdout + result.stderr)
        literals = aiger_outputs(swept)
        if len(literals) != len(pending):
            fail(f"ABC gave {len(literals)} miter outputs for {len(pending)}")
        return {pending[position] for position, literal in enumerate(literals) if literal != 0}
    return differ


# Output literals of a binary AIGER file: 0 is constant false
def aiger_outputs(path):
    with open(path, "rb") as stream:
        header = stream.readline().split()
        if header[0] != b"aig":
            fail(f"{path} is not a binary AIGER file")
        latches, outputs = int(header[3]), int(header[4])
        for _ in range(latches):
            stream.readline()
        return [int(stream.readline()) for _ in range(outputs)]


# ---------------------------------------------------------------- compare
# Next state of each register in two netlists: its D function and the
# enables of the clock gates before it. All pairs go to one fraig run; a
# pair it leaves open counts as changed once simulation or SAT shows it.
def register_pairs(left, right, registers):
    pairs = {}
    roots = {}
    for register in registers:
        left_pins = left.netlist.pins[left.registers[register]]
        right_pins = right.netlist.pins[right.registers[register]]
        pairs.setdefault((left_pins["D"], right_pins["D"], False), []).append((register, "D"))
        left_root, left_enables = left.clock_path(register)
        right_root, right_enables = right.clock_path(register)
        roots[register] = left_root == right_root and len(left_enables) == len(right_enables)
        if roots[register]:
            for one, two in zip(left_enables, right_enables):
                pairs.setdefault((one, two, False), []).append((register, "enable"))
    return pairs, roots


def compare_registers(left, right, registers, prover, leaves, work):
    for model in (left, right):
        model.simulate(leaves)
    pairs, roots = register_pairs(left, right, registers)
    keys = list(pairs)
    unproven = equivalent_outputs(left, right, keys, work)
    reasons = defaultdict(set)
    for register, same_root in roots.items():
        if not same_root:
            reasons[register].add("clock")
    for index in sorted(unproven):
        one, two, inverted = keys[index]
        if left.values[one] == right.values[two]:
            answer = prover.prove([(left, one, right, two, False)])[0]
            if answer is True:
                continue
        for register, part in pairs[keys[index]]:
            reasons[register].add(part)
    return reasons, len(keys), len(unproven)


# ---------------------------------------------------------------- plan
def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def distance(one, two):
    return abs(one[0] - two[0]) + abs(one[1] - two[1])


def centre(points):
    points = list(points)
    return (sum(point[0] for point in points) // len(points), sum(point[1] for point in points) // len(points))


def median(points):
    xs = sorted(point[0] for point in points)
    ys = sorted(point[1] for point in points)
    return (xs[len(xs) // 2], ys[len(ys) // 2])


def scan_twin(master):
    match = re.match(r"^DFFHQN(x\d+)_ASAP7_75t_(\w+)$", master)
    return f"SDFH{match.group(1)}_ASAP7_75t_{match.group(2)}" if match else master


class Planner:
    def __init__(self, eco, database, cells, prover, leaves, report):
        self.eco = eco
        self.database = database
        self.cells = cells
        self.prover = prover
        self.leaves = leaves
        self.report = report
        self.gates = []
        self.nets = []
        self.connections = []
        self.reconnects = []
        self.spares_used = {}
        self.renames = []
        self.realized = {}
        self.reused = {}

    # Database nets that may serve as a function: those in the next-state
    # cones of the registers of the units that the ECO changes, other than
    # spare, hold and clock cells
    def candidates(self, units):
        table = {}
        database = self.database
        allowed = set()
        for register, instance in database.registers.items():
            if not register.startswith(units):
                continue
            gates, leaves = database.cone(database.netlist.pins[instance]["D"])
            for index in gates:
                name, pin = database.gates[index][0], database.gates[index][1]
                if SPARE.match(name) or name.startswith("hold") or database.gates[index][2].startswith("HB"):
                    continue
                allowed.add(database.output_net(index))
        for net in allowed:
            table.setdefault(database.values[net], []).append(net)
        self.table = table

    # Equal nets nearest first: a net that gains a pin is routed again in
    # full, so a short branch near the changed registers is preferred to a
    # trunk that crosses the die
    def best(self, nets):
        database = self.database

        def rank(net):
            driver = database.gates[database.driver[net][1]][0]
            points = [database.netlist.places[driver]]
            points += [database.netlist.places[name] for name, pin in database.loads.get(net, [])
                       if name in database.netlist.places]
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            middle = ((min(xs) + max(xs)) // 2, (min(ys) + max(ys)) // 2)
            return (max(xs) - min(xs) + max(ys) - min(ys) + distance(middle, self.centre), net)
        return sorted(nets, key=rank)

    # A database net equal to an ECO net, proved, or None
    def match(self, net):
        driver = self.eco.driver.get(net, ("const", 0))
        if driver[0] == "leaf":
            if driver[1] in self.database.leaf_of:
                return self.database.leaf_of[driver[1]], False
            fail(f"ECO leaf {driver[1]} is not in the database")
        value = self.eco.values[net]
        mask = self.leaves.mask
        for inverted, key in ((False, value), (True, value ^ mask)):
            for candidate in self.best(self.table.get(key, []))[:3]:
                if (net, candidate, inverted) in self.refuted:
                    continue
                answer = self.prover.prove([(self.eco, net, self.database, candidate, inverted)])[0]
                if answer is True:
                    return candidate, inverted
                self.refuted.add((net, candidate, inverted))
                self.counterexamples.append(answer)
        return None, None

    def realize(self, net):
        if net in self.realized:
            return self.realized[net]
        driver = self.eco.driver.get(net, ("const", 0))
        if driver[0] == "leaf" and driver[1] in self.new_leaves:
            self.realized[net] = self.new_leaves[driver[1]]
            return self.realized[net]
        found, inverted = self.match(net)
        if found is not None and not inverted:
            self.realized[net] = found
            self.reused[net] = found
            return found
        if found is not None:
            output = self.new_gate("INVx1_ASAP7_75t_L", {"A": found}, "Y")
            self.realized[net] = output
            self.reused[net] = found
            return output
        if driver[0] != "gate":
            fail(f"ECO net {net} ({driver}) has no equal in the database and no gate to copy")
        name, pin, master, function, inputs, nets = self.eco.gates[driver[1]]
        connections = {}
        eco_pins = self.eco.netlist.pins[name]
        for input_pin in self.cells[master].inputs:
            if input_pin in eco_pins:
                connections[input_pin] = self.realize(eco_pins[input_pin])
        output = self.new_gate(master, connections, pin)
        self.realized[net] = output
        return output

    def new_gate(self, master, connections, output_pin):
        name = f"eco_gate_{len(self.gates) + 1}"
        net = f"eco_net_{len(self.nets) + 1}"
        self.nets.append(net)
        self.gates.append({"name": name, "master": master, "inputs": connections, "output": (output_pin, net)})
        return net

    def run(self, changed, added):
        self.new_leaves = {}
        database = self.database
        eco = self.eco
        for register in added:
            eco_name = eco.registers[register]
            twin = scan_twin(eco.netlist.insts[eco_name])
            spare = self.spare_flop(register, twin)
            new_name = eco_name
            self.renames.append((spare, new_name))
            for pin, net in database.netlist.pins[spare].items():
                if pin in self.cells[twin].outputs:
                    self.new_leaves[f"R:{register}/{pin}"] = net
            self.report.append(f"register {register}: added in place of spare flop {spare} "
                               f"({twin}, clock net {database.netlist.pins[spare]['CLK']})")
        # A refuted match leaves a counterexample; the next pass simulates
        # with it, so that rare functions such as a wide equality find
        # their equal instead of the first net that looked alike
        units = tuple(sorted({register.rsplit(".", 1)[0] + "." for register in changed + added}))
        self.refuted = set()

        # Rare values of the ECO cones' nets, found by SAT, join the patterns
        eco.simulate(self.leaves)
        rare = []
        for register in changed + added:
            gates, leaves = eco.cone(eco.netlist.pins[eco.registers[register]]["D"])
            for index in gates:
                net = eco.output_net(index)
                ones = bin(eco.values[net]).count("1")
                if ones < RARE * self.leaves.width:
                    rare.append((net, 1))
                elif ones > (1 - RARE) * self.leaves.width:
                    rare.append((net, 0))
        rare = sorted(set(rare))
        for assignment in self.prover.witnesses(eco, rare):
            self.leaves.add(assignment)
        self.report.append(f"rare values: {len(rare)} nets of the ECO cones, patterns now {self.leaves.width}")
        for self.passes in range(1, 6):
            self.gates, self.nets, self.realized, self.reused, self.reconnects = [], [], {}, {}, []
            self.counterexamples = []
            database.simulate(self.leaves_with_spares())
            eco.simulate(self.leaves)
            self.candidates(units)
            self.centre = centre(database.netlist.places[self.database_register(register)]
                                 for register in changed + added)
            for register in changed + added:
                eco_pins = eco.netlist.pins[eco.registers[register]]
                target = self.realize(eco_pins["D"])
                self.reconnects.append((self.database_register(register), "D", target))
            self.report.append(f"match pass {self.passes}: {len(self.gates)} gates to copy, "
                               f"{len(self.reused)} nets reused, {len(self.counterexamples)} counterexamples")
            if not self.counterexamples:
                break
            for assignment in self.counterexamples:
                self.leaves.add(assignment)

    def leaves_with_spares(self):
        for register_label, net in self.new_leaves.items():
            driver = self.database.driver[net]
            self.leaves.values[driver[1]] = self.leaves.value(register_label)
        return self.leaves

    def database_register(self, register):
        for spare, new_name in self.renames:
            if new_name.split("$")[0] == register:
                return spare
        return self.database.registers[register]

    # The spare flop of the register's type on the clock net of the unit's
    # registers with the same clock, nearest to their centre
    def spare_flop(self, register, master):
        database = self.database
        unit = register.rsplit(".", 1)[0] + "."
        eco_root, eco_enables = self.eco.clock_path(register)
        if eco_enables:
            fail(f"new register {register} sits behind a clock gate, which this plan does not place")
        leaves = defaultdict(list)
        for name, instance in database.registers.items():
            if name.startswith(unit) and not database.clock_path(name)[1]:
                pins = database.netlist.pins[instance]
                leaves[pins["CLK"]].append(database.netlist.places[instance])
        if not leaves:
            fail(f"no register of {unit} on an ungated clock net")
        best = None
        for name, master_name in database.netlist.insts.items():
            match = SPARE.match(name)
            if not match or match.group(1) != "sdfh" or master_name != master:
                continue
            clock = database.netlist.pins[name].get("CLK")
            if clock not in leaves:
                continue
            gap = distance(database.netlist.places[name], centre(leaves[clock]))
            if best is None or gap < best[0]:
                best = (gap, name)
        if best is None:
            fail(f"no spare {master} on a clock net of {unit}")
        return best[1]


# New gates go near the cells they connect; a spare of the same function
# within SPARE_REACH um of that place serves instead of a new cell
def place_gates(planner, database, cells, dbu):
    places = {}
    driver_place = {}
    for name, pins in database.netlist.pins.items():
        cell = cells.get(database.netlist.insts[name])
        for pin, net in pins.items():
            if cell and pin in cell.outputs:
                driver_place[net] = database.netlist.places[name]
    loads = defaultdict(list)
    for gate in planner.gates:
        for net in gate["inputs"].values():
            loads[net].append(gate["name"])
    for instance, pin, net in planner.reconnects:
        loads[net].append(instance)
    output_gate = {gate["output"][1]: gate["name"] for gate in planner.gates}
    for _ in range(20):
        for gate in planner.gates:
            points = []
            for net in gate["inputs"].values():
                if net in driver_place:
                    points.append(driver_place[net])
                elif output_gate.get(net) in places:
                    points.append(places[output_gate[net]])
            for load in loads[gate["output"][1]]:
                for point in (database.netlist.places.get(load), places.get(load)):
                    if point:
                        points += [point, point]
            if points:
                places[gate["name"]] = median(points)
    spares = {}
    for name, master in database.netlist.insts.items():
        match = SPARE.match(name)
        if match and match.group(1) != "sdfh":
            spares[name] = master
    for gate in planner.gates:
        place = places.get(gate["name"])
        function = cells[gate["master"]].outputs
        best = None
        for name, master in spares.items():
            if name in planner.spares_used.values() or cells[master].outputs != function \
               or cells[master].inputs != cells[gate["master"]].inputs:
                continue
            gap = distance(database.netlist.places[name], place) / dbu
            if gap <= SPARE_REACH and (best is None or gap < best[0]):
                best = (gap, name)
        if best:
            planner.spares_used[gate["name"]] = best[1]
    return places


# ---------------------------------------------------------------- main
def load(path, cells, held=()):
    netlist = read_database(path) if path.endswith(".txt") else read_verilog(path)
    return Model(netlist, cells, held)


def library_paths(database_path):
    with open(database_path) as stream:
        return [line.split()[1] for line in stream if line.startswith("L ")]


def plan(arguments):
    cells = liberty_cells(library_paths(arguments.database))
    report = []
    base = load(arguments.base, cells, SCAN_HELD)
    eco = load(arguments.eco, cells, SCAN_HELD)
    database = load(arguments.database, cells, SCAN_HELD)
    for model in (base, eco):
        model.structure()
    for model in (base, eco, database):
        report.append(f"netlist {model.netlist.title}: {len(model.gates)} gates, {len(model.registers)} registers")
    leaves = Leaves(PATTERNS)
    prover = Prover(arguments.work)
    common = sorted(set(eco.registers) & set(base.registers))
    added = sorted(set(eco.registers) - set(base.registers))
    removed = sorted(set(base.registers) - set(eco.registers))
    structure = sum(base.hashes[base.netlist.pins[base.registers[register]]["D"]]
                    == eco.hashes[eco.netlist.pins[eco.registers[register]]["D"]] for register in common)
    reasons, pairs, unproven = compare_registers(base, eco, common, prover, leaves, arguments.work)
    changed = sorted(reasons)
    report.append(f"registers in both netlists: {len(common)}, {structure} with the same D cone structure")
    report.append(f"next-state pairs (D and clock-gate enables): {pairs}, {pairs - unproven} proved equal by fraig, "
                  f"{unproven} left open")
    report.append(f"registers changed: {len(changed)}, added: {len(added)}, removed: {len(removed)}")
    for register in changed:
        report.append(f"register {register}: changed ({' '.join(sorted(reasons[register]))})")
        if reasons[register] != {"D"}:
            fail(f"{register} changes its clock or enable, which this plan does not patch")
    for register in added:
        report.append(f"register {register}: added")
    if removed:
        fail(f"registers removed by the ECO, which this plan does not patch: {' '.join(removed[:10])}")
    missing = [register for register in changed if register not in database.registers]
    if missing:
        fail(f"changed registers not in the database: {' '.join(missing[:10])}")

    planner = Planner(eco, database, cells, prover, leaves, report)
    planner.run(changed, added)
    dbu = database.netlist.dbu
    places = place_gates(planner, database, cells, dbu)

    for net, found in sorted(planner.reused.items()):
        report.append(f"reused {found} for ECO net {net}")
    for gate in planner.gates:
        spare = planner.spares_used.get(gate["name"])
        report.append(f"gate {gate['name']} {gate['master']}" + (f" on spare {spare}" if spare else " new"))
    report.append(f"proofs: {prover.proved} proved, {prover.refuted} refuted in {prover.runs} SAT runs; "
                  f"{leaves.width} simulation patterns")

    raw = database.netlist.raw
    raw_net = database.netlist.raw_net
    with open(os.path.join(arguments.work, "eco_plan.txt"), "w") as stream:
        for spare, new_name in planner.renames:
            stream.write(f"rename {raw[spare]} {escape(new_name)}\n")
        for gate in planner.gates:
            spare = planner.spares_used.get(gate["name"])
            x, y = places[gate["name"]]
            if spare:
                stream.write(f"spare {raw[spare]} {gate['output'][1]}\n")
            else:
                stream.write(f"gate {gate['name']} {gate['master']} {x} {y} {gate['output'][1]}\n")
        for gate in planner.gates:
            instance = raw[planner.spares_used[gate["name"]]] if gate["name"] in planner.spares_used else gate["name"]
            stream.write(f"pin {instance} {gate['output'][0]} {gate['output'][1]}\n")
            for pin, net in gate["inputs"].items():
                stream.write(f"pin {instance} {pin} {raw_net.get(net, net)}\n")
        for instance, pin, net in planner.reconnects:
            name = instance
            for spare, new_name in planner.renames:
                if spare == instance:
                    name = new_name
            stream.write(f"reconnect {raw.get(name, escape(name))} {pin} {raw_net.get(net, net)}\n")
    with open(os.path.join(arguments.work, "eco_changed.txt"), "w") as stream:
        for register in changed + added:
            stream.write(f"{register}\n")
    write_report(arguments.work, "eco_cones.txt", report)


def check(arguments):
    cells = liberty_cells(library_paths(arguments.database))
    report = []
    eco = load(arguments.eco, cells, SCAN_HELD)
    database = load(arguments.database, cells, SCAN_HELD)
    leaves = Leaves(PATTERNS)
    prover = Prover(arguments.work)
    failures = []
    missing = sorted(set(eco.registers) - set(database.registers))
    if missing:
        failures.append(f"{len(missing)} registers of the ECO netlist not in the database: {' '.join(missing[:10])}")
    common = sorted(set(eco.registers) & set(database.registers))
    reasons, pairs, unproven = compare_registers(eco, database, common, prover, leaves, arguments.work)
    report.append(f"registers of the ECO netlist in the database: {len(common)} of {len(eco.registers)}")
    report.append(f"next-state pairs (D and clock-gate enables): {pairs}, {pairs - unproven} proved equal by fraig, "
                  f"{unproven} left open, {len(reasons)} registers differ")
    for register in sorted(reasons):
        failures.append(f"{register}: {' '.join(sorted(reasons[register]))} differs from the ECO netlist")
    for failure in failures:
        report.append(f"FAIL {failure}")
    if not failures:
        report.append("PASS every register of the ECO netlist has its next state in the database")
    write_report(arguments.work, "eco_check.txt", report)
    if failures:
        sys.exit(1)


def write_report(work, name, lines):
    with open(os.path.join(work, name), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(f"eco_cones: {line}" for line in lines))


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    plan_step = steps.add_parser("plan")
    plan_step.add_argument("base")
    plan_step.add_argument("eco")
    plan_step.add_argument("database")
    plan_step.add_argument("work")
    check_step = steps.add_parser("check")
    check_step.add_argument("eco")
    check_step.add_argument("database")
    check_step.add_argument("work")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    if arguments.step == "plan":
        plan(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    main()
