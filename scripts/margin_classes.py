#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# margin_classes.py : worst timing endpoints of a sign-off run by class
# ----------------------------------------------------------------------------
"""Reads the endpoint slacks that the sign-off command wrote for each mode and
corner, and lists the worst endpoints with the class of their path."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Ports on the fabric clock
FABRIC_PORTS = re.compile(r"^(ahb_.*|hresetn|scan_in\[15\]|scan_out\[15\])$")

CLASSES = ["port to port", "port input", "port output", "macro read", "macro write", "crossing", "register to register", "scan"]


class ParseError(Exception):
    pass


def read_facts(path):
    slacks = []
    sinks = {}
    macro_insts = set()
    if not path.is_file():
        raise ParseError(f"{path}: missing")
    with path.open() as facts:
        for number, line in enumerate(facts, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "slack":
                if len(fields) != 7:
                    raise ParseError(f"{path}:{number}: slack row with {len(fields)} fields")
                _, side, check, _, slack, end, start = fields
                slacks.append((side, float(slack) * 1000.0, end, start, check))
            elif kind == "sink":
                if len(fields) != 4:
                    raise ParseError(f"{path}:{number}: sink row with {len(fields)} fields")
                sinks[fields[2].rsplit("/", 1)[0]] = fields[1]
            elif kind == "macro_pin":
                macro_insts.add(fields[1].rsplit("/", 1)[0])
    if not slacks or not sinks or not macro_insts:
        raise ParseError(f"{path}: no slack, sink or macro rows")
    return slacks, sinks, macro_insts


def clock_of(point, sinks):
    if "/" not in point:
        return "hclk" if FABRIC_PORTS.match(point) else "clk"
    return sinks.get(point.rsplit("/", 1)[0], "?")


def unit_of(point):
    if "/" not in point:
        return "port"
    return point.split(".", 1)[0].split("/", 1)[0]


def classify(end, start, sinks, macro_insts):
    end_inst = end.rsplit("/", 1)[0] if "/" in end else None
    start_inst = start.rsplit("/", 1)[0] if "/" in start else None
    if end.endswith("/SI") or end.startswith("scan_out") or start.startswith("scan_in"):
        return "scan"
    if start_inst is None and end_inst is None:
        return "port to port"
    if start_inst is None:
        return "port input"
    if end_inst is None:
        return "port output"
    if start_inst in macro_insts:
        return "macro read"
    if end_inst in macro_insts:
        return "macro write"
    if clock_of(start, sinks) != clock_of(end, sinks):
        return "crossing"
    return "register to register"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the sign-off run's folder")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--near", type=float, default=10.0, help="slack in ps counted as near")
    parser.add_argument("--units", action="store_true", help="also count the failing endpoints by unit")
    args = parser.parse_args()

    checks = [("hold", "func", "FF", "min"), ("hold", "shift", "FF", "min"),
              ("setup", "func", "SS", "max"), ("setup", "shift", "SS", "max")]
    for name, mode, corner, side in checks:
        path = Path(args.run) / "timing" / mode / corner / "sta.tsv"
        try:
            slacks, sinks, macro_insts = read_facts(path)
        except (ParseError, ValueError) as error:
            print(f"margin_classes: {error}", file=sys.stderr)
            return 1
        rows = sorted((s for s in slacks if s[0] == side), key=lambda s: s[1])
        if not rows:
            print(f"margin_classes: {path}: no {side} slacks", file=sys.stderr)
            return 1

        per_class = defaultdict(list)
        for _, slack, end, start, check in rows:
            per_class[classify(end, start, sinks, macro_insts)].append(slack)

        print(f"{name} {mode} {corner}: {len(rows)} endpoints")
        print(f"  {'class':22s} {'ends':>6s} {'worst ps':>9s} {'< %g ps' % args.near:>9s}")
        for cls in CLASSES:
            values = per_class.get(cls, [])
            if values:
                near = sum(1 for v in values if v < args.near)
                print(f"  {cls:22s} {len(values):6d} {min(values):9.1f} {near:9d}")
        if args.units:
            per_unit = defaultdict(list)
            for _, slack, end, start, check in rows:
                if slack < 0:
                    per_unit[unit_of(end)].append(slack)
            print(f"  failing endpoints by unit: {sum(len(v) for v in per_unit.values())}")
            for unit, values in sorted(per_unit.items(), key=lambda item: min(item[1])):
                print(f"  {unit:22s} {len(values):6d} {min(values):9.1f} {sum(values):9.1f}")
        print(f"  worst {args.count}:")
        for _, slack, end, start, check in rows[:args.count]:
            cls = classify(end, start, sinks, macro_insts)
            typical = " (typical-only view)" if cls.startswith("macro") else ""
            print(f"  {slack:7.1f}  {cls:20s} {start} -> {end}{typical}")
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
