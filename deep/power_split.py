#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_split.py : cell power of a sign-off run by class
# ----------------------------------------------------------------------------

import argparse
import json
import math
import re
import sys
from pathlib import Path

CLASSES = ["clock", "sequential", "combinational"]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Sums against the sign-off's own figures, in mW
TOLERANCE_MW = 0.0005


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def read_text(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} not found")
    text = path.read_text(errors="replace")
    if not text.strip():
        fail(f"{path} is empty")
    return text


# ============================================================================
# Power folder
# ============================================================================

def read_instances(path):
    lines = read_text(path).splitlines()
    if lines[0].split("\t") != HEADER:
        fail(f"{path}: unexpected header {lines[0][:80]!r}")
    power = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != len(HEADER):
                raise ValueError
            values = [float(value) for value in fields[2:]]
            if not all(math.isfinite(value) for value in values):
                raise ValueError
        except ValueError:
            fail(f"{path}:{number}: unparsed line {line[:80]!r}")
        name, cell = fields[0], fields[1]
        if name in power:
            fail(f"{path}:{number}: {name} appears twice")
        if abs(sum(values[:3]) - values[3]) > 1e-12 + 1e-6 * abs(values[3]):
            fail(f"{path}:{number}: the parts of {name} do not add up to its total")
        power[name] = (cell, values[3] * 1e3)
    if not power:
        fail(f"{path}: no instances")
    return power


def read_groups(path):
    """Clock and sequential cells as the sign-off lists them, a later line taking precedence."""
    groups = {}
    finished = False
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        if line.startswith("GROUP "):
            fields = line.split()
            if len(fields) != 3 or fields[1] not in CLASSES[:2]:
                fail(f"{path}:{number}: unparsed line {line[:80]!r}")
            groups[fields[2]] = fields[1]
        elif line.startswith("Error"):
            fail(f"{path}:{number}: {line[:120]}")
        elif line == "SCRIPT FINISHED":
            finished = True
    if not finished:
        fail(f"{path}: the session did not finish")
    for group in CLASSES[:2]:
        if group not in groups.values():
            fail(f"{path}: no {group} cells listed")
    return groups


def read_macros(folder):
    names = set()
    paths = sorted(Path(folder).glob("macro*.lib"))
    if not paths:
        fail(f"{folder}: no macro Liberty (macro*.lib)")
    for path in paths:
        found = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", read_text(path), flags=re.M)
        if not found:
            fail(f"{path}: no cell")
        names.update(found)
    return names


def split(folder):
    folder = Path(folder)
    if not folder.is_dir():
        fail(f"power folder {folder} not found")
    log = read_text(folder / "power.log")
    if "SCRIPT FINISHED" not in log.splitlines() or re.search(r"^Error", log, flags=re.M):
        fail(f"{folder / 'power.log'}: the power session did not finish cleanly")
    power = read_instances(folder / "instances.tsv")
    groups = read_groups(folder / "clocks.log")
    macros = read_macros(folder)

    unknown = [name for name in groups if name not in power]
    if unknown:
        fail(f"{len(unknown)} cells of clocks.log are not in instances.tsv, such as {unknown[:3]}")
    counts = dict.fromkeys(CLASSES + ["macro"], 0)
    totals = dict.fromkeys(CLASSES + ["macro"], 0.0)
    for name, (cell, milliwatts) in power.items():
        group = "macro" if cell in macros else groups.get(name, "combinational")
        # Fill and tap cells draw nothing and are not counted
        if milliwatts == 0.0 and group == "combinational":
            continue
        counts[group] += 1
        totals[group] += milliwatts
    if not counts["macro"]:
        fail(f"{folder}: no instance of {', '.join(sorted(macros))}")
    return counts, totals


# ============================================================================
# Sign-off figures
# ============================================================================

def compare(report_path, totals):
    figures = json.loads(read_text(report_path)).get("figures", {})
    lines = []
    for group in CLASSES:
        stated = figures.get(f"{group}_power_mw")
        if not isinstance(stated, (int, float)):
            fail(f"{report_path}: no figure {group}_power_mw")
        if abs(stated - totals[group]) > TOLERANCE_MW:
            fail(f"{group} cells add up to {totals[group]:.4f} mW against the sign-off's {stated:.4f} mW")
        lines.append(f"{group}_power_mw {stated:.4f}")
    return lines


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Cell power of a sign-off run by class")
    parser.add_argument("folder", help="power folder of a sign-off run")
    parser.add_argument("--report", help="report.json of the same run, to compare the sums with its figures")
    parser.add_argument("--out", help="report to write")
    args = parser.parse_args()

    try:
        counts, totals = split(args.folder)
        cells = sum(totals[group] for group in CLASSES)
        lines = [f"Cell power of {args.folder} by class, in mW", "",
                 f"{'Class':<24}{'Cells':>8}{'mW':>10}"]
        for group in CLASSES:
            lines.append(f"{group:<24}{counts[group]:>8,}{totals[group]:>10.3f}")
        lines.append(f"{'cells (cell_power_mw)':<24}{sum(counts[group] for group in CLASSES):>8,}{cells:>10.3f}")
        lines.append(f"{'macros, Liberty part':<24}{counts['macro']:>8,}{totals['macro']:>10.3f}")
        if args.report:
            compare(args.report, totals)
            lines += ["", f"Each class is within {TOLERANCE_MW} mW of the figures of {args.report}."]
        text = "\n".join(lines) + "\n"
        if args.out:
            Path(args.out).parent.mkdir(parents=True, exist_ok=True)
            Path(args.out).write_text(text)
    except CheckError as error:
        print(f"power_split: FAIL {error}")
        return 1
    print(text, end="")
    print(f"power_split: PASS cell_power_mw {cells:.3f} (clock {totals['clock']:.3f} + sequential "
          f"{totals['sequential']:.3f} + combinational {totals['combinational']:.3f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
