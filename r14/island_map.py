#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# island_map.py : spare-cell islands of a final layout
# ----------------------------------------------------------------------------

import argparse
import math
import re
import sys
import traceback
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
sys.path.insert(0, str(ROOT / "r14"))

from layout_lib import read_lef  # noqa: E402
from spare_check import (FLOPS, ISLANDS, KIT, NOT_ISLAND, CheckError, group_islands, island_clock,  # noqa: E402
                         judge_islands, natural_key, spare_pattern)

SUPPLY_PINS = ("VDD", "VSS")
SELFTEST_CELL = "u_xor2_0"

# ============================================================================
# DEF reader
# ============================================================================

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", re.M)
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)([^;]*);", re.M)
DIRECTION = re.compile(r"\+\s+DIRECTION\s+(\S+)")
NET = re.compile(r"^\s*-\s+(\S+)([^+;]*)", re.M)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def section(text, name):
    """Body of a DEF section and the count that its header declares."""
    header = re.search(rf"^{name}\s+(\d+)\s*;", text, re.M)
    if not header:
        raise CheckError(f"DEF has no {name} section")
    end = text.find(f"\nEND {name}", header.end())
    if end < 0:
        raise CheckError(f"DEF section {name} has no end")
    return text[header.end():end], int(header.group(1))


def unescape(name):
    return name.replace("\\", "")


class Layout:
    """Components, ports and net connections of a DEF, without its wiring."""

    def __init__(self, text):
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
        self.units = float(units.group(1)) if units else 1000.0

        body, declared = section(text, "COMPONENTS")
        self.components = {}
        for match in COMPONENT.finditer(body):
            place = PLACEMENT.search(match.group(3))
            self.components[unescape(match.group(1))] = (
                match.group(2),
                int(place.group(1)) / self.units if place else None,
                int(place.group(2)) / self.units if place else None,
                place.group(3) if place else None,
            )
        if len(self.components) != declared:
            raise CheckError(f"{len(self.components)} components read of {declared} declared")

        body, declared = section(text, "PINS")
        self.ports = {}
        count = 0
        for match in PIN.finditer(body):
            direction = DIRECTION.search(match.group(3))
            self.ports[unescape(match.group(1))] = direction.group(1) if direction else ""
            count += 1
        if count != declared:
            raise CheckError(f"{count} pins read of {declared} declared")

        body, declared = section(text, "NETS")
        self.nets = {}
        for match in NET.finditer(body):
            self.nets[unescape(match.group(1))] = [(unescape(inst), unescape(pin))
                                                   for inst, pin in CONNECTION.findall(match.group(2))]
        if len(self.nets) != declared:
            raise CheckError(f"{len(self.nets)} nets read of {declared} declared")


def drop_component(text, name):
    """Copy of a DEF's text without one component and its connections."""
    pattern = "".join("\\\\?" + re.escape(char) if char in "[]" else re.escape(char) for char in name)
    line = re.compile(rf"^\s*-\s+{pattern}\s[^;]*;\n", re.M)
    text, removed = line.subn("", text, count=1)
    if removed != 1:
        raise CheckError(f"self-test: no component {name} in the DEF")
    text = re.sub(r"^COMPONENTS\s+(\d+)\s*;", lambda match: f"COMPONENTS {int(match.group(1)) - 1} ;", text,
                  count=1, flags=re.M)
    return re.sub(rf"\(\s*{pattern}\s+\S+\s*\)", "", text)


# ============================================================================
# Netlist queries
# ============================================================================

class Design:

    def __init__(self, layout, sizes, lef_pins):
        self.layout = layout
        self.sizes = sizes
        self.lef_pins = lef_pins
        self.pin_net = {}
        self.driver = {}
        self.loads = defaultdict(list)
        unknown = set()
        for net, connections in layout.nets.items():
            for inst, pin in connections:
                self.pin_net[(inst, pin)] = net
                if inst == "PIN":
                    if layout.ports.get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                master = self.master(inst)
                if master not in lef_pins:
                    unknown.add(master)
                    continue
                if lef_pins[master].get(pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        if unknown:
            raise CheckError(f"no LEF for {len(unknown)} masters, such as {sorted(map(str, unknown))[0]}")

    def master(self, inst):
        component = self.layout.components.get(inst)
        return component[0] if component else None

    def pins(self, inst):
        return self.lef_pins.get(self.master(inst), {})

    def signal_inputs(self, inst):
        return [pin for pin, direction in self.pins(inst).items() if direction == "INPUT" and pin not in SUPPLY_PINS]

    def outputs(self, inst):
        return [pin for pin, direction in self.pins(inst).items() if direction == "OUTPUT"]

    def box(self, inst):
        master, x, y, orient = self.layout.components[inst]
        if x is None:
            return None
        width, height, _ = self.sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def centre(self, inst):
        box = self.box(inst)
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) if box else None

    def is_standard_cell(self, inst):
        master = self.master(inst)
        kind = self.sizes.get(master, (0, 0, ""))[2]
        return not (master.startswith(NOT_ISLAND) or kind.startswith("BLOCK")
                    or any(word in kind for word in ("SPACER", "WELLTAP", "ENDCAP")))

    def clock_root(self, net, gates=None):
        """Port behind a clock net, through buffers, inverters and clock gates (listed in gates)."""
        for _ in range(64):
            source = self.driver.get(net)
            if source is None:
                return None
            inst, pin = source
            if inst == "PIN":
                return pin
            if pin == "GCLK" and "CLK" in self.pins(inst):
                if gates is not None:
                    gates.append(inst)
                net = self.pin_net.get((inst, "CLK"))
                continue
            inputs = self.signal_inputs(inst)
            if len(inputs) != 1 or len(self.outputs(inst)) != 1:
                return None
            net = self.pin_net.get((inst, inputs[0]))
        return None

    def next_links(self, net):
        """Scan inputs and scan_out ports that a net reaches through buffers and inverters."""
        found = []
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((inst, pin))
                elif self.signal_inputs(inst) == [pin] and "SI" not in self.pins(inst):
                    outputs = self.outputs(inst)
                    if len(outputs) == 1:
                        frontier.append(self.pin_net.get((inst, outputs[0])))
        return found

    def chains(self):
        """Flops of each chain in order from scan_in, and a fault for every chain that ends anywhere but its scan_out."""
        place = {}
        faults = []
        orders = {}
        indices = sorted(int(match.group(1)) for name in self.layout.ports
                         if (match := re.fullmatch(r"scan_in\[(\d+)\]", name)))
        if not indices:
            faults.append("no scan_in ports")
        for index in indices:
            net = self.pin_net.get(("PIN", f"scan_in[{index}]"))
            order = []
            ending = None
            while net is not None:
                links = self.next_links(net)
                if len(links) != 1:
                    ending = f"a fork or gap at net {net} ({len(links)} links)"
                    break
                inst, pin = links[0]
                if inst == "PIN":
                    ending = pin
                    break
                if inst in place:
                    ending = f"a loop at {inst}"
                    break
                order.append(inst)
                place[inst] = (index, len(order))
                net = self.pin_net.get((inst, "QN")) or self.pin_net.get((inst, "Q"))
            if ending != f"scan_out[{index}]":
                faults.append(f"chain {index} ends at {ending or 'an open output'}")
            orders[index] = order
        return place, orders, faults


def compare_chains(design, orders, path):
    """Faults where the traced chains differ from the stitch stage's chain report."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if not lines or lines[0].split()[:5] != ["chain", "clock", "length", "first", "last"]:
        raise CheckError(f"{path} is not a chain report")
    faults = []
    listed = set()
    for line in lines[1:]:
        words = line.split()
        if not words:
            continue
        if len(words) != 5 or not words[0].isdigit() or not words[2].isdigit():
            raise CheckError(f"unparsed line in {path}: {line}")
        index, clock, length, first, last = int(words[0]), words[1], int(words[2]), unescape(words[3]), unescape(words[4])
        listed.add(index)
        order = orders.get(index)
        if not order:
            faults.append(f"chain {index} of the chain report is not in the DEF")
            continue
        traced = (len(order), order[0], order[-1], design.clock_root(design.pin_net.get((order[0], "CLK"))))
        if traced != (length, first, last, clock):
            faults.append(f"chain {index} traced as {traced[0]} flops on {traced[3]} from {traced[1]} to {traced[2]}, "
                          f"reported as {length} on {clock} from {first} to {last}")
    missing = sorted(set(orders) - listed)
    if missing:
        faults.append(f"chains {missing} are not in the chain report")
    return faults


# ============================================================================
# Island map
# ============================================================================

def build_map(design, pattern, chain_report=None):
    layout = design.layout
    cells = {name: component[0] for name, component in layout.components.items()}
    islands = group_islands(cells, pattern)
    faults, _, summary = judge_islands(islands)
    place, orders, chain_faults = design.chains()
    faults += chain_faults
    if chain_report:
        faults += compare_chains(design, orders, chain_report)
    lengths = {index: len(order) for index, order in orders.items()}

    rows = []
    for island in sorted(islands, key=natural_key):
        members = islands[island]
        boxes = [design.box(name) for name, _ in members.values()]
        if any(box is None for box in boxes):
            faults.append(f"{island} has unplaced cells")
            boxes = [box for box in boxes if box]
        x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2 if boxes else None
        y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2 if boxes else None

        tie_net = design.pin_net.get((members["u_tie"][0], "L")) if "u_tie" in members else None
        if "u_tie" in members and tie_net is None:
            faults.append(f"{island}: the tie drives no net")
        off_tie = []
        for suffix, (name, _) in sorted(members.items()):
            if suffix == "u_tie":
                continue
            pins = ["D"] if suffix in FLOPS else design.signal_inputs(name)
            off_tie += [f"{suffix}/{pin}" for pin in pins if tie_net is None or design.pin_net.get((name, pin)) != tie_net]
        if off_tie:
            faults.append(f"{island}: {len(off_tie)} inputs off the island's own tie net, such as {off_tie[0]}")

        clocks = []
        gates = []
        flops = []
        for suffix in FLOPS:
            if suffix not in members:
                flops.append(None)
                continue
            name = members[suffix][0]
            clocks.append(design.clock_root(design.pin_net.get((name, "CLK")), gates))
            flops.append(place.get(name))
            if name not in place:
                faults.append(f"{island}: {suffix} is on no scan chain")
        roots = sorted(set(map(str, clocks)))
        clock = roots[0] if len(roots) == 1 else "/".join(roots) or "-"
        if clock != island_clock(island):
            faults.append(f"{island}: flops clocked from {clock}, {island_clock(island)} expected")
        if gates:
            faults.append(f"{island}: flops behind the clock gate {gates[0]}, the ungated {island_clock(island)} expected")
        rows.append({"island": island, "x": x, "y": y, "clock": clock, "flops": flops, "tie_net": tie_net,
                     "cells": [(suffix, members[suffix][1]) for suffix in KIT if suffix in members]})

    far = (0.0, None, None)
    points = [(row["x"], row["y"], row["island"]) for row in rows if row["x"] is not None]
    if points:
        for name in layout.components:
            if not design.is_standard_cell(name):
                continue
            centre = design.centre(name)
            if centre is None:
                continue
            distance, island = min((math.hypot(centre[0] - x, centre[1] - y), island) for x, y, island in points)
            if distance > far[0]:
                far = (distance, name, island)
    return rows, faults, summary, far, lengths


def flop_text(place):
    return f"chain {place[0]} at {place[1]}" if place else "no chain"


def write_report(rows, faults, summary, far, lengths, label):
    out = [f"Spare-cell islands of {label}, each placed at the centre of its cells' bounding box", ""]
    out.append(f"{'island':<28} {'x (um)':>8} {'y (um)':>8}  {'clock':<6} {'u_flop_0':<18} {'u_flop_1':<18} tie net")
    for row in rows:
        x = f"{row['x']:.3f}" if row["x"] is not None else "-"
        y = f"{row['y']:.3f}" if row["y"] is not None else "-"
        out.append(f"{row['island']:<28} {x:>8} {y:>8}  {row['clock']:<6} {flop_text(row['flops'][0]):<18} "
                   f"{flop_text(row['flops'][1]):<18} {row['tie_net'] or '-'}")
    out += ["", "Cells of each island"]
    for row in rows:
        out.append(f"  {row['island']}: " + ", ".join(f"{suffix} {master}" for suffix, master in row["cells"]))
    out += ["", summary]
    out.append(f"scan chains: {len(lengths)}, " + ", ".join(f"{index}: {length}" for index, length in sorted(lengths.items())))
    if far[1]:
        out.append(f"farthest standard cell from an island centre: {far[1]} at {far[0]:.2f} um (nearest {far[2]})")
    else:
        faults.append("no placed island, so no distance from the cells")
    out.append("")
    out += [f"FAIL  {fault}" for fault in faults] or [f"PASS  {len(rows)} islands complete, inputs on their own ties, "
                                                      f"{2 * len(rows)} spare flops on chains"]
    return out


def write_rst(rows, label, path):
    header = ("Island", "x (um)", "y (um)", "Clock", "u_flop_0", "u_flop_1")
    table = [header] + [(f"``{row['island']}``",
                         f"{row['x']:.2f}" if row["x"] is not None else "-",
                         f"{row['y']:.2f}" if row["y"] is not None else "-",
                         f"``{row['clock']}``", flop_text(row["flops"][0]), flop_text(row["flops"][1])) for row in rows]
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    text = [f".. Generated by r14/island_map.py from the final layout ({label}).", "", rule, line(header), rule]
    text += [line(cells) for cells in table[1:]] + [rule]
    Path(path).write_text("\n".join(text) + "\n")


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Map the spare-cell islands of a final DEF and check them.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", default=str(ROOT / "flow" / "settings.tcl"))
    parser.add_argument("--chains", help="chain report of the stitch stage, to compare with the traced chains")
    parser.add_argument("--report", help="plain-text map")
    parser.add_argument("--rst", help="reStructuredText table of the islands")
    parser.add_argument("--selftest", action="store_true",
                        help=f"map a copy of the DEF without one island's {SELFTEST_CELL} and expect it to fail")
    args = parser.parse_args()

    try:
        pattern = spare_pattern(args.settings)
        sizes, lef_pins, _ = read_lef(args.lef)
        try:
            text = Path(args.def_path).read_text()
        except OSError as error:
            raise CheckError(f"cannot read {args.def_path}: {error}")

        if args.selftest:
            layout = Layout(text)
            islands = group_islands({name: component[0] for name, component in layout.components.items()}, pattern)
            victim = next((islands[island][SELFTEST_CELL][0] for island in ISLANDS
                           if SELFTEST_CELL in islands.get(island, {})), None)
            if victim is None:
                raise CheckError(f"self-test: no island in {args.def_path} has a {SELFTEST_CELL}")
            island = victim.rpartition(".")[0]
            broken = Layout(drop_component(text, victim))
            del text
            _, faults, _, _, _ = build_map(Design(broken, sizes, lef_pins), pattern)
            expected = f"{island} lacks {SELFTEST_CELL}"
            for fault in faults:
                print(f"  {fault}")
            if expected in faults:
                print(f"PASS  self-test: the copy without {victim} fails with '{expected}'")
                return 0
            print(f"FAIL  self-test: the copy without {victim} did not report '{expected}'")
            return 1

        layout = Layout(text)
        del text
        rows, faults, summary, far, lengths = build_map(Design(layout, sizes, lef_pins), pattern, args.chains)
    except CheckError as error:
        print(f"FAIL  {error}")
        return 1
    except Exception:
        traceback.print_exc()
        print("FAIL  island_map.py stopped on an internal error")
        return 2

    out = write_report(rows, faults, summary, far, lengths, args.def_path)
    print("\n".join(out))
    if args.report:
        Path(args.report).write_text("\n".join(out) + "\n")
    if args.rst:
        write_rst(rows, args.def_path, args.rst)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
