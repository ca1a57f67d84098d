#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vt_share.py : cell count by threshold flavour and SLVT limit
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_models import CheckError, Netlist, fail  # noqa: E402

FLAVOURS = [("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")]
EXCLUDED = [("fill", re.compile(r"^(FILLER|FILLERxp5|DECAP)\w*_ASAP7_75t_\w+$")),
            ("tap", re.compile(r"^TAPCELL\w*_ASAP7_75t_\w+$")),
            ("macro", re.compile(r"^fake(ram|regfile)\w*$"))]
CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")


def masters_of_def(path):
    text = Path(path).read_text()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if not match:
        fail(f"{path}: no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", match.group(2), flags=re.M)
    if len(masters) != int(match.group(1)):
        fail(f"{path}: COMPONENTS declares {match.group(1)} cells, {len(masters)} parsed")
    return masters


def main():
    parser = argparse.ArgumentParser(description="Cell count by threshold flavour")
    parser.add_argument("design", help="Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    parser.add_argument("--selftest", action="store_true", help="the design must exceed the limit")
    args = parser.parse_args()

    try:
        path = Path(args.design)
        if not path.is_file():
            fail(f"{path} not found")
        if path.suffix == ".def":
            masters = masters_of_def(path)
        elif path.suffix in (".v", ".sv"):
            masters = [master for master, _ in Netlist(path).instances.values()]
        else:
            fail(f"{path}: expected a .v or .def file")

        counts = Counter()
        excluded = Counter()
        for master in masters:
            kind = next((kind for kind, pattern in EXCLUDED if pattern.match(master)), None)
            if kind:
                excluded[kind] += 1
                continue
            match = CELL.match(master)
            if not match:
                fail(f"cell {master} has no threshold flavour")
            counts[match.group(1)] += 1
        total = sum(counts.values())
        if total == 0:
            fail(f"{path}: no standard cells")
    except CheckError as error:
        print(f"ERROR: {error}")
        print("FAIL")
        return 1

    print(f"design: {path}")
    print(f"{'flavour':<8}{'cells':>8}{'share':>9}")
    for suffix, name in FLAVOURS:
        print(f"{name:<8}{counts[suffix]:>8}{100.0 * counts[suffix] / total:>8.1f}%")
    print(f"{'all':<8}{total:>8}")
    print("not counted: " + ", ".join(f"{excluded[kind]} {kind}" for kind, _ in EXCLUDED))
    share = 100.0 * counts["SL"] / total
    passed = share <= args.limit
    print(f"SLVT share {share:.1f}% against a limit of {args.limit:.0f}%: {'PASS' if passed else 'FAIL'}")
    if args.selftest:
        if passed:
            print("SELF-TEST FAIL: the limit was not exceeded")
            return 1
        print("FAIL (expected)")
        return 0
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
