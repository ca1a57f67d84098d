#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_patch.py : compare points and logic patch of the functional ECO
# ----------------------------------------------------------------------------

import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / "scripts"))

from cell_models import CheckError, Netlist, fail  # noqa: E402

WIDTH = 8192
MASK = (1 << WIDTH) - 1
CONSTANTS = {"1'b0": 0, "1'b1": MASK, "1'h0": 0, "1'h1": MASK}


# ============================================================================
# Liberty functions
# ============================================================================

def blocks(text, keyword):
    """Yield (name, body) of each 'keyword (name) { ... }' group at any depth."""
    pattern = re.compile(r"\b" + keyword + r"\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{")
    for match in pattern.finditer(text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            char = text[index]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            index += 1
        yield match.group(1).strip(), text[match.end():index - 1]


class Expression:
    """Liberty function text to a Python expression on bit vectors."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!()'*&+|^]", text)
        self.index = 0
        self.inputs = set()
        self.code = self.parse_or()
        if self.index != len(self.tokens):
            fail(f"unparsed function {text!r}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and(self):
        factors = [self.parse_not()]
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            factors.append(self.parse_not())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return f"({self.parse_not()} ^ M)"
        value = self.parse_atom()
        while self.peek() == "'":
            self.take()
            value = f"({value} ^ M)"
        return value

    def parse_atom(self):
        token = self.take()
        if token == "(":
            value = self.parse_or()
            if self.take() != ")":
                fail("unbalanced function")
            return value
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        if token is None or not re.match(r"[A-Za-z_]", token):
            fail(f"unexpected token {token!r} in a function")
        self.inputs.add(token)
        return f"v[{token!r}]"


def read_liberty(paths, masters):
    """Output functions of the combinational cells named, and the rest as state."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name, body in blocks(text, "cell"):
            if name not in masters or name in cells:
                continue
            state = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)) or "clock_gating_integrated_cell" in body
            outputs = {}
            inputs = []
            for pin, pin_body in blocks(body, "pin"):
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                direction = direction.group(1) if direction else ""
                if direction == "input":
                    inputs.append(pin)
                elif direction == "output":
                    function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                    if function and not state:
                        expression = Expression(function.group(1))
                        outputs[pin] = (eval("lambda v, M: " + expression.code), expression.inputs)
                    else:
                        outputs[pin] = None
            for bus, bus_body in blocks(body, "bus"):
                direction = re.search(r"direction\s*:\s*(\w+)", bus_body)
                if direction and direction.group(1) == "output":
                    outputs[bus] = None
                    state = True
                elif direction:
                    inputs.append(bus)
            cells[name] = {"state": state or any(f is None for f in outputs.values()), "outputs": outputs,
                           "inputs": inputs}
    missing = sorted(masters - set(cells))
    if missing:
        fail(f"no Liberty cell for {missing[:5]}")
    return cells


# ============================================================================
# Signatures
# ============================================================================

def is_state(cells, master):
    cell = cells.get(master)
    return cell is None or cell["state"]


class Design:
    """A flat netlist, its drivers, loads and simulated signatures."""

    def __init__(self, path, cells, physical):
        self.netlist = Netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.instances = {}
        for name, (master, pins) in self.netlist.instances.items():
            if physical.match(master):
                continue
            self.instances[name] = (master, pins)
            cell = cells[master]
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for name, pin, nets in bus_connections(path):
            if name not in self.instances:
                continue
            master, pins = self.instances[name]
            output = pin in cells[master]["outputs"]
            for bit, net in enumerate(reversed(nets)):
                bit_pin = f"{pin}[{bit}]"
                pins[bit_pin] = net
                if output:
                    self.driver[net] = (name, bit_pin)
                else:
                    self.loads[net].append((name, bit_pin))
                    if pin in cells[master]["inputs"]:
                        cells[master]["inputs"].append(bit_pin)
            if not output and pin in cells[master]["inputs"]:
                cells[master]["inputs"].remove(pin)
        for alias, target in self.netlist.aliases.items():
            self.driver.setdefault(alias, ("=", target))
        self.values = {}

    def registers(self):
        return {name for name, (master, _) in self.instances.items() if is_state(self.cells, master)}

    def output_ports(self):
        return sorted(port for port, direction in self.netlist.ports.items() if direction == "output")

    def boundary_key(self, net):
        """Key of a net that simulation takes as a free variable, or None."""
        if net in self.netlist.ports and self.netlist.ports[net] == "input":
            return ("port", net)
        source = self.driver.get(net)
        if source is None:
            return ("undriven", net)
        name, pin = source
        if name == "=":
            return None
        if is_state(self.cells, self.instances[name][0]):
            return ("state", name, pin)
        return None

    def value(self, net, variables):
        if net in CONSTANTS:
            return CONSTANTS[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values or top in CONSTANTS:
                stack.pop()
                continue
            key = self.boundary_key(top)
            if key is not None:
                self.values[top] = variables(key)
                stack.pop()
                continue
            name, pin = self.driver[top]
            if name == "=":
                if pin in self.values or pin in CONSTANTS:
                    self.values[top] = CONSTANTS.get(pin, self.values.get(pin))
                    stack.pop()
                else:
                    stack.append(pin)
                continue
            master, pins = self.instances[name]
            function, inputs = self.cells[master]["outputs"][pin]
            pending = [pins[i] for i in inputs if pins.get(i) is not None
                       and pins[i] not in self.values and pins[i] not in CONSTANTS]
            if pending:
                stack.extend(pending)
                continue
            known = {}
            for i in inputs:
                source = pins.get(i)
                if source is None:
                    fail(f"{name} ({master}) has no net on input {i}")
                known[i] = CONSTANTS[source] if source in CONSTANTS else self.values[source]
            self.values[top] = function(known, MASK)
            stack.pop()
        return CONSTANTS[net] if net in CONSTANTS else self.values[net]


def bus_connections(path):
    """Bus pins joined by a concatenation, which the netlist reader leaves out."""
    text = Path(path).read_text()
    for statement in Netlist.statements(text[text.index(";") + 1:text.rindex("endmodule")]):
        if "{" not in statement:
            continue
        head = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if not head:
            continue
        name = head.group(2).replace("\\", "")
        for pin, body in re.findall(r"\.(\w+)\s*\(\s*\{([^}]*)\}\s*\)", statement):
            nets = [net.replace("\\", "").strip() for net in body.split(",")]
            yield name, pin, nets


class Variables:
    """The same random vector for the same boundary key in every design."""

    def __init__(self, seed):
        self.seed = seed
        self.known = {}

    def __call__(self, key):
        if key not in self.known:
            self.known[key] = random.Random(f"{self.seed}:{key}").getrandbits(WIDTH)
        return self.known[key]


# ============================================================================
# Compare points
# ============================================================================

def compare_points(old, new, variables):
    """Inputs of registers and output ports whose function differs."""
    old_registers = old.registers()
    new_registers = new.registers()
    common = sorted(old_registers & new_registers)
    report = {"registers_old": len(old_registers), "registers_new": len(new_registers),
              "common": len(common), "added": sorted(new_registers - old_registers),
              "removed": sorted(old_registers - new_registers), "master_changed": [], "differ": [],
              "points": 0}
    for name in common:
        old_master, old_pins = old.instances[name]
        new_master, new_pins = new.instances[name]
        if old_master != new_master:
            report["master_changed"].append(name)
        for pin in sorted(set(old.cells[old_master]["inputs"]) | set(new.cells[new_master]["inputs"])):
            old_net, new_net = old_pins.get(pin), new_pins.get(pin)
            if pin in ("CLK", "CLKN", "clk", "rclk", "wclk"):
                # A clock pin is compared by its boundary source only
                same = (old.boundary_key(old_net) if old_net else None) == (new.boundary_key(new_net) if new_net else None) \
                    or (old_net == new_net)
            else:
                same = (old_net is None and new_net is None) or (
                    old_net is not None and new_net is not None
                    and old.value(old_net, variables) == new.value(new_net, variables))
            report["points"] += 1
            if not same:
                report["differ"].append({"kind": "register", "name": name, "pin": pin})
    for port in old.output_ports():
        if port not in new.netlist.ports:
            report["differ"].append({"kind": "port", "name": port, "pin": None, "note": "removed"})
            continue
        report["points"] += 1
        if old.value(port, variables) != new.value(port, variables):
            report["differ"].append({"kind": "port", "name": port, "pin": None})
    for name in report["added"]:
        report["differ"].append({"kind": "new", "name": name, "pin": None})
    return report


# ============================================================================
# Patch
# ============================================================================

def read_def_locations(path):
    locations = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    locations[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    return locations


class Patch:
    def __init__(self, new, target, variables, locations, centre, prefix):
        self.new = new
        self.target = target
        self.variables = variables
        self.locations = locations
        self.centre = centre
        self.prefix = prefix
        self.cells = []
        self.net_map = {}
        self.reused = {}
        self.counter = 0
        self.by_signature = defaultdict(list)
        self.target_registers = target.registers()
        for net in list(target.driver) + [p for p, d in target.netlist.ports.items() if d == "input"]:
            key = target.boundary_key(net)
            if key is not None and key[0] == "undriven":
                continue
            self.by_signature[target.value(net, variables)].append(net)

    def distance(self, net):
        source = self.target.driver.get(net)
        if source is None or source[0] not in self.locations:
            return float("inf")
        x, y = self.locations[source[0]]
        return abs(x - self.centre[0]) + abs(y - self.centre[1])

    def map_net(self, net):
        """The target's net for a net of the new netlist, copying its driver if needed."""
        if net in CONSTANTS:
            return {"const": 1 if CONSTANTS[net] else 0}
        if net in self.net_map:
            return self.net_map[net]
        key = self.new.boundary_key(net)
        if key is not None and key[0] == "state" and key[1] not in self.target_registers:
            # A new register: its output is the copy's own net
            result = {"new": self.new_net_name(net)}
            self.net_map[net] = result
            return result
        if key is not None and key[0] == "state":
            name, pin = key[1], key[2]
            master, pins = self.target.instances[name]
            target_net = pins.get(pin)
            if target_net is None:
                fail(f"{name}/{pin} has no net in the target")
            result = {"db": target_net, "via": f"{name}/{pin}"}
            self.net_map[net] = result
            return result
        signature = self.new.value(net, self.variables)
        candidates = self.by_signature.get(signature, [])
        if candidates:
            chosen = min(candidates, key=lambda n: (self.distance(n), n))
            result = {"db": chosen}
            self.reused[net] = chosen
            self.net_map[net] = result
            return result
        if key is not None:
            fail(f"boundary net {net} ({key}) has no equal in the target")
        name, pin = self.new.driver[net]
        if name == "=":
            result = self.map_net(pin)
            self.net_map[net] = result
            return result
        result = {"new": self.new_net_name(net)}
        self.net_map[net] = result
        self.copy_cell(name)
        return result

    def new_net_name(self, net):
        self.counter += 1
        return f"{self.prefix}_net{self.counter}"

    def copy_cell(self, name, cell_name=None):
        master, pins = self.new.instances[name]
        record = {"name": cell_name or f"{self.prefix}_{len(self.cells)}", "master": master, "source": name,
                  "pins": {}}
        self.cells.append(record)
        cell = self.new.cells[master]
        for pin, net in pins.items():
            if net is None:
                continue
            if pin in cell["outputs"]:
                record["pins"][pin] = self.map_net(net) if net in self.net_map else None
            else:
                record["pins"][pin] = None
        for pin, net in pins.items():
            if net is None or pin in cell["outputs"]:
                continue
            record["pins"][pin] = self.map_net(net)
        for pin, net in pins.items():
            if net is not None and pin in cell["outputs"]:
                record["pins"][pin] = self.net_map.get(net) or self.claim_output(net)
        return record

    def claim_output(self, net):
        result = {"new": self.new_net_name(net)}
        self.net_map[net] = result
        return result


def patch_target(target, instance, pin, buffers):
    """The pin to reconnect: back through single-load buffers ahead of the point."""
    if instance is None:
        net = pin
    else:
        net = target.instances[instance][1][pin]
    while True:
        source = target.driver.get(net)
        if source is None or source[0] == "=":
            break
        master = target.instances[source[0]][0]
        loads = target.loads.get(net, [])
        port_load = net in target.netlist.ports
        if not buffers.match(master) or len(loads) + int(port_load) != 1:
            break
        instance, pin = source[0], "A"
        net = target.instances[instance][1]["A"]
    return instance, pin, net


def cross_check(report, path):
    """The points of the simulation against the equivalence checker's."""
    try:
        equiv = json.loads(Path(path).read_text())
        diagnosis = equiv["diagnosis"]
        failing = {item["golden"] for item in diagnosis["failing"]}
        unmatched = {item["register"] for item in diagnosis["unmatched"] if item["design"] == "candidate"}
        unmatched_old = {item["register"] for item in diagnosis["unmatched"] if item["design"] == "golden"}
        undecided = diagnosis["undecided"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"equivalence report {path} unreadable: {error}")
    if equiv.get("verdict") != "NOT-EQUIVALENT":
        fail(f"equivalence report {path} gives {equiv.get('verdict')}, where the change must differ")
    simulated = set()
    for point in report["differ"]:
        if point["kind"] == "register":
            simulated.add(f"{point['name']}:data" if point["pin"] == "D" else f"{point['name']}:{point['pin']}")
        elif point["kind"] == "port":
            simulated.add(point["name"])
    added = set(report["added"])
    if undecided or failing != simulated or unmatched != added or unmatched_old:
        fail(f"the equivalence run differs from the simulation: points {sorted(failing ^ simulated)}, "
             f"registers {sorted(unmatched ^ added)}, golden registers without partner {sorted(unmatched_old)}, "
             f"{undecided} undecided")
    report["equiv"] = {"failing": sorted(failing), "unmatched": len(unmatched), "undecided": undecided}


def entry_rule(text):
    match = re.fullmatch(r"([\w.]+)=(\d+):([\w.]+)=(\d+)", text)
    if not match:
        fail(f"unparsed clock rule {text!r}")
    array, bits, reference, reference_bits = match.group(1), int(match.group(2)), match.group(3), int(match.group(4))

    def rule(name):
        found = re.fullmatch(re.escape(array) + r"\[(\d+)\](.*)", name)
        if not found:
            return None
        entry = int(found.group(1)) // bits
        return f"{reference}[{entry * reference_bits}]{found.group(2)}"
    return rule


def main():
    parser = argparse.ArgumentParser(description="Compare points of two netlists and the patch of the changed ones.")
    parser.add_argument("--old", required=True, help="netlist synthesised from the released RTL")
    parser.add_argument("--new", required=True, help="netlist synthesised from the patched RTL")
    parser.add_argument("--target", required=True, help="netlist of the routed database")
    parser.add_argument("--target-def", required=True, help="DEF of the routed database, for cell places")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--anchor", required=True, help="regular expression of the cells that the copy goes beside")
    parser.add_argument("--clock-rule", action="append", default=[],
                        help="ARRAY=BITS:REFERENCE=BITS: bit k of a new register array takes the clock net of "
                             "the first flop of entry k / BITS of a register array of the target")
    parser.add_argument("--flop-swap", required=True, help="pairs of plain and scan flop names")
    parser.add_argument("--report", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--seed", default="r13")
    parser.add_argument("--equiv-report", help="report of the register-by-register equivalence run on the two "
                                               "netlists, whose differing points must be the same")
    args = parser.parse_args()
    try:
        run(args)
    except CheckError as error:
        print(f"eco patch: FAIL, {error}")
        return 1
    return 0


def run(args):
    physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
    masters = set()
    for path in (args.old, args.new, args.target):
        masters |= set(Netlist(path).masters())
    masters = {m for m in masters if not physical.match(m)}
    cells = read_liberty(args.liberty, masters)
    old = Design(args.old, cells, physical)
    new = Design(args.new, cells, physical)
    target = Design(args.target, cells, physical)
    variables = Variables(args.seed)

    # Compare points of the two synthesised netlists
    report = compare_points(old, new, variables)
    if report["removed"]:
        fail(f"{len(report['removed'])} registers of the released netlist are gone, such as {report['removed'][0]}")

    if args.equiv_report:
        cross_check(report, args.equiv_report)

    # The same points must hold in the routed database: its common registers
    # and ports compute what the released netlist does
    for point in report["differ"]:
        if point["kind"] == "register" and point["name"] not in target.instances:
            fail(f"{point['name']} is not in the routed database")

    # Cells to copy, around the centre of the anchor cells
    locations = read_def_locations(args.target_def)
    anchor = re.compile(args.anchor)
    anchored = [xy for name, xy in locations.items() if anchor.search(name)]
    if not anchored:
        fail(f"no cell of the routed database matches {args.anchor}")
    centre = (sum(x for x, _ in anchored) // len(anchored), sum(y for _, y in anchored) // len(anchored))
    patch = Patch(new, target, variables, locations, centre, "eco_r13")
    swap = dict(zip(args.flop_swap.split()[0::2], args.flop_swap.split()[1::2]))
    clock_rules = [entry_rule(rule) for rule in args.clock_rule]
    buffers = re.compile(r"^(BUF|HB)")

    registers = []
    for point in report["differ"]:
        if point["kind"] != "new":
            continue
        name = point["name"]
        master, pins = new.instances[name]
        match = re.match(r"^([A-Z]+x[0-9p]+)_(ASAP7_75t_[A-Z]+)$", master)
        if not match or match.group(1) not in swap:
            fail(f"new register {name} is a {master}, which has no scan twin")
        reference = None
        for rule in clock_rules:
            reference = rule(name) or reference
        if reference is None or reference not in target.instances:
            fail(f"no clock rule gives {name} a register of the database ({reference})")
        if new.instances[reference][1]["CLK"] != pins["CLK"]:
            fail(f"{name} and {reference} run on different clocks in the new netlist")
        output = patch.map_net(pins["QN"])
        record = {"name": name, "master": f"{swap[match.group(1)]}_{match.group(2)}", "source": name,
                  "pins": {"QN": output, "CLK": {"clock_of": reference}, "SE": {"scan_enable_of": reference},
                           "SI": {"stitch": True}}}
        patch.cells.append(record)
        registers.append(record)
    for record in registers:
        record["pins"]["D"] = patch.map_net(new.instances[record["name"]][1]["D"])

    reconnect = []
    for point in report["differ"]:
        if point["kind"] == "register":
            pins = new.instances[point["name"]][1]
            source = patch.map_net(pins[point["pin"]])
            instance, pin, old_net = patch_target(target, point["name"], point["pin"], buffers)
            reconnect.append({"point": f"{point['name']}/{point['pin']}", "instance": instance, "pin": pin,
                              "old_net": old_net, "net": source})
        elif point["kind"] == "port":
            source = patch.map_net(point["name"])
            instance, pin, old_net = patch_target(target, None, point["name"], buffers)
            reconnect.append({"point": point["name"], "instance": instance, "pin": pin, "old_net": old_net,
                              "net": source})

    summary = {
        "compare": report,
        "cells": patch.cells,
        "reconnect": reconnect,
        "reused": patch.reused,
        "centre": centre,
    }
    Path(args.json).write_text(json.dumps(summary, indent=1) + "\n")
    write_report(args.report, report, patch, reconnect, target)
    write_tcl(args.tcl, patch, reconnect)
    added = len(patch.cells)
    print(f"eco patch: {report['points']} compare points, {len(report['differ'])} differ "
          f"({len(report['added'])} new registers); {added} cells to add, {len(patch.reused)} nets reused")
    return 0


def net_text(reference):
    if reference is None:
        return "none"
    if "db" in reference:
        return reference["db"]
    if "new" in reference:
        return reference["new"] + " (new)"
    return json.dumps(reference)


def write_report(path, report, patch, reconnect, target):
    lines = []
    lines.append(f"registers in the released netlist  {report['registers_old']}")
    lines.append(f"registers in the patched netlist   {report['registers_new']}")
    lines.append(f"registers common to both           {report['common']} (same names)")
    lines.append(f"  of them with another drive       {len(report['master_changed'])} (size only; the layout keeps its own)")
    lines.append(f"registers added                    {len(report['added'])}")
    lines.append(f"registers removed                  {len(report['removed'])}")
    lines.append(f"compare points simulated           {report['points']} ({WIDTH} random vectors each)")
    if "equiv" in report:
        lines.append(f"equivalence run, register by register  the same {len(report['equiv']['failing'])} points "
                     f"differ, {report['equiv']['unmatched']} new registers without partner, "
                     f"{report['equiv']['undecided']} undecided")
    lines.append("")
    lines.append("Compare points whose function differs")
    for point in report["differ"]:
        where = point["name"] + (f"/{point['pin']}" if point["pin"] else "")
        lines.append(f"  {point['kind']:<9} {where}")
    lines.append("")
    lines.append("Points reconnected in the routed database")
    for item in reconnect:
        lines.append(f"  {item['point']:<48} {item['instance'] or 'port'}/{item['pin']}  {item['old_net']} -> "
                     f"{net_text(item['net'])}")
    lines.append("")
    lines.append("Nets of the routed database reused by the copy")
    for new_net, old_net in sorted(patch.reused.items(), key=lambda item: item[1]):
        source = target.driver.get(old_net)
        lines.append(f"  {old_net:<40} driven by {source[0] if source else 'port'}")
    lines.append("")
    lines.append("Cells copied")
    for record in patch.cells:
        lines.append(f"  {record['name']:<40} {record['master']:<24} from {record['source']}")
    Path(path).write_text("\n".join(lines) + "\n")


def tcl_word(text):
    return "{" + str(text) + "}"


def tcl_reference(reference):
    kind, value = next((k, v) for k, v in reference.items() if k != "via")
    return f"{kind} {tcl_word(value)}"


def write_tcl(path, patch, reconnect):
    lines = ["# generated by eco/r13/eco_patch.py from the patched netlist"]
    for record in patch.cells:
        lines.append(f"eco_cell {tcl_word(record['name'])} {record['master']}")
    for record in patch.cells:
        for pin, reference in sorted(record["pins"].items()):
            lines.append(f"eco_pin {tcl_word(record['name'])} {pin} {tcl_reference(reference)}")
    for item in reconnect:
        lines.append(f"eco_reconnect {tcl_word(item['instance'] or '')} {item['pin']} {tcl_word(item['old_net'])} "
                     f"{tcl_reference(item['net'])}")
    Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
