#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# change_picture.py : marks the cells and wires of a metal-only change
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
WIRE = 0xffffe000
VIA = 0xffff3030
CELL = 0xffff40ff


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            match = re.match(r"^MACRO (\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"^\s+SIZE ([\d.]+) BY ([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Mark the cells used and the wires routed on a picture of an area.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--wires", required=True, help="wire operations of the routed nets")
    parser.add_argument("--cells", required=True, help="edit list, whose instances are marked")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--png", required=True, help="picture of the area, edge to edge")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    picture = lay.PixelBuffer.read_png(args.png)
    width, height = picture.width(), picture.height()
    x1, y1, x2, y2 = args.area
    scale = width / (x2 - x1)

    def pixel(x, y):
        return int((x / units - x1) * scale), int((y2 - y / units) * (height / (y2 - y1)))

    def paint(px, py, colour):
        if 0 <= px < width and 0 <= py < height:
            picture.set_pixel(px, py, colour)

    # Outlines of the cells that the edit list names
    names = {line.split()[0] for line in open(args.cells) if line.strip() and not line.startswith("#")}
    sizes = cell_sizes(args.lef)
    marked = 0
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for line in section.splitlines():
        match = COMPONENT.match(line)
        if not match or match.group(1).replace("\\", "") not in names:
            continue
        cell_width, cell_height = sizes[match.group(2)]
        left, bottom = pixel(int(match.group(3)), int(match.group(4)))
        right = left + int(cell_width * scale)
        top = bottom - int(cell_height * scale)
        for px in range(left, right + 1):
            for line_width in range(2):
                paint(px, top + line_width, CELL)
                paint(px, bottom - line_width, CELL)
        for py in range(top, bottom + 1):
            for line_width in range(2):
                paint(left + line_width, py, CELL)
                paint(right - line_width, py, CELL)
        marked += 1
    if marked != len(names):
        sys.exit(f"change_picture: {marked} of {len(names)} cells of the edit list found")

    # The routed nets' wires as lines, their vias as squares
    last = None
    segments = 0
    for line in open(args.wires):
        fields = line.split()
        if fields[0] in ("net", "path"):
            last = None
        elif fields[0] == "point":
            point = pixel(int(fields[1]), int(fields[2]))
            if last:
                steps = max(abs(point[0] - last[0]), abs(point[1] - last[1]), 1)
                for step in range(steps + 1):
                    px = last[0] + (point[0] - last[0]) * step // steps
                    py = last[1] + (point[1] - last[1]) * step // steps
                    for offset in (-1, 0, 1):
                        paint(px + offset, py, WIRE)
                        paint(px, py + offset, WIRE)
                segments += 1
            last = point
        elif fields[0] == "via" and last:
            for offset_x in range(-2, 3):
                for offset_y in range(-2, 3):
                    paint(last[0] + offset_x, last[1] + offset_y, VIA)
    picture.write_png(args.out)
    print(f"change_picture: {marked} cells and {segments} wire segments marked in {args.out}")


if __name__ == "__main__":
    main()
