#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# wire_layers.py : routed signal wire length by layer from a DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
LAYER = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)")


def lengths(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units or "\nNETS " not in text or "\nEND NETS" not in text:
        raise ValueError(f"{path}: no UNITS or NETS section")
    scale = int(units.group(1))
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    totals = {}
    for statement in section.split(";"):
        for part in re.split(r"(?=\b(?:ROUTED|NEW)\b)", statement):
            layer = LAYER.match(part.strip())
            if not layer:
                continue
            points = POINT.findall(part)
            previous = None
            for x, y in points:
                if previous is not None:
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    totals[layer.group(1)] = totals.get(layer.group(1), 0) + abs(x - previous[0]) + abs(y - previous[1])
                else:
                    x, y = int(x), int(y)
                previous = (x, y)
    if not totals:
        raise ValueError(f"{path}: no routed wire found")
    return {layer: value / scale for layer, value in totals.items()}


def main():
    parser = argparse.ArgumentParser(description="Routed wire length by layer of the regular nets of a DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()
    try:
        totals = lengths(args.def_path)
    except (OSError, ValueError) as error:
        print(f"wire_layers: FAIL {error}")
        return 1
    total = sum(totals.values())
    upper = sum(value for layer, value in totals.items() if layer in ("M5", "M6", "M7"))
    for layer in sorted(totals, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
        print(f"{layer:<4} {totals[layer]:12.1f} um {100 * totals[layer] / total:6.2f}%")
    print(f"all  {total:12.1f} um, M5 to M7 {upper:.1f} um ({100 * upper / total:.2f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
