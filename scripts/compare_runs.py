#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_runs.py : margins by class and main figures of two sign-off runs
# ----------------------------------------------------------------------------
"""Prints the worst slack of each path class at every mode and corner, and
the main figures, of two sign-off runs side by side."""

import argparse
import json
import re
import sys
from pathlib import Path

from margin_classes import CLASSES, ParseError, classify, read_facts

FIGURES = [
    ("placed_cells", "placed cells", 1, "{:,.0f}"),
    ("cell_area_um2", "cell area, um2", 1, "{:,.1f}"),
    ("power_mw", "power at TT on the workload, mW", 1, "{:.1f}"),
    ("leakage_power_mw", "leakage at TT, mW", 1, "{:.2f}"),
    ("clock_latency_ns", "clk insertion delay at SS, ps", 1000, "{:.1f}"),
    ("clock_skew_ns", "clock skew, ps", 1000, "{:.1f}"),
    ("port_skew_ns", "port register skew, ps", 1000, "{:.1f}"),
]


def class_margins(run):
    margins = {}
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            path = Path(run) / "timing" / mode / corner / "sta.tsv"
            slacks, sinks, macro_insts = read_facts(path)
            for side, slack, end, start, check in slacks:
                name = "setup" if side == "max" else "hold"
                key = (name, mode, corner, classify(end, start, sinks, macro_insts))
                margins[key] = min(margins.get(key, slack), slack)
    return margins


def report(run):
    path = Path(run) / "report.json"
    if not path.is_file():
        raise ParseError(f"{path}: missing")
    return json.loads(path.read_text())


def drops(data):
    rails = {}
    for item in data["checks"].get("ir", {}).get("items", []):
        match = re.match(r"drop/(\w+)$", item["name"])
        if match:
            rails[match.group(1)] = float(item["text"].split()[0])
    if not rails:
        raise ParseError("no drop per rail in the ir check")
    return rails


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="the earlier sign-off run's folder")
    parser.add_argument("--after", required=True, help="the later sign-off run's folder")
    args = parser.parse_args()

    try:
        before, after = class_margins(args.before), class_margins(args.after)
        before_data, after_data = report(args.before), report(args.after)
        before_drops, after_drops = drops(before_data), drops(after_data)
    except (ParseError, ValueError, KeyError) as error:
        print(f"compare_runs: {error}", file=sys.stderr)
        return 1

    print(f"worst slack in ps by class, {args.before} -> {args.after}")
    print(f"  {'check':20s} {'class':22s} {'before':>9s} {'after':>9s}")
    for name in ("setup", "hold"):
        for mode in ("func", "shift"):
            for corner in ("SS", "TT", "FF"):
                for cls in CLASSES:
                    key = (name, mode, corner, cls)
                    if key not in before and key not in after:
                        continue
                    old = f"{before[key]:9.1f}" if key in before else f"{'-':>9s}"
                    new = f"{after[key]:9.1f}" if key in after else f"{'-':>9s}"
                    print(f"  {name + ' ' + mode + ' ' + corner:20s} {cls:22s} {old} {new}")
    print()
    print("figures")
    print(f"  {'figure':36s} {'before':>12s} {'after':>12s}")
    for key, label, scale, form in FIGURES:
        values = []
        for data in (before_data, after_data):
            value = data["figures"].get(key)
            values.append(f"{'-':>12s}" if value is None else f"{form.format(value * scale):>12s}")
        print(f"  {label:36s} {values[0]} {values[1]}")
    for rail in sorted(set(before_drops) | set(after_drops)):
        old = before_drops.get(rail)
        new = after_drops.get(rail)
        print(f"  {'static drop ' + rail + ', %':36s} {old if old is not None else '-':>12} {new if new is not None else '-':>12}")
    for data, label in ((before_data, "before"), (after_data, "after")):
        longest = max(check.get("seconds", 0.0) for check in data["checks"].values())
        print(f"  longest check of the run {label}: {longest:.0f} s, verdict {data['verdict']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
