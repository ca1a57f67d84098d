#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_markers.py : router markers on the pins of a macro master
# ----------------------------------------------------------------------------

import argparse
import re
import sys
import tempfile
from pathlib import Path


class MarkerError(Exception):
    pass


# ============================================================================
# Readers
# ============================================================================

def read_master(paths, master):
    """Size and signal pin rectangles of one LEF macro, in its own frame."""
    for path in paths:
        text = Path(path).read_text(errors="replace")
        start = re.search(rf"^\s*MACRO\s+{re.escape(master)}\s*$", text, re.M)
        if not start:
            continue
        body = text[start.end():]
        body = body[:re.search(rf"^\s*END\s+{re.escape(master)}\s*$", body, re.M).start()]
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if not size:
            raise MarkerError(f"{path}: {master} has no SIZE")
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
            if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                continue
            rects = [tuple(float(value) for value in rect.groups()) for rect in
                     re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
            if rects:
                pins[pin.group(1)] = rects
        if not pins:
            raise MarkerError(f"{path}: {master} has no signal pin")
        return float(size.group(1)), float(size.group(2)), pins
    raise MarkerError(f"no LEF macro {master} in {', '.join(str(path) for path in paths)}")


def read_instances(path, master):
    """Placed instances of a master: (name, x, y, orient) in microns."""
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise MarkerError(f"{path}: no UNITS or COMPONENTS")
    scale = float(units.group(1))
    found = []
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-" or words[2] != master:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not place:
            raise MarkerError(f"{path}: {words[1]} is not placed")
        found.append((words[1].replace("\\", ""), int(place.group(1)) / scale, int(place.group(2)) / scale,
                      place.group(3)))
    if not found:
        raise MarkerError(f"{path}: no instance of {master}")
    return found


def read_markers(path):
    """Markers of detailed routing as (type, sources, layer, box)."""
    markers = []
    current = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        text = line.strip()
        if not text:
            continue
        match = re.fullmatch(r"violation type:\s*(.+)", text)
        if match:
            if current:
                raise MarkerError(f"{path}:{number}: marker without a box")
            current = {"type": match.group(1)}
            continue
        match = re.fullmatch(r"srcs:\s*(.*)", text)
        if match and current:
            current["sources"] = match.group(1)
            continue
        match = re.fullmatch(r"bbox\s*=\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)"
                             r"\s+on\s+Layer\s+(\S+)", text)
        if match and current:
            box = tuple(float(value) for value in match.groups()[:4])
            markers.append((current["type"], current.get("sources", ""), match.group(5), box))
            current = {}
            continue
        raise MarkerError(f"{path}:{number}: cannot parse '{text[:80]}'")
    if current:
        raise MarkerError(f"{path}: last marker has no box")
    return markers


def logged_count(path):
    """Violation count of the router's last report in its log."""
    counts = re.findall(r"Number of violations\s*=\s*(\d+)", Path(path).read_text(errors="replace"))
    if not counts:
        raise MarkerError(f"{path}: no violation count")
    return int(counts[-1])


# ============================================================================
# Pins in the layout
# ============================================================================

def placed_pins(instances, width, pins):
    shapes = []
    for name, x, y, orient in instances:
        for pin, rects in pins.items():
            for x1, y1, x2, y2 in rects:
                if orient == "N":
                    shapes.append((name, pin, (x + x1, y + y1, x + x2, y + y2)))
                elif orient == "FN":
                    shapes.append((name, pin, (x + width - x2, y + y1, x + width - x1, y + y2)))
                else:
                    raise MarkerError(f"{name} in orientation {orient}, which the check does not map")
    return shapes


def near(box, shape, reach):
    return (box[0] <= shape[2] + reach and shape[0] - reach <= box[2] and
            box[1] <= shape[3] + reach and shape[1] - reach <= box[3])


def count_markers(args):
    width, _, pins = read_master(args.lef, args.master)
    instances = read_instances(args.def_file, args.master)
    markers = read_markers(args.markers)
    expected = logged_count(args.log)
    if expected != len(markers):
        raise MarkerError(f"{args.markers} holds {len(markers)} markers, the router reported {expected}")
    shapes = placed_pins(instances, width, pins)
    hits = []
    for kind, sources, layer, box in markers:
        for name, pin, shape in shapes:
            if near(box, shape, args.reach):
                hits.append((name, pin, kind, layer, box, sources))
                break
    return instances, shapes, markers, hits


def write_report(path, args, instances, shapes, markers, hits):
    lines = [
        f"{'figure':<24} {'value':>8}",
        f"{'master':<24} {args.master}",
        f"{'instances':<24} {len(instances):>8}",
        f"{'pin_shapes':<24} {len(shapes):>8}",
        f"{'reach_um':<24} {args.reach:>8.2f}",
        f"{'markers':<24} {len(markers):>8}",
        f"{'markers_on_pins':<24} {len(hits):>8}",
    ]
    if hits:
        lines += ["", f"{'instance':<36} {'pin':<14} {'layer':<6} {'type':<28} box"]
        for name, pin, kind, layer, box, _ in hits:
            lines.append(f"{name:<36} {pin:<14} {layer:<6} {kind:<28} "
                         f"({box[0]:.3f}, {box[1]:.3f}) - ({box[2]:.3f}, {box[3]:.3f})")
    text = "\n".join(lines) + "\n"
    if path:
        Path(path).write_text(text)
    print(text, end="")


# ============================================================================
# Self-test
# ============================================================================

LEF = """MACRO fakeram_test
  CLASS BLOCK ;
  SIZE 10.000 BY 20.000 ;
  PIN rd_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 0.048 0.024 0.072 ;
    END
  END rd_out[0]
  PIN VDD
    USE POWER ;
    PORT
      LAYER M4 ;
      RECT 0.048 0.384 9.952 0.480 ;
    END
  END VDD
END fakeram_test
"""

DEF = """VERSION 5.8 ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - u_west fakeram_test + FIXED ( 2000 2000 ) FN ;
    - u_east fakeram_test + FIXED ( 50000 2000 ) N ;
END COMPONENTS
"""

ON_PIN = """    violation type: Lef58SpacingEndOfLine
        srcs: net:n1 obstruction:
        bbox = (11.9900, 2.0400) - (12.0100, 2.0800) on Layer M4
"""

OFF_PIN = """    violation type: Short
        srcs: net:n2 net:n3
        bbox = (30.0000, 10.0000) - (30.0500, 10.0500) on Layer M2
"""


def selftest():
    cases = {
        "clean": ("", 0, True),
        "marker away from the pins": (OFF_PIN, 1, True),
        "marker on a mirrored RAM pin": (ON_PIN, 1, False),
        "unparsed line": ("violation type: Short\n  something else\n", 0, False),
        "count differs from the log": (OFF_PIN, 2, False),
        "missing marker file": (None, 0, False),
    }
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        (folder / "test.lef").write_text(LEF)
        (folder / "test.def").write_text(DEF)
        for name, (markers, logged, passes) in cases.items():
            marker_path = folder / f"{len(name)}.rpt"
            if markers is not None:
                marker_path.write_text(markers)
            (folder / "route.log").write_text(f"[INFO DRT-0199]   Number of violations = {logged}.\n")
            args = argparse.Namespace(lef=[folder / "test.lef"], def_file=folder / "test.def", markers=marker_path,
                                      log=folder / "route.log", master="fakeram_test", reach=0.5)
            try:
                hits = count_markers(args)[3]
                result = "pass" if not hits else f"fail, {len(hits)} on pins"
            except (OSError, MarkerError) as error:
                result = f"fail, {error}"
            good = result.startswith("pass") == passes
            failures += not good
            print(f"pin_markers selftest {name}: {result} ({'as expected' if good else 'WRONG'})")
    print("pin_markers selftest " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Count router markers on the pins of a macro master.")
    parser.add_argument("--def", dest="def_file", help="routed DEF")
    parser.add_argument("--markers", help="marker report of detailed routing")
    parser.add_argument("--log", help="log of detailed routing, whose violation count must match")
    parser.add_argument("--lef", nargs="+", help="LEF files holding the master")
    parser.add_argument("--master", help="macro master whose pins are checked")
    parser.add_argument("--reach", type=float, default=0.5, help="distance from a pin shape that counts, um")
    parser.add_argument("--report", help="report to write")
    parser.add_argument("--selftest", action="store_true", help="check that broken inputs are rejected")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    if not all((args.def_file, args.markers, args.log, args.lef, args.master)):
        parser.error("--def, --markers, --log, --lef and --master are needed")
    try:
        instances, shapes, markers, hits = count_markers(args)
    except (OSError, MarkerError) as error:
        sys.exit(f"pin_markers: FAIL, {error}")
    write_report(args.report, args, instances, shapes, markers, hits)
    if hits:
        print(f"pin_markers: FAIL, {len(hits)} markers on the pins of {args.master}")
        return 1
    print(f"pin_markers: PASS, no marker within {args.reach} um of the {len(shapes)} pin shapes of {args.master}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
