#!/usr/bin/env python3
# ECO cones of a patched netlist
import argparse
import gzip
import json
import math
import os
import random
import re
import subprocess
import sys
import tempfile
import time
from collections import defaultdict

# Register names carry the synthesizer's cell kind, which a change of the
# next-state logic can change (an enable becomes a plain flop, say)
KIND_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+_$")

EXHAUSTIVE_SUPPORT = 18
SIMULATION_BITS = 4096


def canonical(name):
    return KIND_SUFFIX.sub("", name)


def progress(message):
    print(f"eco_cones: {message}", flush=True)


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.clocks = set()
        self.sequential = False
        self.gate = False
        self.memory = False

    @property
    def combinational(self):
        return not (self.sequential or self.gate or self.memory) and set(self.functions) == set(self.outputs)

    @property
    def kind(self):
        if self.gate:
            return "gate"
        if self.sequential and not self.memory:
            return "register"
        return "macro"


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable|memory)\s*\(\s*\"?([^\")]*)\"?\s*\)")
    attribute = re.compile(r"^\s*(direction|function|clock)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        depth = 0
        cell = None
        cell_depth = 0
        pin = None
        pin_depth = 0
        with open_text(path) as handle:
            for line in handle:
                match = group.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = cells.setdefault(name, Cell(name))
                        cell_depth = depth
                        pin = None
                    elif cell is not None and kind in ("pin", "bus") and pin is None:
                        pin = [name, None, None, False]
                        pin_depth = depth
                    elif cell is not None and kind in ("ff", "latch", "statetable"):
                        cell.sequential = True
                    elif cell is not None and kind == "memory":
                        cell.memory = True
                elif pin is not None:
                    match = attribute.match(line)
                    if match:
                        key, value = match.groups()
                        if key == "direction":
                            pin[1] = value.strip()
                        elif key == "function":
                            pin[2] = value.strip()
                        elif key == "clock":
                            pin[3] = value.strip() == "true"
                if cell is not None and re.match(r"^\s*clock_gating_integrated_cell\s*:", line):
                    cell.gate = True
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    name, direction, function, clock = pin
                    if direction == "input" and name not in cell.inputs:
                        cell.inputs.append(name)
                    elif direction == "output" and name not in cell.outputs:
                        cell.outputs.append(name)
                        if function:
                            cell.functions[name] = function
                    if clock:
                        cell.clocks.add(name)
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    for cell in cells.values():
        if not cell.combinational:
            cell.functions = {}
    return cells


# Liberty functions, compiled to bitwise Python over big integers

def function_tokens(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", text)


def compile_function(text, pins):
    tokens = function_tokens(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token == "!":
            value = f"(mask ^ {primary()})"
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "mask"
        elif token in pins:
            value = f"v[{pins.index(token)}]"
        else:
            raise ValueError(f"function {text} names {token}, not a pin")
        while peek() == "'":
            take()
            value = f"(mask ^ {value})"
        return value

    def xor_term():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def and_term():
        value = xor_term()
        while peek() is not None and peek() not in (")", "+", "|"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {xor_term()})"
        return value

    def expression():
        value = and_term()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {and_term()})"
        return value

    body = expression()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text}")
    return eval(f"lambda v, mask: {body}")


class Function:
    """One output of a cell: its evaluator, truth table and swappable pins."""

    def __init__(self, cell, output):
        self.pins = list(cell.inputs)
        self.evaluate = compile_function(cell.functions[output], self.pins)
        count = len(self.pins)
        size = 1 << count
        mask = (1 << size) - 1
        self.patterns = [truth_pattern(index, count) for index in range(count)]
        self.table = self.evaluate(self.patterns, mask) & mask
        self.identity = None
        self.constant = None
        if self.table == 0:
            self.constant = 0
        elif self.table == mask:
            self.constant = 1
        for index, pattern in enumerate(self.patterns):
            if self.table == pattern:
                self.identity = index
        self.classes = []
        for index in range(count):
            for members in self.classes:
                if self.swappable(members[0], index, mask):
                    members.append(index)
                    break
            else:
                self.classes.append([index])
        self.key = (tuple(self.pins), self.table)

    def swappable(self, first, second, mask):
        patterns = list(self.patterns)
        patterns[first], patterns[second] = patterns[second], patterns[first]
        return self.evaluate(patterns, mask) & mask == self.table


def truth_pattern(index, count):
    value = 0
    for row in range(1 << count):
        if row >> index & 1:
            value |= 1 << row
    return value


# Gate-level Verilog

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(//[^\n]*|/\*.*?\*/)|(\S)", re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        tokens = []
        for match in TOKEN.finditer(text):
            escaped, word, number, comment, mark = match.groups()
            if comment:
                continue
            tokens.append(escaped or word or number or mark)
        self.tokens = tokens
        self.position = 0
        while self.position < len(tokens) and tokens[self.position] != "module":
            self.position += 1
        self.expect("module")
        self.module = self.take()
        while self.take() != ";":
            pass
        widths = {}
        self.aliases = []
        while True:
            word = self.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "wire", "inout"):
                msb = lsb = None
                if self.peek() == "[":
                    self.take()
                    msb = int(self.take())
                    self.expect(":")
                    lsb = int(self.take())
                    self.expect("]")
                while True:
                    name = self.take()
                    if msb is None:
                        bits = [name]
                    else:
                        step = 1 if lsb >= msb else -1
                        bits = [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
                    widths[name] = bits
                    if word == "input":
                        self.inputs.extend(bits)
                    elif word == "output":
                        self.outputs.extend(bits)
                    elif word == "inout":
                        raise ValueError(f"{path}: inout port {name} is not handled")
                    if self.take() == ";":
                        break
            elif word == "assign":
                target = self.net_expression(widths)
                self.expect("=")
                source = self.net_expression(widths)
                self.expect(";")
                if len(target) != len(source):
                    raise ValueError(f"{path}: assign of unequal widths")
                self.aliases.extend(zip(target, source))
            else:
                master = word
                if self.peek() == "#":
                    raise ValueError(f"{path}: parameters on {master} are not handled")
                name = self.take()
                self.expect("(")
                pins = {}
                while self.peek() != ")":
                    self.expect(".")
                    pin = self.take()
                    self.expect("(")
                    bits = self.net_expression(widths) if self.peek() != ")" else []
                    self.expect(")")
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                    if self.peek() == ",":
                        self.take()
                self.expect(")")
                self.expect(";")
                if name in self.cells:
                    raise ValueError(f"{path}: cell {name} twice")
                self.cells[name] = (master, pins)
        del self.tokens
        if self.aliases:
            raise ValueError(f"{path}: {len(self.aliases)} assign statements, which this tool does not join")

    def peek(self):
        return self.tokens[self.position]

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def expect(self, token):
        found = self.take()
        if found != token:
            raise ValueError(f"{self.path}: expected {token}, found {found}")

    def net_expression(self, widths):
        if self.peek() == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.net_expression(widths))
                if self.take() == "}":
                    return bits
        word = self.take()
        if "'" in word:
            size, value = word.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{number >> index & 1}" for index in reversed(range(int(size)))]
        if self.peek() == "[":
            self.take()
            index = int(self.take())
            if self.peek() == ":":
                raise ValueError(f"{self.path}: part select of {word} is not handled")
            self.expect("]")
            return [f"{word}[{index}]"]
        return list(widths.get(word, [word]))


class Design:
    """A netlist joined to its cells' functions, with nets hashed by structure."""

    def __init__(self, netlist, library, functions):
        self.netlist = netlist
        self.library = library
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        self.boundary = {}
        self.unknown = set()
        for port in netlist.inputs:
            self.driver[port] = ("port", port)
        for name, (master, pins) in netlist.cells.items():
            cell = library.get(master)
            if cell is None:
                self.unknown.add(master)
                continue
            for pin, net in pins.items():
                if net.startswith("1'b"):
                    continue
                if pin in cell.outputs or re.sub(r"\[\d+\]$", "", pin) in cell.outputs:
                    if net in self.driver:
                        raise ValueError(f"{netlist.path}: net {net} has two drivers")
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads[net].append((name, pin))
            if not cell.combinational:
                key = canonical(name)
                if key in self.boundary:
                    raise ValueError(f"{netlist.path}: {name} and {self.boundary[key]} share the name {key}")
                self.boundary[key] = name
        if self.unknown:
            raise ValueError(f"{netlist.path}: no Liberty for {', '.join(sorted(self.unknown))}")

    def cell(self, name):
        master, pins = self.netlist.cells[name]
        return self.library[master], master, pins

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = Function(self.library[master], pin)
        return self.functions[key]

    def leaf(self, net):
        """The leaf that a net is, or None for the output of a logic cell."""
        if net.startswith("1'b"):
            return ("constant", net[3:])
        source = self.driver.get(net)
        if source is None:
            return ("undriven", net)
        if source[0] == "port":
            return ("port", net)
        cell, master, pins = self.cell(source[1])
        if not cell.combinational:
            return (cell.kind, canonical(source[1]), source[2])
        return None

    def endpoints(self):
        """Every pin that ends a cone: register, gate and macro inputs but clocks, and outputs."""
        found = {}
        for key, name in self.boundary.items():
            cell, master, pins = self.cell(name)
            for pin, net in pins.items():
                base_pin = re.sub(r"\[\d+\]$", "", pin)
                if base_pin in cell.outputs or base_pin in cell.clocks:
                    continue
                found[(key, pin)] = net
        for port in self.netlist.outputs:
            found[("port", port)] = port
        return found

    def cone(self, net):
        """Logic cells and leaves of a net's fan-in cone."""
        cells = []
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = self.leaf(current)
            if leaf is not None:
                leaves.add(leaf)
                continue
            name = self.driver[current][1]
            if name in cells:
                continue
            cells.append(name)
            cell, master, pins = self.cell(name)
            for pin in cell.inputs:
                if pin not in pins:
                    raise ValueError(f"{self.netlist.path}: input {pin} of {name} is open")
                stack.append(pins[pin])
        return list(dict.fromkeys(cells)), leaves

    def order(self, cells):
        """Cells sorted so that every cell comes after those that drive it."""
        chosen = set(cells)
        placed = set()
        ordered = []
        for start in cells:
            stack = [(start, False)]
            while stack:
                name, ready = stack.pop()
                if name in placed:
                    continue
                if ready:
                    placed.add(name)
                    ordered.append(name)
                    continue
                stack.append((name, True))
                cell, master, pins = self.cell(name)
                for pin in cell.inputs:
                    source = self.driver.get(pins[pin])
                    if source and source[0] == "cell" and source[1] in chosen and source[1] not in placed:
                        stack.append((source[1], False))
        return ordered


class Hasher:
    """Structural numbers of nets, shared by both designs, with buffers seen through."""

    def __init__(self):
        self.numbers = {}

    def number(self, key):
        found = self.numbers.get(key)
        if found is None:
            found = len(self.numbers)
            self.numbers[key] = found
        return found

    def nets(self, design):
        memo = {}

        def visit(root):
            stack = [root]
            while stack:
                net = stack[-1]
                if net in memo:
                    stack.pop()
                    continue
                leaf = design.leaf(net)
                if leaf is not None:
                    memo[net] = self.number(leaf)
                    stack.pop()
                    continue
                name, pin = design.driver[net][1:]
                cell, master, pins = design.cell(name)
                function = design.function(master, pin)
                inputs = [pins[input_pin] for input_pin in function.pins]
                missing = [item for item in inputs if item not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                stack.pop()
                numbers = [memo[item] for item in inputs]
                if function.constant is not None:
                    memo[net] = self.number(("constant", str(function.constant)))
                elif function.identity is not None:
                    memo[net] = numbers[function.identity]
                else:
                    arranged = list(numbers)
                    for members in function.classes:
                        values = sorted(numbers[index] for index in members)
                        for index, value in zip(members, values):
                            arranged[index] = value
                    memo[net] = self.number(("logic", function.key, tuple(arranged)))
            return memo[root]

        return visit


# Functional comparison of two cones over shared leaves

def simulate(design, net, values, memo, mask):
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        leaf = design.leaf(current)
        if leaf is not None:
            memo[current] = values(leaf)
            stack.pop()
            continue
        name, pin = design.driver[current][1:]
        cell, master, pins = design.cell(name)
        function = design.function(master, pin)
        inputs = [pins[input_pin] for input_pin in function.pins]
        missing = [item for item in inputs if item not in memo]
        if missing:
            stack.extend(missing)
            continue
        stack.pop()
        memo[current] = function.evaluate([memo[item] for item in inputs], mask) & mask
    return memo[net]


def constant_value(leaf, mask):
    if leaf[0] == "constant":
        return mask if leaf[1] == "1" else 0
    return None


class Cnf:
    def __init__(self):
        self.variables = 0
        self.clauses = []

    def variable(self):
        self.variables += 1
        return self.variables

    def encode(self, design, net, leaf_variables, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = design.leaf(current)
            if leaf is not None:
                if leaf not in leaf_variables:
                    leaf_variables[leaf] = self.variable()
                    if leaf[0] == "constant":
                        self.clauses.append([leaf_variables[leaf] if leaf[1] == "1" else -leaf_variables[leaf]])
                memo[current] = leaf_variables[leaf]
                stack.pop()
                continue
            name, pin = design.driver[current][1:]
            cell, master, pins = design.cell(name)
            function = design.function(master, pin)
            inputs = [pins[input_pin] for input_pin in function.pins]
            missing = [item for item in inputs if item not in memo]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            output = self.variable()
            input_variables = [memo[item] for item in inputs]
            for row in range(1 << len(inputs)):
                clause = [-variable if row >> index & 1 else variable for index, variable in enumerate(input_variables)]
                clause.append(output if function.table >> row & 1 else -output)
                self.clauses.append(clause)
            memo[current] = output
        return memo[net]


def write_miter(path, pairs, base, new):
    """BLIF of both cones of every pair, with an output that is 1 where they differ."""
    names = {}
    emitted = set()
    leaves = {}
    body = []

    def signal(prefix, net):
        key = (prefix, net)
        if key not in names:
            names[key] = f"{prefix}{len(names)}"
        return names[key]

    def emit(design, prefix, root):
        stack = [root]
        while stack:
            net = stack.pop()
            if (prefix, net) in emitted:
                continue
            emitted.add((prefix, net))
            output = signal(prefix, net)
            leaf = design.leaf(net)
            if leaf is not None:
                if leaf[0] == "constant":
                    body.append(f".names {output}" + ("\n1" if leaf[1] == "1" else ""))
                else:
                    if leaf not in leaves:
                        leaves[leaf] = f"i{len(leaves)}"
                    body.append(f".names {leaves[leaf]} {output}\n1 1")
                continue
            name, pin = design.driver[net][1:]
            cell, master, pins = design.cell(name)
            function = design.function(master, pin)
            inputs = [pins[input_pin] for input_pin in function.pins]
            rows = ["".join("1" if row >> index & 1 else "0" for index in range(len(inputs))) + " 1"
                    for row in range(1 << len(inputs)) if function.table >> row & 1]
            fanin = " ".join(signal(prefix, item) for item in inputs)
            body.append(f".names {fanin} {output}" + "".join("\n" + row for row in rows))
            stack.extend(inputs)

    outputs = []
    for index, (base_net, new_net) in enumerate(pairs):
        emit(base, "b", base_net)
        emit(new, "n", new_net)
        body.append(f".names {names[('b', base_net)]} {names[('n', new_net)]} o{index}\n10 1\n01 1")
        outputs.append(f"o{index}")
    if len(emitted) != len(names):
        raise RuntimeError("the miter reads signals that it does not define")
    with open(path, "w") as handle:
        handle.write(".model miter\n")
        handle.write(".inputs " + " ".join(leaves.values()) + "\n")
        handle.write(".outputs " + " ".join(outputs) + "\n")
        handle.write("\n".join(body) + "\n.end\n")


def sweep_miter(pairs, base, new, abc, timeout):
    """Indexes of the pairs that ABC's fraiging proves equal."""
    with tempfile.TemporaryDirectory() as folder:
        miter = os.path.join(folder, "miter.blif")
        result = os.path.join(folder, "swept.aig")
        write_miter(miter, pairs, base, new)
        command = [abc, "-c", f"read_blif {miter}; strash; &get -n; &fraig -x; &put; write_aiger {result}"]
        run = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
        if run.returncode != 0 or not os.path.exists(result):
            raise RuntimeError(f"{abc} failed on the miter: {run.stdout[-500:]} {run.stderr[-500:]}")
        with open(result, "rb") as handle:
            header = handle.readline().split()
            if header[0] != b"aig" or int(header[3]) != 0 or int(header[4]) != len(pairs):
                raise RuntimeError(f"unexpected AIGER header {header}")
            literals = [int(handle.readline()) for _ in pairs]
    return {index for index, literal in enumerate(literals) if literal == 0}


def prove_equal(base, new, base_net, new_net, solver, timeout):
    cnf = Cnf()
    leaf_variables = {}
    first = cnf.encode(base, base_net, leaf_variables, {})
    second = cnf.encode(new, new_net, leaf_variables, {})
    cnf.clauses.append([first, second])
    cnf.clauses.append([-first, -second])
    with tempfile.NamedTemporaryFile("w", suffix=".cnf", delete=False) as handle:
        handle.write(f"p cnf {cnf.variables} {len(cnf.clauses)}\n")
        for clause in cnf.clauses:
            handle.write(" ".join(map(str, clause)) + " 0\n")
        path = handle.name
    try:
        result = subprocess.run([solver, "-dimacs", f"-T:{timeout}", path], capture_output=True, text=True,
                                timeout=timeout + 30)
        answer = result.stdout.split("\n")[0].strip()
    except subprocess.TimeoutExpired:
        answer = "timeout"
    finally:
        os.unlink(path)
    if answer == "s UNSATISFIABLE":
        return "equal"
    if answer == "s SATISFIABLE":
        return "different"
    if answer in ("timeout", "unknown", "s UNKNOWN"):
        return "undecided"
    raise RuntimeError(f"{solver} gave no answer: {result.stdout[-300:]} {result.stderr[-300:]}")


# Patch description

def tcl_word(text):
    if text and re.fullmatch(r"[A-Za-z0-9_.:/\-]+", text):
        return text
    if "{" in text or "}" in text or text.endswith("\\"):
        raise ValueError(f"name {text} cannot be written as a Tcl word")
    return "{" + text + "}"


def reference_words(reference):
    return "{" + " ".join(tcl_word(part) for part in reference) + "}"


def main():
    parser = argparse.ArgumentParser(description="Find the new and changed registers of a patched netlist and their cones.")
    parser.add_argument("--base", required=True, help="synthesized netlist of the base")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files that give every cell")
    parser.add_argument("--prefix", default="eco", help="first part of new cell and net names")
    parser.add_argument("--tcl", required=True, help="patch description for the ECO script")
    parser.add_argument("--json", required=True, help="the same description in JSON")
    parser.add_argument("--report", required=True, help="report of the cones")
    parser.add_argument("--abc", default="yosys-abc", help="ABC, which sweeps the miter")
    parser.add_argument("--abc-timeout", type=int, default=1800, help="seconds for the sweep")
    parser.add_argument("--solver", default="z3", help="SAT solver that reads DIMACS (z3)")
    parser.add_argument("--sat-timeout", type=int, default=60, help="seconds for each proof")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random simulation")
    arguments = parser.parse_args()
    began = time.time()

    progress(f"reading {len(arguments.liberty)} Liberty files")
    library = read_liberty(arguments.liberty)
    functions = {}
    progress(f"{len(library)} cells; reading {arguments.base} and {arguments.new}")
    base = Design(Netlist(arguments.base), library, functions)
    new = Design(Netlist(arguments.new), library, functions)
    progress(f"base {len(base.netlist.cells)} cells, patched {len(new.netlist.cells)} cells")

    # Match registers, gates and macros by name
    def kind(design, key):
        return design.cell(design.boundary[key])[0].kind

    added = sorted(set(new.boundary) - set(base.boundary))
    removed = sorted(set(base.boundary) - set(new.boundary))
    problems = []
    for key in added:
        if kind(new, key) != "register":
            problems.append(f"new {kind(new, key)} {key}, which the ECO does not add")
    for key in removed:
        problems.append(f"{kind(base, key)} {key} is gone from the patched netlist, which the ECO does not remove")
    if sorted(base.netlist.inputs) != sorted(new.netlist.inputs) or sorted(base.netlist.outputs) != sorted(new.netlist.outputs):
        problems.append("the ports differ")
    # Drive strength and threshold may differ, the kind of cell and its pins not
    for key in sorted(set(base.boundary) & set(new.boundary)):
        first = base.cell(base.boundary[key])[0]
        second = new.cell(new.boundary[key])[0]
        if (first.kind, sorted(first.inputs), sorted(first.outputs)) != (second.kind, sorted(second.inputs), sorted(second.outputs)):
            problems.append(f"{key} is a {first.name} in the base and a {second.name} in the patched netlist")

    # Compare every endpoint by structure
    hasher = Hasher()
    base_number = hasher.nets(base)
    new_number = hasher.nets(new)
    base_ends = base.endpoints()
    new_ends = new.endpoints()
    common = sorted(set(base_ends) & set(new_ends))
    mismatched = []
    for end in common:
        if base_number(base_ends[end]) != new_number(new_ends[end]):
            mismatched.append(end)
    progress(f"{len(common)} endpoints in both, {len(mismatched)} differ in structure")

    # Simulate the endpoints that differ in structure on random leaves
    # Leaves are also drawn mostly 0 and mostly 1, which reaches the decodes
    # of wide addresses and states that fair coins seldom hit.
    generator = random.Random(arguments.seed)
    mask = (1 << SIMULATION_BITS) - 1
    verdicts = {end: None for end in mismatched}
    for ones in (0.5, 1 / 16, 15 / 16, 1 / 64):
        leaf_values = {}

        def random_value(leaf):
            value = constant_value(leaf, mask)
            if value is not None:
                return value
            if leaf not in leaf_values:
                value = generator.getrandbits(SIMULATION_BITS)
                if ones != 0.5:
                    low = min(ones, 1 - ones)
                    draws = max(1, round(-math.log2(low)))
                    for _ in range(draws - 1):
                        value &= generator.getrandbits(SIMULATION_BITS)
                    if ones > 0.5:
                        value ^= mask
                leaf_values[leaf] = value
            return leaf_values[leaf]

        base_memo = {}
        new_memo = {}
        for end in mismatched:
            if verdicts[end] is not None:
                continue
            first = simulate(base, base_ends[end], random_value, base_memo, mask)
            second = simulate(new, new_ends[end], random_value, new_memo, mask)
            if first != second:
                verdicts[end] = "changed, by simulation"

    # Prove the others equal by fraiging their miter, and the rest one by one
    pending = [end for end in mismatched if verdicts[end] is None]
    progress(f"{len(mismatched) - len(pending)} differ in simulation; sweeping the miter of {len(pending)} with {arguments.abc}")
    swept = sweep_miter([(base_ends[end], new_ends[end]) for end in pending], base, new, arguments.abc,
                        arguments.abc_timeout)
    for index in swept:
        verdicts[pending[index]] = "equal, by fraiging"
    proofs = 0
    for end in pending:
        if verdicts[end] is not None:
            continue
        base_cells, base_leaves = base.cone(base_ends[end])
        new_cells, new_leaves = new.cone(new_ends[end])
        support = sorted(leaf for leaf in base_leaves | new_leaves if leaf[0] != "constant")
        if len(support) <= EXHAUSTIVE_SUPPORT:
            size = 1 << len(support)
            full = (1 << size) - 1
            patterns = {leaf: truth_pattern(index, len(support)) for index, leaf in enumerate(support)}

            def exhaustive_value(leaf):
                value = constant_value(leaf, full)
                return value if value is not None else patterns[leaf]

            first = simulate(base, base_ends[end], exhaustive_value, {}, full)
            second = simulate(new, new_ends[end], exhaustive_value, {}, full)
            verdicts[end] = "equal, by enumeration" if first == second else "changed, by enumeration"
        else:
            proofs += 1
            progress(f"proving {end[0]}/{end[1]} by SAT over {len(support)} leaves")
            answer = prove_equal(base, new, base_ends[end], new_ends[end], arguments.solver, arguments.sat_timeout)
            verdicts[end] = {"equal": "equal, by SAT", "different": "changed, by SAT",
                             "undecided": "changed, undecided by SAT"}[answer]
    changed = [end for end in mismatched if verdicts[end].startswith("changed")]
    progress(f"{len(changed)} endpoints changed, {len(mismatched) - len(changed)} equal in function, "
             f"{proofs} SAT proofs")

    # Clock of every register, which must stay as it was
    def clock_source(design, name):
        cell, master, pins = design.cell(name)
        clock_pins = [pin for pin in cell.inputs if pin in cell.clocks]
        if not clock_pins:
            return None
        net = pins.get(clock_pins[0])
        inverted = False
        for depth in range(64):
            source = design.driver.get(net)
            if source is None:
                return ("undriven", net)
            if source[0] == "port":
                return ("port", net, inverted)
            driver_cell, driver_master, driver_pins = design.cell(source[1])
            if not driver_cell.combinational:
                return ("gate", source[1])
            function = design.function(driver_master, source[2])
            if function.identity is None:
                if len(function.pins) == 1:
                    inverted = not inverted
                    net = driver_pins[function.pins[0]]
                    continue
                return ("logic", source[1])
            net = driver_pins[function.pins[function.identity]]
        return ("deep", net)

    for key in sorted(set(base.boundary) & set(new.boundary)):
        first = clock_source(base, base.boundary[key])
        second = clock_source(new, new.boundary[key])
        if first is not None and second is not None:
            first = first if first[0] != "gate" else ("gate", canonical(first[1]))
            second = second if second[0] != "gate" else ("gate", canonical(second[1]))
            if first != second:
                problems.append(f"the clock of {key} changes from {first} to {second}")
    for end in changed:
        if end[0] == "port":
            problems.append(f"output {end[1]} changes, which the ECO does not patch")

    # Collect the cones to copy: changed endpoints and the inputs of new registers
    roots = [(end, new_ends[end]) for end in changed if end[0] != "port"]
    for key in added:
        for pin, net in new.netlist.cells[new.boundary[key]][1].items():
            cell = new.library[new.netlist.cells[new.boundary[key]][0]]
            if pin in cell.inputs and pin not in cell.clocks:
                roots.append(((key, pin), net))
    copied = []
    cones = {}
    for end, net in roots:
        cells, leaves = new.cone(net)
        cones[end] = (cells, leaves)
        copied.extend(cells)
    copied = new.order(list(dict.fromkeys(copied)))
    progress(f"{len(copied)} cells to copy for {len(roots)} cone roots")

    # Name the copies and their nets, and refer each leaf to the base's database
    added_names = {new.boundary[key] for key in added}
    cell_names = {name: f"{arguments.prefix}_cell_{index}" for index, name in enumerate(copied)}
    net_names = {}

    def reference(net):
        leaf = new.leaf(net)
        if leaf is None or (leaf[0] == "register" and new.boundary[leaf[1]] in added_names):
            if net not in net_names:
                net_names[net] = f"{arguments.prefix}_net_{len(net_names)}"
            return ("net", net_names[net])
        if leaf[0] == "constant":
            return ("constant", leaf[1])
        if leaf[0] == "port":
            return ("port", leaf[1])
        if leaf[0] in ("register", "gate", "macro"):
            return (leaf[0], base.boundary[leaf[1]], leaf[2])
        problems.append(f"net {net} of the patched netlist is undriven")
        return ("undriven", net)

    # Outputs of the copies are joined only where the patch reads them
    cells_out = []
    for name in copied:
        cell, master, pins = new.cell(name)
        connections = {pin: reference(pins[pin]) for pin in cell.inputs}
        cells_out.append({"name": cell_names[name], "master": master, "source": name, "pins": connections})

    registers_out = []
    for key in added:
        name = new.boundary[key]
        cell, master, pins = new.cell(name)
        connections = {pin: reference(net) for pin, net in pins.items() if pin not in cell.clocks}
        source = clock_source(new, name)
        if source is None or source[0] not in ("port", "gate") or (source[0] == "port" and source[2]):
            problems.append(f"the clock of new register {name} is {source}, not a port or a clock gate")
            clock = ("unknown",)
        elif source[0] == "port":
            clock = ("port", source[1])
        else:
            clock = ("gate", base.boundary.get(canonical(source[1]), source[1]))
        registers_out.append({"name": name, "master": master, "clock": clock, "pins": connections,
                              "qn_only": "QN" in cell.outputs and "Q" not in cell.outputs})
        if "QN" not in cell.outputs:
            problems.append(f"new register {name} ({master}) has no QN, which the scan twins need")

    reconnect_out = []
    for end in changed:
        if end[0] == "port":
            continue
        reconnect_out.append({"instance": base.boundary[end[0]], "pin": end[1], "net": reference(new_ends[end])})
    for item, name in zip(cells_out, copied):
        cell, master, pins = new.cell(name)
        for pin in cell.outputs:
            if pins.get(pin) in net_names:
                item["pins"][pin] = ("net", net_names[pins[pin]])
    used = {ref[1] for item in cells_out + registers_out for ref in item["pins"].values() if ref[0] == "net"}
    used |= {item["net"][1] for item in reconnect_out if item["net"][0] == "net"}
    driven = {ref[1] for item, name in zip(cells_out, copied) for pin, ref in item["pins"].items()
              if pin in new.cell(name)[0].outputs}
    driven |= {ref[1] for item in registers_out for pin, ref in item["pins"].items() if pin == "QN" or pin == "Q"}
    for net in sorted(used - driven):
        problems.append(f"new net {net} has no driver in the patch")

    # Group new flops joined by a wire or one buffer or inverter, which share a clock leaf
    groups = []
    group_of = {}
    for key in added:
        name = new.boundary[key]
        net = new.netlist.cells[name][1].get("D")
        for step in range(2):
            source = new.driver.get(net)
            if source is None or source[0] != "cell":
                break
            if source[1] in added_names and clock_source(new, source[1]) == clock_source(new, name):
                first = group_of.get(source[1])
                second = group_of.get(name)
                if first is None and second is None:
                    groups.append([source[1], name])
                    group_of[source[1]] = group_of[name] = len(groups) - 1
                elif first is None:
                    groups[second].append(source[1])
                    group_of[source[1]] = second
                elif second is None:
                    groups[first].append(name)
                    group_of[name] = first
                elif first != second:
                    groups[first].extend(groups[second])
                    for member in groups[second]:
                        group_of[member] = first
                    groups[second] = []
                break
            cell, master, pins = new.cell(source[1])
            if not cell.combinational:
                break
            function = new.function(master, source[2])
            if len(function.pins) != 1:
                break
            net = pins[function.pins[0]]
    groups = [sorted(group) for group in groups if group]

    # Note the new registers whose data comes only from registers of another clock
    crossings = []
    for key in added:
        name = new.boundary[key]
        own = clock_source(new, name)
        sources = [leaf for leaf in cones[(key, "D")][1] if leaf[0] == "register"]
        if sources and all(clock_source(new, new.boundary[leaf[1]]) != own for leaf in sources):
            crossings.append(name)

    # Write the description
    patch = {
        "generator": "scripts/eco_cones.py",
        "base": arguments.base,
        "patched": arguments.new,
        "registers": registers_out,
        "cells": cells_out,
        "nets": sorted(set(net_names.values()), key=lambda text: int(text.rsplit("_", 1)[1])),
        "reconnect": reconnect_out,
        "clock_groups": groups,
        "crossings": crossings,
        "problems": problems,
    }
    with open(arguments.json, "w") as handle:
        json.dump(patch, handle, indent=1)
        handle.write("\n")

    with open(arguments.tcl, "w") as handle:
        handle.write(f"# ECO patch, generated by scripts/eco_cones.py from {arguments.base} and {arguments.new}\n\n")
        handle.write("set patch_nets {\n")
        for net in patch["nets"]:
            handle.write(f"  {net}\n")
        handle.write("}\n\nset patch_registers {\n")
        for register in registers_out:
            pins = " ".join(f"{tcl_word(pin)} {reference_words(ref)}" for pin, ref in register["pins"].items())
            handle.write(f"  {{{tcl_word(register['name'])} {register['master']} {reference_words(register['clock'])} {{{pins}}}}}\n")
        handle.write("}\n\nset patch_cells {\n")
        for cell in cells_out:
            pins = " ".join(f"{tcl_word(pin)} {reference_words(ref)}" for pin, ref in cell["pins"].items())
            handle.write(f"  {{{cell['name']} {cell['master']} {{{pins}}}}}\n")
        handle.write("}\n\nset patch_reconnect {\n")
        for item in reconnect_out:
            handle.write(f"  {{{tcl_word(item['instance'])} {tcl_word(item['pin'])} {reference_words(item['net'])}}}\n")
        handle.write("}\n\nset patch_clock_groups {\n")
        for group in groups:
            handle.write("  {" + " ".join(tcl_word(name) for name in group) + "}\n")
        handle.write("}\n\nset patch_crossings {\n")
        for name in crossings:
            handle.write(f"  {tcl_word(name)}\n")
        handle.write("}\n\nset patch_problems {\n")
        for problem in problems:
            handle.write("  " + tcl_word(problem) + "\n")
        handle.write("}\n")

    # Report the cones
    with open(arguments.report, "w") as handle:
        handle.write(f"# ECO cones, generated by scripts/eco_cones.py\n")
        handle.write(f"base {arguments.base}: {len(base.netlist.cells)} cells\n")
        handle.write(f"patched {arguments.new}: {len(new.netlist.cells)} cells\n\n")
        handle.write("endpoint comparison\n")
        handle.write(f"  endpoints in both          {len(common)}\n")
        handle.write(f"  same structure             {len(common) - len(mismatched)}\n")
        for verdict in sorted(set(verdicts.values())):
            handle.write(f"  {verdict:<26} {sum(1 for value in verdicts.values() if value == verdict)}\n")
        handle.write("\nchanged endpoints\n")
        for end in changed:
            handle.write(f"  {end[0]}/{end[1]}: {verdicts[end]}\n")
        handle.write("\nnew registers\n")
        for register in registers_out:
            handle.write(f"  {register['name']} {register['master']} clock {' '.join(register['clock'])}\n")
        handle.write("\ncones\n")
        handle.write(f"  {'root':<48} {'cells':>5}  leaves\n")
        for end, net in roots:
            cells, leaves = cones[end]
            kinds = defaultdict(int)
            for leaf in leaves:
                kinds[leaf[0]] += 1
            summary = ", ".join(f"{count} {name}" for name, count in sorted(kinds.items()))
            handle.write(f"  {end[0] + '/' + end[1]:<48} {len(cells):>5}  {summary}\n")
            for leaf in sorted(leaves):
                handle.write(f"      {' '.join(leaf)}\n")
        masters = defaultdict(int)
        for cell in cells_out:
            masters[cell["master"]] += 1
        handle.write("\ncells to add by master\n")
        for master, count in sorted(masters.items()):
            handle.write(f"  {master:<28} {count}\n")
        handle.write("\nclock groups\n")
        for group in groups:
            handle.write(f"  {' '.join(group)}\n")
        handle.write("\nnew registers that take data from another clock\n")
        for name in crossings:
            handle.write(f"  {name}\n")
        handle.write("\nproblems\n")
        for problem in problems or ["none"]:
            handle.write(f"  {problem}\n")
        handle.write("\nsummary\n")
        handle.write(f"  new registers      {len(registers_out)}\n")
        handle.write(f"  changed endpoints  {len(reconnect_out)}\n")
        handle.write(f"  cells to add       {len(cells_out)}\n")
        handle.write(f"  new nets           {len(patch['nets'])}\n")
        handle.write(f"  problems           {len(problems)}\n")
        handle.write(f"  run time           {time.time() - began:.1f} s\n")

    progress(f"{len(registers_out)} new registers, {len(reconnect_out)} changed endpoints, {len(cells_out)} cells, "
             f"{len(problems)} problems, {time.time() - began:.1f} s")
    for problem in problems:
        progress(f"problem: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
