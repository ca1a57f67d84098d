#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# port_slack.py : slack of named ports in sign-off runs
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path


def slacks(run, mode, corner, ports):
    path = Path(run) / "timing" / mode / corner / "sta.tsv"
    found = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if fields[5] in ports:
            port = fields[5]
        elif len(fields) > 6 and fields[6] in ports:
            port = fields[6]
        else:
            continue
        key = (port, fields[1])
        value = float(fields[4])
        if key not in found or value < found[key][0]:
            found[key] = (value, fields[6])
    return found


def main():
    parser = argparse.ArgumentParser(description="Setup and hold slack of named ports, run beside run.")
    parser.add_argument("--runs", nargs="+", required=True, help="output folders of sign-off runs")
    parser.add_argument("--ports", nargs="+", required=True)
    args = parser.parse_args()

    print(f"{'mode':<6} {'corner':<6} {'port':<16} {'check':<6}" + "".join(f" {Path(run).name:>22}" for run in args.runs))
    missing = 0
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            tables = []
            for run in args.runs:
                try:
                    tables.append(slacks(run, mode, corner, set(args.ports)))
                except OSError as error:
                    sys.exit(f"port_slack: FAIL, {error}")
            for port in args.ports:
                for side, check in (("max", "setup"), ("min", "hold")):
                    cells = []
                    for table in tables:
                        if (port, side) in table:
                            cells.append(f"{table[(port, side)][0] * 1000:+.1f} ps")
                        else:
                            cells.append("missing")
                            missing += 1
                    print(f"{mode:<6} {corner:<6} {port:<16} {check:<6}" + "".join(f" {cell:>22}" for cell in cells))
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
