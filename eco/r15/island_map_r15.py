#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# island_map_r15.py : spare-cell islands and their use in a final layout
# ----------------------------------------------------------------------------

import argparse
import copy
import sys
import traceback
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(ROOT / "r14"))
sys.path.insert(0, str(HERE))

import island_map as r14_map  # noqa: E402
from layout_lib import read_lef  # noqa: E402
from spare_check import CheckError, group_islands, natural_key, spare_pattern  # noqa: E402
from spare_check_r15 import cell_use, judge_use, plural, read_edits, resolve_edits  # noqa: E402

# The r14 map fails an island for any input off its tie. Release 1.5 judges
# each cell against the edit list instead, so that fault is dropped.
OFF_TIE = " inputs off the island's own tie net, such as "

# ============================================================================
# Layout copies for the self-test
# ============================================================================

STRAY_LOAD = ("g_spare[5].u_spare.u_nand2_1", "B", "g_spare[5].u_spare.u_inv_1", "Y")
DROPPED = "u_regs.g_spare[1].u_spare.u_xor2_0"


def pin_nets(layout):
    return {entry: net for net, entries in layout.nets.items() for entry in entries}


def edited_layout(layout, changes):
    """Shallow copy of a layout with the pin changes made in its NETS."""
    edited = copy.copy(layout)
    edited.nets = {net: list(entries) for net, entries in layout.nets.items()}
    where = pin_nets(layout)
    for instance, pin, net in changes:
        if instance not in layout.components:
            raise CheckError(f"no component {instance} in the layout")
        old = where.pop((instance, pin), None)
        if old is not None:
            edited.nets[old].remove((instance, pin))
        if net is not None:
            edited.nets.setdefault(net, []).append((instance, pin))
            where[(instance, pin)] = net
    return edited


def without_component(layout, name):
    broken = copy.copy(layout)
    broken.components = {inst: value for inst, value in layout.components.items() if inst != name}
    broken.nets = {net: [entry for entry in entries if entry[0] != name] for net, entries in layout.nets.items()}
    return broken


# ============================================================================
# Map with the use of each cell
# ============================================================================

def map_layout(layout, sizes, lef_pins, pattern, listed, chains=None):
    design = r14_map.Design(layout, sizes, lef_pins)
    rows, faults, summary, far, lengths = r14_map.build_map(design, pattern, chains)
    faults = [fault for fault in faults if OFF_TIE not in fault]

    cells = {name: component[0] for name, component in layout.components.items()}
    islands = group_islands(cells, pattern)

    def pin_of(instance, pin):
        return design.pin_net.get((instance, pin))

    use_faults, table, _, use_summary = judge_use(islands, pin_of, layout.nets, listed, cells)
    used = {}
    for island in islands:
        for suffix, name, master, reasons, output in cell_use(island, islands[island], pin_of, layout.nets):
            if reasons:
                loads = [entry for entry in layout.nets.get(output, ()) if entry != (name, "Y")] if output else []
                used.setdefault(island, []).append((suffix, master, output, len(loads), reasons))
    return rows, faults + use_faults, summary, far, lengths, table, used, use_summary


def write_report(result, label):
    rows, faults, summary, far, lengths, table, used, use_summary = result

    # Verdict of the r14 report is replaced by the one below
    out = r14_map.write_report(rows, faults, summary, far, lengths, label)
    while out and out[-1].startswith(("PASS", "FAIL")):
        out.pop()

    out += ["Use of the island cells", ""] + table + ["", "Used cells and the nets they drive"]
    for island in sorted(used, key=natural_key):
        for suffix, master, output, loads, reasons in used[island]:
            inputs = ", ".join(reason for reason in reasons if " on " in reason)
            out.append(f"  {island}.{suffix:<10} {master:<22} {output or '-'} ({plural(loads, 'load')}); {inputs or 'inputs on the tie'}")
    if not used:
        out.append("  -")
    out += [""] + use_summary + [""]
    if faults:
        out += [f"FAIL  {fault}" for fault in faults]
    else:
        count = sum(len(cells) for cells in used.values())
        out.append(f"PASS  {len(rows)} islands complete, {2 * len(rows)} spare flops on chains, "
                   f"{count} cells used exactly as the edit list names them")
    return out


def rst_table(header, body):
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule] + [line(cells) for cells in body] + [rule]


def write_rst(result, label, path):
    rows, _, _, _, _, _, used, _ = result
    islands = [(f"``{row['island']}``",
                f"{row['x']:.2f}" if row["x"] is not None else "-",
                f"{row['y']:.2f}" if row["y"] is not None else "-",
                f"``{row['clock']}``", r14_map.flop_text(row["flops"][0]), r14_map.flop_text(row["flops"][1]),
                str(len(used.get(row["island"], [])))) for row in rows]
    cells = [(f"``{island}``", f"``{suffix}``", master.split("_ASAP7")[0], f"``{output}``" if output else "-", str(loads))
             for island in sorted(used, key=natural_key) for suffix, master, output, loads, _ in used[island]]

    text = [f".. Generated by eco/r15/island_map_r15.py from the final layout ({label}).", ""]
    text += ["Every island is placed at the centre of its cells' bounding box, and its flops are on the scan chains "
             "at the positions given.", ""]
    text += rst_table(("Island", "x (um)", "y (um)", "Clock", "u_flop_0", "u_flop_1", "Used"), islands)
    text += ["", "The used cells drive the following nets.", ""]
    text += rst_table(("Island", "Cell", "Master", "Net driven", "Loads"), cells)
    Path(path).write_text("\n".join(text) + "\n")


# ============================================================================
# Self-test
# ============================================================================

def run_selftest(layout, sizes, lef_pins, pattern, edits):
    listed = {edit.instance for edit in edits}
    where = pin_nets(layout)
    changes = resolve_edits(edits, lambda instance, pin: where.get((instance, pin)), set(layout.nets))
    edited = edited_layout(layout, changes)
    load_net = pin_nets(edited).get((STRAY_LOAD[2], STRAY_LOAD[3]))
    if load_net is None:
        raise CheckError(f"self-test: {STRAY_LOAD[2]} has no net on {STRAY_LOAD[3]}")
    spare = sorted((name for name in listed if ".u_spare." in name), key=natural_key)
    island = DROPPED.rpartition(".")[0]
    cases = [
        ("edited", edited, None),
        ("1.4 base", layout, [f"{name} is named in the edit list but free" for name in spare]),
        ("stray load", edited_layout(edited, [(STRAY_LOAD[0], STRAY_LOAD[1], load_net)]),
         [f"{STRAY_LOAD[0]} is used but not named", f"{STRAY_LOAD[2]} is used but not named"]),
        ("one cell less", without_component(edited, DROPPED), [f"{island} lacks {DROPPED.rpartition('.')[2]}"]),
    ]
    out = ["Self-test of the island map on the base layout and the edit list", ""]
    missed = []
    for label, case, expected in cases:
        faults = map_layout(case, sizes, lef_pins, pattern, listed)[1]
        if expected is None:
            out.append(f"  {'seen' if not faults else 'MISSED'}  {label}: PASS")
            out += [f"      {fault}" for fault in faults]
            if faults:
                missed.append(f"{label} did not pass")
            continue
        out.append(f"  {label}: FAIL with {plural(len(faults), 'fault')}")
        for text in expected:
            hit = next((fault for fault in faults if fault.startswith(text)), None)
            out.append(f"  {'seen' if hit else 'MISSED'}  {hit or text}")
            if not hit:
                missed.append(f"{label}: {text}")
    out.append("")
    if missed:
        out.append(f"FAIL  self-test missed {len(missed)} expected results, such as: {missed[0]}")
    else:
        out.append("PASS  self-test: the map passes on the edited copy and fails on every broken one")
    return not missed, out


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Map the spare-cell islands of a final DEF and judge each cell's use against the edit list.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--edits", required=True, help="edit list of the change")
    parser.add_argument("--settings", default=str(ROOT / "flow" / "settings.tcl"))
    parser.add_argument("--chains", help="chain report of the stitch stage, to compare with the traced chains")
    parser.add_argument("--report", help="plain-text map")
    parser.add_argument("--rst", help="reStructuredText tables of the islands and the used cells")
    parser.add_argument("--selftest", action="store_true",
                        help="map copies of the DEF, taken as the 1.4 base, and expect the broken ones to fail")
    args = parser.parse_args()

    try:
        pattern = spare_pattern(args.settings)
        sizes, lef_pins, _ = read_lef(args.lef)
        edits = read_edits(args.edits)
        try:
            text = Path(args.def_path).read_text()
        except OSError as error:
            raise CheckError(f"cannot read {args.def_path}: {error}")
        layout = r14_map.Layout(text)
        del text

        if args.selftest:
            passed, out = run_selftest(layout, sizes, lef_pins, pattern, edits)
            print("\n".join(out))
            if args.report:
                Path(args.report).write_text("\n".join(out) + "\n")
            return 0 if passed else 1

        result = map_layout(layout, sizes, lef_pins, pattern, {edit.instance for edit in edits}, args.chains)
    except CheckError as error:
        print(f"FAIL  {error}")
        return 1
    except Exception:
        traceback.print_exc()
        print("FAIL  island_map_r15.py stopped on an internal error")
        return 2

    out = write_report(result, args.def_path)
    print("\n".join(out))
    if args.report:
        Path(args.report).write_text("\n".join(out) + "\n")
    if args.rst:
        write_rst(result, args.def_path, args.rst)
    return 1 if result[1] else 0


if __name__ == "__main__":
    sys.exit(main())
