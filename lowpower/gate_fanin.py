#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_fanin.py : fan-in of every clock gate enable
# ----------------------------------------------------------------------------

import argparse
import gzip
import re
import shutil
import sys
import time
from collections import defaultdict
from pathlib import Path

HANDSHAKE_PORTS = ("res_ready", "cmd_valid", "nbr_valid", "org_valid")
CASE_ANALYSIS = {"scan_en": 0, "test_mode": 0}

# Ports that may reach an ENA pin, and only on a path that the case analysis
# cuts. u_core_reset passes rst_n straight to core_rst while test_mode is 1,
# so the gates that a core reset opens see both ports.
ENA_ALLOWED = {
    "rst_n": "core_rst bypass of u_core_reset, cut with test_mode at 0",
    "test_mode": "select of the core_rst bypass of u_core_reset",
}
# Release 1.0's gate of the original sample edge register takes the
# handshake itself. The rule binds the gates of release 2.1; this one is kept
# as built, and its enable path from org_valid has been signed off since 1.0
# at the 400 ps input budget.
GATE_PORT_ALLOWED = {
    "u_org_queue.u_edge_gate": {"org_valid": "release 1.0's gate, enable org_valid & org_ready, timed at sign-off"},
}
SE_ALLOWED = {
    "scan_en": "opens every gate while the chains shift",
    "test_mode": "may hold the gates open in test mode",
}


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


# ============================================================================
# Liberty and LEF
# ============================================================================

LIBERTY_TOKENS = re.compile(
    r"\b(cell|pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)"
    r"|\bdirection\s*:\s*\"?(\w+)"
    r"|\bfunction\s*:\s*\"([^\"]*)\""
    r"|\b(ff|latch|ff_bank|latch_bank|statetable)\s*\("
    r"|\b(clock_gating_integrated_cell|clock_gate_enable_pin|clock_gate_test_pin)\b")


class Cell:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.kind = None
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.clock_gate = False
        self.enable_pin = None
        self.test_pin = None
        self.tables = {}


def read_liberty(path, cells):
    opener = gzip.open if str(path).endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            text = handle.read()
    except OSError as error:
        fail(f"Liberty file {path}: {error}")
    cell = None
    pin = None
    count = 0
    for match in LIBERTY_TOKENS.finditer(text):
        group, name, direction, function, state, gating = match.groups()
        if group == "cell":
            cell = Cell(name, path)
            pin = None
            cells[name] = cell
            count += 1
        elif cell is None:
            continue
        elif group in ("pin", "bus"):
            pin = re.sub(r"\[.*$", "", name)
        elif direction and pin:
            cell.directions[pin] = direction.lower()
        elif function is not None and pin:
            cell.functions[pin] = function
        elif state:
            cell.sequential = True
        elif gating == "clock_gating_integrated_cell":
            cell.clock_gate = True
        elif gating == "clock_gate_enable_pin" and pin:
            cell.enable_pin = pin
        elif gating == "clock_gate_test_pin" and pin:
            cell.test_pin = pin
    if count == 0:
        fail(f"Liberty file {path} holds no cell")


def read_lef(path, cells):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"LEF file {path}: {error}")
    count = 0
    for block in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, flags=re.S | re.M):
        name, body = block.group(1), block.group(2)
        count += 1
        if name in cells:
            continue
        cell = Cell(name, "LEF")
        class_match = re.search(r"^\s*CLASS\s+(\w+)", body, flags=re.M)
        block_class = class_match.group(1) if class_match else ""
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, flags=re.S | re.M):
            if re.search(r"^\s*USE\s+(POWER|GROUND)", pin.group(2), flags=re.M):
                continue
            direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), flags=re.M)
            cell.directions[re.sub(r"\[.*$", "", pin.group(1))] = direction.group(1).lower() if direction else None
        cell.kind = "macro" if block_class == "BLOCK" else None
        cells[name] = cell
    if count == 0:
        fail(f"LEF file {path} holds no MACRO")


# ============================================================================
# Liberty functions
# ============================================================================

def function_table(text, inputs):
    """Truth table of a Liberty function as a list over all input values."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        fail(f"unparsed Liberty function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_xor())
        return node

    def parse_xor():
        node = parse_unary()
        while peek() == "^":
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        token = take() if peek() is not None else None
        if token == "(":
            node = parse_or()
            if take() != ")":
                fail(f"unbalanced Liberty function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            if token not in inputs:
                fail(f"Liberty function {text!r} names {token}, not an input")
            node = ("pin", inputs.index(token))
        else:
            fail(f"unparsed Liberty function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        fail(f"unparsed Liberty function {text!r}")

    def evaluate(node, values):
        kind = node[0]
        if kind == "const":
            return node[1]
        if kind == "pin":
            return values >> node[1] & 1
        if kind == "not":
            return 1 - evaluate(node[1], values)
        left, right = evaluate(node[1], values), evaluate(node[2], values)
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    return [evaluate(tree, values) for values in range(1 << len(inputs))]


def classify(cells, masters):
    """Set the kind of every master: gate, sequential, logic, macro or physical."""
    unknown = []
    for name in sorted(masters):
        cell = cells.get(name)
        if cell is None:
            unknown.append(f"{name} (in no Liberty or LEF file)")
            continue
        if None in cell.directions.values():
            unknown.append(f"{name} (a pin without direction)")
            continue
        if cell.clock_gate:
            if not cell.enable_pin or not cell.test_pin:
                unknown.append(f"{name} (clock gate without enable or test pin)")
                continue
            cell.kind = "gate"
        elif cell.sequential:
            cell.kind = "sequential"
        elif cell.kind == "macro":
            pass
        elif not cell.directions:
            cell.kind = "physical"
        elif cell.source == "LEF":
            unknown.append(f"{name} (LEF only, no function)")
            continue
        else:
            inputs = sorted(pin for pin, kind in cell.directions.items() if kind == "input")
            outputs = [pin for pin, kind in cell.directions.items() if kind == "output"]
            other = [pin for pin, kind in cell.directions.items() if kind not in ("input", "output")]
            if other or not outputs or any(pin not in cell.functions for pin in outputs) or len(inputs) > 12:
                unknown.append(f"{name} (pins {sorted(cell.directions)})")
                continue
            cell.inputs = inputs
            cell.tables = {pin: function_table(cell.functions[pin], inputs) for pin in outputs}
            cell.kind = "logic"
        if name.startswith("ICG") and cell.kind != "gate":
            unknown.append(f"{name} (named as a clock gate, not one in Liberty)")
    if unknown:
        fail(f"cannot classify {len(unknown)} cells: " + "; ".join(unknown[:6]))


# ============================================================================
# Netlist
# ============================================================================

NAME = r"\\\S+\s|[A-Za-z_][\w$]*"
BIT = re.compile(rf"^\s*({NAME})\s*(?:\[\s*(\d+)\s*\])?\s*$")
CONSTANT = re.compile(r"^\s*\d*'[bB]([01xXzZ])\s*$")
STATEMENT = re.compile(r"(?:\\\S*\s|[^;\\])*;")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            fail(f"netlist {path} not found")
        text = self.path.read_text(errors="replace")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?<!\\)//[^\n]*", "", text)
        modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;]", text, flags=re.M)
        if len(modules) != 1:
            fail(f"{path}: expected one flat module, found {len(modules)} {modules[:4]}")
        self.top = modules[0]
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}
        start = text.index(";", text.index("module")) + 1
        end = text.rfind("endmodule")
        if end < start:
            fail(f"{path}: no endmodule")
        # Escaped names end at white space and may hold a semicolon
        position = start
        for statement in STATEMENT.finditer(text, start, end):
            if statement.start() != position:
                break
            self.parse(statement.group(0)[:-1].strip())
            position = statement.end()
        if text[position:end].strip():
            fail(f"{path}: unterminated statement {text[position:end].strip()[:80]!r}")
        if not self.instances:
            fail(f"{path}: no cell instances")

    def parse(self, statement):
        if not statement:
            return
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            match = re.match(rf"(\w+)\s*(?:wire\s*)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*((?:(?:{NAME})\s*,?\s*)+)$",
                             statement + " ", re.S)
            if not match:
                fail(f"unparsed declaration: {statement[:80]!r}")
            names = [plain(name) for name in re.findall(NAME, match.group(5))]
            for name in names:
                if match.group(2):
                    self.widths[name] = (int(match.group(3)), int(match.group(4)))
                if head in ("input", "output", "inout"):
                    for bit in self.bits_of(name):
                        self.ports[bit] = head
            return
        if head == "assign":
            match = re.match(rf"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not match:
                fail(f"unparsed assign: {statement[:80]!r}")
            left, right = self.expression(match.group(1)), self.expression(match.group(2))
            if len(left) != len(right):
                fail(f"assign of unequal widths: {statement[:80]!r}")
            for target, source in zip(left, right):
                self.aliases[target] = source
            return
        match = re.match(rf"([A-Za-z_][\w$]*)\s+({NAME})\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"unparsed statement: {statement[:80]!r}")
        master, name, body = match.group(1), plain(match.group(2)), match.group(3)
        pins = {}
        index = 0
        while True:
            found = re.compile(r"\s*\.(\w+)\s*\(").match(body, index)
            if not found:
                break
            depth = 1
            cursor = found.end()
            while depth:
                if cursor >= len(body):
                    fail(f"unbalanced pin list of {name}")
                char = body[cursor]
                if char == "\\":
                    while cursor < len(body) and not body[cursor].isspace():
                        cursor += 1
                    continue
                depth += {"(": 1, ")": -1}.get(char, 0)
                cursor += 1
            pins[found.group(1)] = self.expression(body[found.end():cursor - 1])
            index = cursor
            comma = re.compile(r"\s*,").match(body, index)
            if comma:
                index = comma.end()
        if body[index:].strip():
            fail(f"unparsed pin list of {name}: {body[index:index + 60]!r}")
        if name in self.instances:
            fail(f"instance {name} appears twice")
        self.instances[name] = (master, pins)

    def bits_of(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            return [f"{name}[{bit}]" for bit in range(max(high, low), min(high, low) - 1, -1)]
        return [name]

    def expression(self, text):
        """Nets of a connection, most significant first."""
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            if not text.endswith("}"):
                fail(f"unparsed concatenation {text[:60]!r}")
            nets = []
            for part in re.findall(r"(?:\\\S*\s|[^,\\])+", text[1:-1]):
                nets.extend(self.expression(part))
            return nets
        constant = CONSTANT.match(text)
        if constant:
            return [f"'{constant.group(1).lower()}"]
        match = BIT.match(text + " ")
        if not match:
            fail(f"unparsed net {text[:60]!r}")
        name = plain(match.group(1))
        if match.group(2) is not None:
            return [f"{name}[{match.group(2)}]"]
        return self.bits_of(name)


# ============================================================================
# Cones
# ============================================================================

def register_of(instance):
    name = re.sub(r"\$_[A-Z0-9_]*_$", "", instance)
    return re.sub(r"\[\d+\]$", "", name)


class Graph:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        for port, kind in netlist.ports.items():
            if kind == "input":
                self.driver[port] = ("port", port, None)
            elif kind == "inout":
                fail(f"inout port {port} cannot be traced")
        for name, (master, pins) in netlist.instances.items():
            cell = cells[master]
            for pin, nets in pins.items():
                if pin not in cell.directions:
                    fail(f"{name}: {master} has no pin {pin}")
                if cell.kind == "physical" and nets:
                    fail(f"{name}: physical cell {master} with pin {pin} connected")
                if cell.directions[pin] == "output":
                    for net in nets:
                        if net in self.driver:
                            fail(f"net {net} has two drivers, {self.describe(self.driver[net])} and {name}/{pin}")
                        self.driver[net] = ("cell", name, pin)
                elif cell.directions[pin] not in ("input", "internal"):
                    fail(f"{name}: pin {pin} of {master} is {cell.directions[pin]}")
        self.constants = {}

    @staticmethod
    def describe(driver):
        return driver[1] if driver[0] == "port" else f"{driver[1]}/{driver[2]}"

    def source(self, net):
        seen = set()
        while net in self.netlist.aliases and net not in self.driver:
            if net in seen:
                fail(f"assign loop through {net}")
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def logic_inputs(self, instance):
        master, pins = self.netlist.instances[instance]
        cell = self.cells[master]
        nets = []
        for pin in cell.inputs:
            connected = pins.get(pin)
            if not connected:
                fail(f"{instance}: input {pin} of {master} is not connected")
            nets.append(self.source(connected[0]))
        return cell, nets

    def constant(self, net):
        """Value of a net under the case analysis, or None."""
        net = self.source(net)
        if net in self.constants:
            return self.constants[net]
        stack = [(net, False)]
        active = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.constants:
                continue
            if expanded:
                active.discard(current)
                self.constants[current] = self.evaluate(current)
                continue
            if current in active:
                fail(f"combinational loop through net {current}")
            active.add(current)
            stack.append((current, True))
            driver = self.driver.get(current)
            if driver and driver[0] == "cell" and self.cells[self.netlist.instances[driver[1]][0]].kind == "logic":
                _, nets = self.logic_inputs(driver[1])
                for child in nets:
                    if child not in self.constants:
                        stack.append((child, False))
        return self.constants[net]

    def evaluate(self, net):
        if net.startswith("'"):
            return {"'0": 0, "'1": 1}.get(net)
        driver = self.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return CASE_ANALYSIS.get(net)
        master = self.netlist.instances[driver[1]][0]
        cell = self.cells[master]
        if cell.kind != "logic":
            return None
        _, nets = self.logic_inputs(driver[1])
        values = [self.constants.get(child) for child in nets]
        table = cell.tables[driver[2]]
        outputs = {table[index] for index in self.free(values)}
        return outputs.pop() if len(outputs) == 1 else None

    @staticmethod
    def free(values):
        free_bits = [bit for bit, value in enumerate(values) if value is None]
        fixed = sum(1 << bit for bit, value in enumerate(values) if value == 1)
        for combination in range(1 << len(free_bits)):
            index = fixed
            for position, bit in enumerate(free_bits):
                if combination >> position & 1:
                    index |= 1 << bit
            yield index

    def relevant(self, cell, pin, values):
        """Input positions that can change the output with the others as given."""
        table = cell.tables[pin]
        chosen = []
        for bit, value in enumerate(values):
            if value is not None:
                continue
            if any(table[index] != table[index ^ (1 << bit)] for index in self.free(values)):
                chosen.append(bit)
        return chosen

    def cone(self, net, functional):
        """Flops, macros, gates, ports and constants reached from a net."""
        found = {"sequential": set(), "macro": set(), "gate": set(), "port": set(), "constant": set(),
                 "undriven": set(), "cells": 0}
        seen = set()
        stack = [self.source(net)]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("'"):
                found["constant"].add(current)
                continue
            if functional and self.constant(current) is not None:
                found["constant"].add(f"{current}={self.constant(current)}")
                continue
            driver = self.driver.get(current)
            if driver is None:
                found["undriven"].add(current)
                continue
            if driver[0] == "port":
                found["port"].add(current)
                continue
            instance, pin = driver[1], driver[2]
            cell = self.cells[self.netlist.instances[instance][0]]
            if cell.kind != "logic":
                found[cell.kind].add(instance)
                continue
            found["cells"] += 1
            _, nets = self.logic_inputs(instance)
            if functional:
                values = [self.constant(child) for child in nets]
                stack.extend(nets[bit] for bit in self.relevant(cell, pin, values))
            else:
                stack.extend(nets)
        return found


# ============================================================================
# Check and report
# ============================================================================

def load_cells(args):
    cells = {}
    for path in args.liberty or []:
        if not Path(path).is_file():
            fail(f"Liberty file {path} not found")
        read_liberty(path, cells)
    for path in args.lef or []:
        if not Path(path).is_file():
            fail(f"LEF file {path} not found")
        read_lef(path, cells)
    if not cells:
        fail("no Liberty or LEF files given")
    return cells


def check(netlist_path, cells, lines):
    """Append the report to lines and return the list of failures."""
    netlist = Netlist(netlist_path)
    masters = {master for master, _ in netlist.instances.values()}
    classify(cells, masters)
    graph = Graph(netlist, cells)
    gates = sorted(name for name, (master, _) in netlist.instances.items() if cells[master].kind == "gate")
    if not gates:
        fail(f"{netlist_path}: no clock gate cell among {len(netlist.instances)} instances")

    kinds = defaultdict(int)
    for master, _ in netlist.instances.values():
        kinds[cells[master].kind] += 1
    lines.append(f"netlist    {netlist_path}")
    lines.append(f"instances  {len(netlist.instances)} ({', '.join(f'{kinds[k]} {k}' for k in sorted(kinds))})")
    lines.append(f"case       {' '.join(f'{port}={value}' for port, value in CASE_ANALYSIS.items())}")
    lines.append("")

    failures = []
    summary = []
    for gate in gates:
        master, pins = netlist.instances[gate]
        cell = cells[master]
        enable = pins.get(cell.enable_pin)
        test = pins.get(cell.test_pin)
        if not enable or not test:
            failures.append(f"{gate}: {cell.enable_pin} or {cell.test_pin} not connected")
            continue
        structural = graph.cone(enable[0], functional=False)
        functional = graph.cone(enable[0], functional=True)
        test_cone = graph.cone(test[0], functional=False)
        label = re.sub(r"\.u_icg$", "", gate)

        problems = []
        for port in sorted(functional["port"]):
            if port in GATE_PORT_ALLOWED.get(label, {}):
                continue
            kind = "handshake port" if port in HANDSHAKE_PORTS else "port"
            problems.append(f"ENA depends on {kind} {port}")
        for port in sorted(structural["port"] - functional["port"]):
            if port not in ENA_ALLOWED:
                problems.append(f"ENA reaches port {port} through test logic")
        for net in sorted(structural["undriven"]):
            problems.append(f"undriven net {net} in the ENA cone")
        for port in sorted(test_cone["port"]):
            if port not in SE_ALLOWED:
                problems.append(f"{cell.test_pin} reaches port {port}")
        if "scan_en" not in test_cone["port"]:
            problems.append(f"{cell.test_pin} does not follow scan_en")
        for kind in ("sequential", "macro", "gate"):
            for name in sorted(test_cone[kind]):
                problems.append(f"{cell.test_pin} depends on {kind} {name}")
        for net in sorted(test_cone["undriven"]):
            problems.append(f"undriven net {net} in the {cell.test_pin} cone")
        failures.extend(f"{label}: {problem}" for problem in problems)

        registers = defaultdict(int)
        for name in functional["sequential"]:
            registers[register_of(name)] += 1
        structural_only = defaultdict(int)
        for name in structural["sequential"] - functional["sequential"]:
            structural_only[register_of(name)] += 1
        allowed = sorted(structural["port"] - functional["port"])
        constant = graph.constant(enable[0])

        lines.append("-" * 78)
        lines.append(f"{label}  ({master}, ENA {enable[0]}, {cell.test_pin} {test[0]})")
        lines.append("-" * 78)
        if constant is not None:
            lines.append(f"  ENA is constant {constant} under the case analysis")
        lines.append(f"  {'register':<52}{'flops':>6}")
        for name in sorted(registers):
            lines.append(f"  {name:<52}{registers[name]:>6}")
        for name in sorted(structural_only):
            lines.append(f"  {name + ' (test path only)':<52}{structural_only[name]:>6}")
        for kind in ("macro", "gate"):
            for name in sorted(structural[kind]):
                lines.append(f"  {name + ' (' + kind + ')':<58}")
        lines.append(f"  {'ports (function)':<24}{' '.join(sorted(functional['port'])) or 'none'}")
        for port in allowed:
            reason = ENA_ALLOWED.get(port, "not allowed")
            lines.append(f"  {'ports (test path)':<24}{port}: {reason}")
        lines.append(f"  {cell.test_pin + ' cone':<24}{' '.join(sorted(test_cone['port'])) or 'none'}")
        for problem in problems:
            lines.append(f"  FAIL {problem}")
        lines.append("")
        summary.append((label, sum(registers.values()), len(registers), functional["cells"],
                        " ".join(sorted(functional["port"])) or "-", " ".join(allowed) or "-",
                        "FAIL" if problems else "PASS"))

    lines.append("=" * 78)
    lines.append("Summary")
    lines.append("=" * 78)
    lines.append(f"{'gate':<48}{'flops':>6}{'regs':>6}{'cells':>7}  {'ports':<10}{'test path':<17}verdict")
    for label, flops, registers, count, ports, allowed, verdict in summary:
        lines.append(f"{label:<48}{flops:>6}{registers:>6}{count:>7}  {ports:<10}{allowed:<17}{verdict}")
    lines.append("")
    lines.append("Allowed ports (ENA on a test path only):")
    for port, reason in ENA_ALLOWED.items():
        lines.append(f"  ENA  {port:<10} {reason}")
    for port, reason in SE_ALLOWED.items():
        lines.append(f"  SE   {port:<10} {reason}")
    for gate, ports in GATE_PORT_ALLOWED.items():
        for port, reason in ports.items():
            lines.append(f"  ENA  {port:<10} {gate} only: {reason}")
    lines.append("")
    lines.append(f"{len(gates)} clock gates, {len(failures)} failures")
    return failures


def run(netlist_path, cells, report):
    lines = []
    try:
        failures = check(netlist_path, cells, lines)
    except CheckError as error:
        failures = None
        lines.append(f"ERROR: {error}")
    for failure in failures or []:
        lines.append(f"FAIL {failure}")
    verdict = "PASS" if failures == [] else "FAIL"
    lines.append(f"gate_fanin: {verdict}")
    text = "\n".join(lines) + "\n"
    if report:
        Path(report).parent.mkdir(parents=True, exist_ok=True)
        Path(report).write_text(text)
    return verdict, text


# ============================================================================
# Self-test
# ============================================================================

def planted_copies(netlist_path, cells, work):
    """Broken copies of the netlist and the line each one must fail with."""
    text = Path(netlist_path).read_text(errors="replace")
    netlist = Netlist(netlist_path)
    classify(cells, {master for master, _ in netlist.instances.values()})
    gates = sorted(name for name, (master, _) in netlist.instances.items() if cells[master].kind == "gate")
    if not gates:
        fail(f"{netlist_path}: no clock gate to plant a term into")
    preferred = [name for name in gates if "u_count_gate" in name]
    gate = (preferred or gates)[0]
    master, pins = netlist.instances[gate]
    enable_pin = cells[master].enable_pin
    enable_net = pins[enable_pin][0]
    and_cells = sorted(name for name, cell in cells.items()
                       if re.match(r"AND2x2_", name) and cell.source != "LEF" and len(cell.directions) == 3)
    if not and_cells:
        fail("no AND2x2 cell in the Liberty files")
    and_cell = cells[and_cells[0]]
    inputs = sorted(pin for pin, kind in and_cell.directions.items() if kind == "input")
    output = [pin for pin, kind in and_cell.directions.items() if kind == "output"][0]

    # res_ready into one enable
    escaped = re.escape(gate)
    statement = re.search(rf"(?:\\{escaped}\s|\b{escaped})\s*\((?:\\\S*\s|[^;\\])*;", text)
    if not statement:
        fail(f"instance {gate} not found in the text of {netlist_path}")
    original = statement.group(0)
    rewired = re.sub(rf"\.{enable_pin}\s*\(\s*[^()]*?\s*\)", f".{enable_pin}(selftest_enable)", original, count=1)
    if rewired == original:
        fail(f"pin {enable_pin} of {gate} not found in the text")
    plain_net = re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", enable_net)
    net_text = enable_net if plain_net else f"\\{enable_net} "
    cell_text = (f"  wire selftest_enable;\n  {and_cells[0]} selftest_and (.{inputs[0]}({net_text}), "
                 f".{inputs[1]}(res_ready), .{output}(selftest_enable));\n")
    planted = text.replace(original, rewired, 1)
    end = planted.rfind("endmodule")
    planted = planted[:end] + cell_text + planted[end:]

    no_gate = re.sub(r"^\s*ICG\w+\s+\\?\S+\s*\((?:\\\S*\s|[^;\\])*;", "", text, flags=re.M)
    first = re.search(r"^\s*([A-Z]\w+_ASAP7_75t_[A-Z]+)\s+", text, flags=re.M)
    if not first:
        fail(f"no kit cell found in {netlist_path}")
    unknown = text[:first.start(1)] + "MYSTERYx1_ASAP7_75t_L" + text[first.end(1):]
    end = text.rfind("endmodule")
    unparsed = text[:end] + "  this line is not a statement;\n" + text[end:]

    cases = [
        ("res_ready", planted, rf"^FAIL {re.escape(re.sub(r'.u_icg$', '', gate))}: ENA depends on handshake port res_ready$"),
        ("no_gate", no_gate, r"^ERROR: .*no clock gate cell"),
        ("unknown_cell", unknown, r"^ERROR: cannot classify .*MYSTERYx1_ASAP7_75t_L"),
        ("unparsed", unparsed, r"^ERROR: unparsed statement: 'this line is not a statement'"),
        ("empty", "", r"^ERROR: .*expected one flat module"),
    ]
    work.mkdir(parents=True, exist_ok=True)
    copies = []
    for name, body, expected in cases:
        path = work / f"{name}.v"
        path.write_text(body)
        copies.append((name, path, expected))
    return gate, copies


def selftest(args, cells):
    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    gate, copies = planted_copies(args.netlist, cells, work)
    lines = [f"self-test on copies of {args.netlist}, res_ready planted into {gate}", ""]
    passed = True
    for name, path, expected in copies:
        verdict, text = run(path, cells, work / f"{name}.rpt")
        matched = [line for line in text.splitlines() if re.search(expected, line)]
        ok = verdict == "FAIL" and bool(matched)
        passed &= ok
        shown = matched[0] if matched else text.splitlines()[-1]
        lines.append(f"{name:<14}{'FAIL (expected)' if ok else 'MISS':<17}{shown}")
    lines.append("")
    lines.append(f"gate_fanin self-test: {'PASS' if passed else 'FAIL'}")
    return passed, "\n".join(lines) + "\n"


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Fan-in of every clock gate enable of a flat netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--report", help="report file")
    parser.add_argument("--selftest", action="store_true", help="plant faults into copies, each must fail")
    parser.add_argument("--work", default="build/lowpower/checks/own/gate_fanin_selftest")
    args = parser.parse_args()

    start = time.time()
    try:
        cells = load_cells(args)
    except CheckError as error:
        print(f"ERROR: {error}\ngate_fanin: FAIL")
        return 1

    if args.selftest:
        try:
            passed, text = selftest(args, cells)
        except CheckError as error:
            passed, text = False, f"ERROR: {error}\ngate_fanin self-test: FAIL\n"
        if args.report:
            Path(args.report).parent.mkdir(parents=True, exist_ok=True)
            Path(args.report).write_text(text)
        print(text, end="")
        print(f"({time.time() - start:.0f} s)")
        return 0 if passed else 1

    # The gate sections stay in the report, the summary and verdict go out
    verdict, text = run(args.netlist, cells, args.report)
    rule = "=" * 78 + "\nSummary\n"
    print(rule + text.split(rule, 1)[1] if rule in text else text, end="")
    if args.report:
        print(f"report {args.report}")
    print(f"({time.time() - start:.0f} s)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
