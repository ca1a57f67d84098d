#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_check_r15.py : spare-cell use of release 1.5 in a netlist
# ----------------------------------------------------------------------------

import argparse
import copy
import sys
import traceback
from collections import defaultdict
from pathlib import Path
from typing import NamedTuple

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "r14"))

import spare_check as r14  # noqa: E402
from spare_check import FLOPS, KIT, CheckError, natural_key, split_master  # noqa: E402

# ============================================================================
# Release 1.5 values
# ============================================================================

REVISION = 3
TOTAL_CELLS = len(r14.ISLANDS) * len(KIT)

# Signal pins of the kit gates, by family. Every gate has one output, Y.
GATE_INPUTS = {
    "INVx1":   ("A",),
    "BUFx2":   ("A",),
    "NAND2x1": ("A", "B"),
    "NOR2x1":  ("A", "B"),
    "XOR2x1":  ("A", "B"),
    "AOI22x1": ("A1", "A2", "B1", "B2"),
    "OAI22x1": ("A1", "A2", "B1", "B2"),
}
GATE_OUTPUT = "Y"
TIE_OUTPUT = "L"


# ============================================================================
# Edit list
# ============================================================================

class Edit(NamedTuple):
    instance: str
    pin: str
    target: str
    line: int


def read_edits(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    edits = []
    seen = set()
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 3:
            raise CheckError(f"{path}:{number}: expected an instance, a pin and a net")
        instance, pin, target = words
        if (instance, pin) in seen:
            raise CheckError(f"{path}:{number}: {instance}/{pin} is edited twice")
        if target.startswith("=") and "/" not in target:
            raise CheckError(f"{path}:{number}: {target} names no pin")
        seen.add((instance, pin))
        edits.append(Edit(instance, pin, target, number))
    if not edits:
        raise CheckError(f"no edits in {path}")
    return edits


def resolve_edits(edits, net_of, base_nets):
    """(instance, pin, net or None) of every edit, with =INSTANCE/PIN read from the base."""
    changes = []
    for edit in edits:
        where = f"edit list line {edit.line}"
        target = edit.target
        if target == "-":
            net = None
        elif target.startswith("="):
            instance, _, pin = target[1:].rpartition("/")
            net = net_of(instance, pin)
            if net is None:
                raise CheckError(f"{where}: no net on {target[1:]} in the base")
        elif target.startswith("+"):
            net = target[1:]
            if net in base_nets:
                raise CheckError(f"{where}: the added net {net} is already in the base")
        else:
            net = target
            if net not in base_nets:
                raise CheckError(f"{where}: no net {net} in the base")
        changes.append((edit.instance, edit.pin, net))
    return changes


def netlist_nets(netlist):
    """Every connection of every net bit, ports and assigns included."""
    net_pins = defaultdict(list)
    for name, pins in netlist.connections.items():
        for pin, net in pins:
            net_pins[net].append((name, pin))
    for bit in netlist.ports:
        net_pins[bit].append(("PIN", bit))
    for left, right in netlist.assigns:
        net_pins[left].append(("assign", left))
        net_pins[right].append(("assign", left))
    return net_pins


def netlist_pin_of(netlist):
    def pin_of(instance, pin):
        return dict(netlist.connections.get(instance, ())).get(pin)
    return pin_of


def edited_netlist(netlist, changes):
    """Shallow copy of a netlist with the pin changes made."""
    edited = copy.copy(netlist)
    edited.connections = dict(netlist.connections)
    for instance, pin, net in changes:
        if instance not in edited.connections:
            raise CheckError(f"no instance {instance} in {netlist.path}")
        pins = [(name, old) for name, old in edited.connections[instance] if name != pin]
        if net is not None:
            pins.append((pin, net))
        edited.connections[instance] = pins
    return edited


# ============================================================================
# Use of the island cells
# ============================================================================

def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def cell_use(island, members, pin_of, net_pins):
    """(suffix, instance, master, reasons, output net) of each cell; no reasons means free."""
    tie_net = pin_of(members["u_tie"][0], TIE_OUTPUT) if "u_tie" in members else None
    cells = []
    for suffix in sorted(members, key=lambda name: list(KIT).index(name) if name in KIT else len(KIT)):
        name, master = members[suffix]
        family = split_master(master)[0]
        reasons = []
        output = None
        if suffix == "u_tie":
            output = tie_net
            outside = [inst for inst, _ in net_pins.get(tie_net, ()) if not inst.startswith(island + ".")]
            if outside:
                reasons.append(f"tie net reaches {outside[0]}")
            cells.append((suffix, name, master, reasons, output))
            continue

        # Flops keep their chain links, so only D is judged
        if suffix in FLOPS:
            inputs, output_pin = ("D",), None
        elif family in GATE_INPUTS:
            inputs, output_pin = GATE_INPUTS[family], GATE_OUTPUT
        else:
            inputs, output_pin = (), None
            reasons.append(f"{master} is not a kit gate")

        for pin in inputs:
            net = pin_of(name, pin)
            if tie_net is None or net != tie_net:
                reasons.append(f"{pin} on {net or 'no net'}")
        if output_pin:
            output = pin_of(name, output_pin)
            loads = [entry for entry in net_pins.get(output, ()) if entry != (name, output_pin)] if output else []
            if loads:
                reasons.append(f"{output_pin} drives {output} ({plural(len(loads), 'load')})")
        cells.append((suffix, name, master, reasons, output))
    return cells


def judge_use(islands, pin_of, net_pins, listed, instances):
    """Faults, table lines and used-cell lines of the islands against the instances of the edit list."""
    listed = sorted(set(listed), key=natural_key)
    island_cells = {name for members in islands.values() for name, _ in members.values()}
    faults = [f"{name} of the edit list is not in the design" for name in listed if name not in instances]
    table = [f"{'island':<28} {'cells':>5} {'used':>5} {'free':>5}  used cells"]
    used_lines = []
    totals = [0, 0]
    for island in sorted(islands, key=natural_key):
        cells = cell_use(island, islands[island], pin_of, net_pins)
        used = [cell for cell in cells if cell[3]]
        totals[0] += len(used)
        totals[1] += len(cells) - len(used)
        names = " ".join(suffix for suffix, *_ in used) or "-"
        table.append(f"{island:<28} {len(cells):>5} {len(used):>5} {len(cells) - len(used):>5}  {names}")
        for suffix, name, master, reasons, output in cells:
            if name in listed and not reasons:
                faults.append(f"{name} is named in the edit list but free")
            elif reasons and name not in listed:
                faults.append(f"{name} is used but not named in the edit list: {reasons[0]}")
            if reasons:
                used_lines.append(f"  {name:<40} {master:<22} {', '.join(reasons)}")

    cells = totals[0] + totals[1]
    table.append(f"{'total':<28} {cells:>5} {totals[0]:>5} {totals[1]:>5}")
    others = [name for name in listed if name not in island_cells and name in instances]
    summary = [f"{len(islands)} islands, {cells} cells: {totals[0]} used, {totals[1]} free",
               f"edited cells outside the islands: {', '.join(others) or '-'}"]
    return faults, table, used_lines, summary


def run_count(netlist, pattern, any_vt, listed, edits_path):
    """The r14 count, which also fails on a total other than 533 cells, and the use of each cell."""
    faults, out = r14.run_count(netlist, pattern, any_vt)
    islands = r14.group_islands(netlist.cells, pattern)
    use_faults, table, used_lines, summary = judge_use(islands, netlist_pin_of(netlist), netlist_nets(netlist),
                                                       listed, netlist.cells)
    out += ["", f"Use of the island cells against {edits_path}", ""] + table
    out += ["", "Used cells"] + (used_lines or ["  -"]) + [""] + summary
    return faults + use_faults, out


# ============================================================================
# Self-test
# ============================================================================

STRAY_INPUT = ("u_select.u_spare.u_xor2_0", "A")
STRAY_LOAD = ("g_spare[5].u_spare.u_nand2_1", "B", "g_spare[5].u_spare.u_inv_1", "Y")
STRAY_FLOP = ("u_cmd.u_spare.u_flop_0", "D")
STRAY_TIE = ("u_cmd.u_spare.u_buf_0", "A", "g_spare[6].u_spare.u_tie", "L")
DROPPED = "u_regs.g_spare[1].u_spare.u_xor2_0"
FUNCTIONAL_NET = "_14631_"


def without_cell(netlist, name):
    broken = copy.copy(netlist)
    broken.cells = {cell: master for cell, master in netlist.cells.items() if cell != name}
    broken.connections = {cell: pins for cell, pins in netlist.connections.items() if cell != name}
    return broken


def run_selftest(args):
    base = r14.Netlist(args.base, args.top)
    pattern = r14.spare_pattern(args.settings)
    library = r14.Library(args.lib or r14.default_libs())
    edits = read_edits(args.edits)
    all_nets = set(netlist_nets(base))
    changes = resolve_edits(edits, netlist_pin_of(base), all_nets)
    edited = edited_netlist(base, changes)
    pin_of = netlist_pin_of(edited)
    listed = {edit.instance for edit in edits}
    spare = sorted((name for name in listed if ".u_spare." in name), key=natural_key)

    # Broken copies of the edited netlist
    load_net = pin_of(STRAY_LOAD[2], STRAY_LOAD[3])
    tie_net = pin_of(STRAY_TIE[2], STRAY_TIE[3])
    for net in (load_net, tie_net):
        if net is None:
            raise CheckError("self-test: a pin of the broken cases has no net in the base")
    cases = [
        ("count", "edited", edited, [], True),
        ("count", "1.4 base", base, [f"{name} is named in the edit list but free" for name in spare], False),
        ("count", "stray input", edited_netlist(edited, [(*STRAY_INPUT, FUNCTIONAL_NET)]),
         [f"{STRAY_INPUT[0]} is used but not named"], False),
        ("count", "stray load", edited_netlist(edited, [(STRAY_LOAD[0], STRAY_LOAD[1], load_net)]),
         [f"{STRAY_LOAD[2]} is used but not named in the edit list: Y drives"], False),
        ("count", "flop D", edited_netlist(edited, [(*STRAY_FLOP, FUNCTIONAL_NET)]),
         [f"{STRAY_FLOP[0]} is used but not named"], False),
        ("count", "tie shared", edited_netlist(edited, [(STRAY_TIE[0], STRAY_TIE[1], tie_net)]),
         [f"{STRAY_TIE[2]} is used but not named in the edit list: tie net reaches"], False),
        ("count", "one cell less", without_cell(edited, DROPPED),
         [f"{TOTAL_CELLS - 1} island cells, {TOTAL_CELLS} expected"], False),
        ("ties", "edited", edited, [], True),
        ("ties", "1.4 base", base, ["bit 0 (ahb_hrdata[8], hi): the cone of ahb_hrdata[8] does not read",
                                    "bit 0 (ahb_hrdata[8], hi): the cone of ahb_hrdata[8] reads u_regs.revision[0]"], False),
    ]

    out = [f"Self-test on {args.base} and {args.edits}", ""]
    missed = []
    for command, label, netlist, expected, clean in cases:
        if command == "count":
            faults, _ = run_count(netlist, pattern, args.any_vt, listed, args.edits)
        else:
            faults, _ = r14.run_ties(netlist, library, REVISION)
        if clean:
            seen = not faults
            out.append(f"  {'seen' if seen else 'MISSED'}  {command} on {label}: PASS")
            out += [f"      {fault}" for fault in faults]
            if not seen:
                missed.append(f"{command} on {label} did not pass")
            continue
        out.append(f"  {command} on {label}: FAIL with {plural(len(faults), 'fault')}")
        for text in expected:
            hit = next((fault for fault in faults if fault.startswith(text)), None)
            out.append(f"  {'seen' if hit else 'MISSED'}  {hit or text}")
            if not hit:
                missed.append(f"{command} on {label}: {text}")
    if missed:
        return [f"self-test missed {len(missed)} expected results, such as: {missed[0]}"], out
    return [], out + ["", "self-test: count and the r14 tie query at REVISION 3 pass on the edited copy and fail on every broken one"]


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Count the spare-cell islands of a netlist and judge each cell's use against the edit list.")
    parser.add_argument("command", nargs="?", choices=("count",))
    parser.add_argument("--netlist", help="netlist to check")
    parser.add_argument("--edits", help="edit list of the change")
    parser.add_argument("--settings", default=str(ROOT / "flow" / "settings.tcl"))
    parser.add_argument("--lib", nargs="+", help="Liberty files for the tie query of the self-test (default: the kit's SS corner)")
    parser.add_argument("--top", default="sgpm")
    parser.add_argument("--any-vt", action="store_true", help="accept island cells of any Vt")
    parser.add_argument("--report", help="file for the report")
    parser.add_argument("--selftest", action="store_true", help="run count and the tie query on copies of --base and expect the broken ones to fail")
    parser.add_argument("--base", help="netlist of the 1.4 base (self-test)")
    args = parser.parse_args()

    try:
        if args.selftest:
            if not (args.base and args.edits):
                parser.error("--selftest needs --base and --edits")
            faults, out = run_selftest(args)
        elif args.command == "count":
            if not (args.netlist and args.edits):
                parser.error("count needs --netlist and --edits")
            listed = {edit.instance for edit in read_edits(args.edits)}
            netlist = r14.Netlist(args.netlist, args.top)
            faults, out = run_count(netlist, r14.spare_pattern(args.settings), args.any_vt, listed, args.edits)
        else:
            parser.error("give count or --selftest")
    except CheckError as error:
        print(f"FAIL  {error}")
        return 1
    except Exception:
        traceback.print_exc()
        print("FAIL  spare_check_r15.py stopped on an internal error")
        return 2
    return r14.finish(faults, out, args.report)


if __name__ == "__main__":
    sys.exit(main())
