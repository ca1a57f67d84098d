#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_values.py : register values after reset from unknown state
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Values read after reset in the reset check's report.")
    parser.add_argument("--report", required=True, help="report of the four-state reset check")
    parser.add_argument("--expect", action="append", default=[], metavar="OFFSET=VALUE",
                        help="a register read as this value, e.g. 0x018=00000310")
    parser.add_argument("--clear", action="append", default=[], metavar="OFFSET:BIT",
                        help="a register bit read as 0, e.g. 0x008:4")
    args = parser.parse_args()

    try:
        text = open(args.report).read()
    except OSError as error:
        sys.exit(f"reset values: FAIL, {error}")

    # One table for the RTL and one for each netlist
    tables = re.split(r"^(?=\S.*resets released)", text, flags=re.M)[1:]
    if len(tables) < 2:
        sys.exit(f"reset values: FAIL, {args.report} holds {len(tables)} tables, the RTL's and the netlist's expected")
    passed = True
    for table in tables:
        label = table.split(":")[0]
        reads = dict(re.findall(r"^\s+ahb_hrdata (0x[0-9a-f]{3})\s+(\S+)", table, re.M))
        for item in args.expect:
            offset, value = item.split("=")
            found = reads.get(offset)
            verdict = "PASS" if found == value else "FAIL"
            passed &= verdict == "PASS"
            print(f"  {label:<44} {offset} reads {found}, expected {value}  {verdict}")
        for item in args.clear:
            offset, bit = item.split(":")
            found = reads.get(offset)
            known = found is not None and re.fullmatch(r"[0-9a-f]{8}", found)
            verdict = "PASS" if known and not int(found, 16) >> int(bit) & 1 else "FAIL"
            passed &= verdict == "PASS"
            print(f"  {label:<44} {offset} bit {bit} of {found} is 0  {verdict}")
    print(f"reset values: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
