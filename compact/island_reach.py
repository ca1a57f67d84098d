#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# island_reach.py : farthest standard cell from a spare island
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^farthest standard cell from an island centre: (\S+) at ([0-9.]+) um \(nearest (\S+)\)$", re.M)


def judge(text, limit):
    match = LINE.search(text)
    if not match:
        return False, "no farthest-cell line in the island map"
    cell, distance, island = match.group(1), float(match.group(2)), match.group(3)
    verdict = distance <= limit
    return verdict, f"{cell} at {distance:.2f} um from {island}, limit {limit:.1f} um"


def main():
    parser = argparse.ArgumentParser(description="Hold the farthest cell of the island map to a distance.")
    parser.add_argument("--report", required=True, help="island map of r14/island_map.py")
    parser.add_argument("--limit", type=float, required=True, help="largest distance in um")
    parser.add_argument("--selftest", action="store_true", help="judge a map with the cell moved past the limit, and one without the line")
    args = parser.parse_args()

    path = Path(args.report)
    if not path.is_file():
        print(f"FAIL  island_reach  no island map {path}")
        return 1
    text = path.read_text()

    if args.selftest:
        far = LINE.sub(lambda match: match.group(0).replace(f" at {match.group(2)} um", f" at {args.limit + 0.5:.2f} um"), text)
        missed = 0
        for title, broken in (("a cell past the limit", far), ("no farthest-cell line", LINE.sub("", text))):
            passed, detail = judge(broken, args.limit)
            print(f"{'FAIL' if passed else 'PASS'}  self-test: {title}: {'passes' if passed else 'fails'}, {detail}")
            missed += passed
        return 1 if missed else 0

    passed, detail = judge(text, args.limit)
    print(f"{'PASS' if passed else 'FAIL'}  island_reach  {detail}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
