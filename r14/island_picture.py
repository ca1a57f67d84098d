#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# island_picture.py : marks the spare islands on a layout picture
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def groups(def_path):
    text = open(def_path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    places = {}
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for line in section.splitlines():
        match = COMPONENT.match(line)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        island = re.match(r"^(.*u_spare)\.u_[a-z0-9_]+$", name) or re.match(r"^(u_regs\.u_rev_id)\.", name)
        if island:
            places.setdefault(island.group(1), []).append((int(match.group(3)) / units, int(match.group(4)) / units))
    return die, places


def main():
    parser = argparse.ArgumentParser(description="Mark the spare islands on a picture of the whole die.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--png", required=True, help="picture of the die area, edge to edge")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, places = groups(args.def_path)
    if not places:
        sys.exit("island_picture: no islands in the layout")
    picture = lay.PixelBuffer.read_png(args.png)
    width, height = picture.width(), picture.height()
    scale_x = width / (die[2] - die[0])
    scale_y = height / (die[3] - die[1])

    # A white square with a black edge for each island, cyan for the ties
    for group, points in places.items():
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        centre_x = int((x - die[0]) * scale_x)
        centre_y = int((die[3] - y) * scale_y)
        fill = 0xff00e0ff if group.endswith("u_rev_id") else 0xffffffff
        for offset_x in range(-5, 6):
            for offset_y in range(-5, 6):
                pixel_x, pixel_y = centre_x + offset_x, centre_y + offset_y
                if 0 <= pixel_x < width and 0 <= pixel_y < height:
                    edge = max(abs(offset_x), abs(offset_y)) >= 4
                    picture.set_pixel(pixel_x, pixel_y, 0xff000000 if edge else fill)
    picture.write_png(args.out)
    print(f"island_picture: {len(places)} groups marked on {width} x {height} pixels")


if __name__ == "__main__":
    main()
