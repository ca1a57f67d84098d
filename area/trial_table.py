#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# trial_table.py : area trials of release 3.1 side by side
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "r14"))

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7")
CLOCK_BUFFER = re.compile(r"^(clkbuf_|clkload|macro_clkbuf_|cts_)")
CAUSES = [
    ("hold", re.compile(r"^hold\d+$")),
    ("setup", re.compile(r"^(rebuffer|split|wire|max_length|gate_clone|clone)\d*")),
    ("electrical", re.compile(r"^(load_slew|max_cap|fanout|slew)\d*")),
    ("port", re.compile(r"^(input|output)\d+$")),
    ("scan", re.compile(r"^(scan_en_buffer|scan_out_buffer)_")),
]


class TrialError(Exception):
    pass


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = float(words[1]) * float(words[3])
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == macro:
                macro = None
    if not sizes:
        raise TrialError("no cell sizes in the LEF files")
    return sizes


def def_components(path):
    text = Path(path).read_text()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise TrialError(f"{path}: no COMPONENTS section")
    declared = int(text[start:].split()[1])
    found = []
    for statement in text[start:end].split(";")[1:]:
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise TrialError(f"{path}: cannot read component '{statement.strip()[:60]}'")
        found.append((words[1].replace("\\", ""), words[2]))
    if len(found) != declared:
        raise TrialError(f"{path}: {len(found)} components read, {declared} declared")
    return found


def log_value(path, pattern, group=1, last=True):
    if not Path(path).exists():
        raise TrialError(f"no log {path}")
    matches = re.findall(pattern, Path(path).read_text(), re.M)
    if not matches:
        raise TrialError(f"{path}: no line matches '{pattern}'")
    match = matches[-1] if last else matches[0]
    return match if isinstance(match, str) else match[group - 1]


def stage_figures(folder, stage, sizes):
    area = 0.0
    cells = 0
    causes = Counter()
    for name, master in def_components(folder / f"{stage}.def"):
        # Macros, taps and fill lie outside cell_area_um2
        if master.startswith(("fake", "TAPCELL", "FILLER", "DECAP")):
            continue
        if master not in sizes:
            raise TrialError(f"{stage}: no size for {master}")
        area += sizes[master]
        cells += 1
        if BUFFER.match(master) and not CLOCK_BUFFER.match(name) and "u_spare" not in name:
            for cause, pattern in CAUSES:
                if pattern.match(name):
                    causes[cause] += 1
                    break
            else:
                causes["unnamed"] += 1
    return area, cells, causes


def trial_row(name, folder, sizes, stage):
    plan = json.loads((folder / "reports" / "floorplan_plan.json").read_text())
    area, cells, causes = stage_figures(folder, stage, sizes)
    grt_log = folder / "logs" / "global_route.log"
    wns, hold = log_value(grt_log, r"^global route: setup WNS\s+(-?[\d.]+) ps, TNS\s+-?[\d.]+ ps, hold WNS\s+(-?[\d.]+) ps",
                          group=1), None
    hold = log_value(grt_log, r"^global route: setup WNS\s+-?[\d.]+ ps, TNS\s+-?[\d.]+ ps, hold WNS\s+(-?[\d.]+) ps")
    overflow = log_value(grt_log, r"GRT-9011\] Tightest area .*?: (\d+)% of what detailed routing can fill; "
                                  r"([\d.]+)% of the die is above 100%", group=2)
    return {
        "trial": name,
        "floorplan_um2": plan["cell_area_um2"],
        "die": f"{plan['die_width_um']:.3f} x {plan['die_height_um']:.3f}",
        "cells": cells,
        "area_um2": area,
        "wns_ps": float(wns[0]) if isinstance(wns, tuple) else float(wns),
        "hold_ps": float(hold),
        "overflow_pct": float(overflow),
        "buffers": sum(causes.values()),
        "hold_buffers": causes["hold"],
        "causes": dict(causes),
    }


def main():
    parser = argparse.ArgumentParser(description="Area trials side by side")
    parser.add_argument("--trial", nargs=2, action="append", metavar=("NAME", "FOLDER"), required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stage", default="5_1_grt")
    parser.add_argument("--json")
    args = parser.parse_args()
    try:
        sizes = lef_sizes(args.lef)
        rows = [trial_row(name, Path(folder), sizes, args.stage) for name, folder in args.trial]
    except (TrialError, OSError, KeyError, ValueError) as error:
        print(f"trial_table: FAIL, {error}")
        return 1

    header = f"{'trial':<14} {'floorplan':>9} {'die':>17} {'cells':>7} {'area':>9} {'WNS':>6} {'hold':>6} " \
             f"{'overflow':>8} {'buffers':>7} {'hold':>6}"
    print(f"figures at {args.stage} (um2, ps, %)")
    print(header)
    for row in rows:
        print(f"{row['trial']:<14} {row['floorplan_um2']:9.1f} {row['die']:>17} {row['cells']:7d} "
              f"{row['area_um2']:9.2f} {row['wns_ps']:6.1f} {row['hold_ps']:6.1f} {row['overflow_pct']:8.1f} "
              f"{row['buffers']:7d} {row['hold_buffers']:6d}")
    if args.json:
        Path(args.json).write_text(json.dumps(rows, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
