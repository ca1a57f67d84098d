#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_plan.py : die size, macro slots and pin places of sgpm
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import json
import math
import re
import sys

from layout_lib import port_bits, read_lef_sizes, read_netlist, read_settings, tcl_list


def snap(value, grid, mode="nearest"):
    steps = value / grid
    if mode == "down":
        steps = math.floor(steps + 1e-9)
    elif mode == "up":
        steps = math.ceil(steps - 1e-9)
    else:
        steps = round(steps)
    return round(steps * grid, 4)


# ============================================================================
# Cell area after the scan swap
# ============================================================================

def swapped_master(master, swap):
    for plain, scan in swap.items():
        if master.startswith(plain + "_"):
            return scan + master[len(plain):]
    return master


def netlist_area(instances, sizes, settings):
    swap = dict(zip(*[iter(tcl_list(settings["flop_swap"]))] * 2))
    macro_masters = {settings["ram_master"], settings["rf_master"]}
    cell_area = 0.0
    macro_area = 0.0
    macros = {}
    missing = set()
    for name, master in instances.items():
        master = swapped_master(master, swap)
        if master not in sizes:
            missing.add(master)
            continue
        width, height, _ = sizes[master]
        if master in macro_masters:
            macro_area += width * height
            macros.setdefault(master, []).append(name)
        else:
            cell_area += width * height
    if missing:
        sys.exit(f"floorplan_plan: no LEF size for {', '.join(sorted(missing))}")
    return cell_area, macro_area, macros


# ============================================================================
# Outline
# ============================================================================

def outline(area, settings):
    margin = float(settings["core_margin"])
    aspect = float(settings["die_aspect"])
    grid_x = float(settings["outline_grid_x"])
    grid_y = float(settings["outline_grid_y"])
    # (aspect * h - 2m) (h - 2m) = area, solved for the die height h
    a = aspect
    b = -2 * margin * (aspect + 1)
    c = 4 * margin * margin - area
    die_height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)

    # The rows fix the height; the width follows the aspect, and of the two
    # heights next to the exact one the closer area wins.
    best = None
    for mode in ("down", "up"):
        core_height = snap(die_height - 2 * margin, grid_y, mode)
        core_width = snap(aspect * (core_height + 2 * margin) - 2 * margin, grid_x)
        error = abs(core_width * core_height - area)
        if best is None or error < best[0]:
            best = (error, core_width, core_height)
    return margin, best[1], best[2]


# ============================================================================
# Macro slots
# ============================================================================

def macro_slots(sizes, settings, margin, core_width, core_height):
    ram_width, ram_height, _ = sizes[settings["ram_master"]]
    rf_width, rf_height, _ = sizes[settings["rf_master"]]
    site = 0.054
    channel = float(settings["group_channel"])
    grid_y = float(settings["macro_grid_y"])
    x0, y0 = margin, margin
    x1, y1 = margin + core_width, margin + core_height

    # Groups centred vertically, held below the regfiles by the row gap, with
    # the two rows of a group split by the stack gap
    stack_gap = float(settings["ram_stack_gap"])
    group_height = 2 * ram_height + stack_gap
    top = min(y0 + (core_height + group_height) / 2, y1 - rf_height - float(settings["rf_gap"]))
    bottom = snap(top - group_height, grid_y, "down")
    column_step = snap(ram_width + channel, site, "up")

    slots = []
    for group_left in (x0, x1 - ram_width - column_step):
        for index in range(4):
            column = index % 2
            row = index // 2
            slots.append({
                "x": round(group_left + column * column_step, 4),
                "y": round(bottom + (1 - row) * (ram_height + stack_gap), 4),
                "orient": "MY" if column == 0 else "R0",
                "width": ram_width,
                "height": ram_height,
            })

    # Regfiles on the north edge, the eastern one flush with group A
    rf_right = x0 + column_step + ram_width
    rf_slots = []
    for index in range(2):
        right = rf_right - index * (rf_width + float(settings["rf_gap"]))
        rf_slots.append({
            "x": round(snap(right - rf_width, site, "down"), 4),
            "y": round(y1 - rf_height, 4),
            "orient": settings["rf_orient"],
            "width": rf_width,
            "height": rf_height,
        })
    rf_slots.reverse()
    return slots, rf_slots, bottom, bottom + group_height


# ============================================================================
# Pins
# ============================================================================

def pin_places(bits, settings, die_width, die_height, margin, group_bottom, group_top):
    band = die_width * float(settings["band_fraction"])
    gap = float(settings["pin_edge_gap"])
    span = float(settings["centre_span"]) * die_width / 2
    centre_low = die_width / 2 - span
    marks = {
        "band_west": band + gap,
        "band_east": die_width - band - gap,
        "middle": die_width / 2,
        "centre_low": centre_low,
        "centre_high": die_width / 2 + span,
        "west_part": centre_low - gap,
        "bottom": margin + gap,
        "top": die_height - margin - gap,
        "group_bottom": group_bottom - gap,
        "group_top": group_top + gap,
    }
    rules = [tcl_list(rule) for rule in tcl_list(settings["pin_rules"])]
    tracks = tcl_list(settings["pin_tracks"])
    track = {tracks[i]: (float(tracks[i + 1]), float(tracks[i + 2])) for i in range(0, len(tracks), 3)}
    length = float(settings["pin_length"])

    ranges = {}
    for name, _ in bits:
        base = re.sub(r"\[\d+\]$", "", name)
        for pattern, side, start, end in rules:
            if fnmatch.fnmatchcase(base, pattern):
                key = (side, start, end)
                ranges.setdefault(key, {"buses": [], "singles": []})
                kind = "singles" if "*" not in pattern else "buses"
                ranges[key][kind].append(name)
                break
        else:
            sys.exit(f"floorplan_plan: no pin rule for port {name}")

    places = []
    for (side, start, end), members in ranges.items():
        low, high = sorted((marks[start], marks[end]))
        if side in ("north", "south") and start == "middle":
            low += gap / 2
        if side in ("north", "south") and end == "middle":
            high -= gap / 2
        buses = members["buses"]
        # Single pins such as clk go to the middle of their range
        ordered = buses[:len(buses) // 2] + members["singles"] + buses[len(buses) // 2:]
        layer = settings["pin_layer_v"] if side in ("north", "south") else settings["pin_layer_h"]
        offset, pitch = track[layer]
        count = len(ordered)
        step = (high - low) / count
        if step < pitch:
            sys.exit(f"floorplan_plan: {count} pins do not fit on the {side} edge between {low:.1f} and {high:.1f}")
        previous = None
        for index, name in enumerate(ordered):
            position = low + (index + 0.5) * step
            position = offset + round((position - offset) / pitch) * pitch
            if previous is not None and position <= previous:
                position = previous + pitch
            previous = position
            if side == "north":
                places.append((name, layer, position, die_height - length / 2, 0.024, length))
            elif side == "south":
                places.append((name, layer, position, length / 2, 0.024, length))
            elif side == "west":
                places.append((name, layer, length / 2, position, length, 0.024))
            else:
                places.append((name, layer, die_width - length / 2, position, length, 0.024))
    return places


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Plan the floorplan of sgpm from its netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="plan for the floorplan stage")
    parser.add_argument("--json", required=True, help="figures of the plan")
    args = parser.parse_args()

    settings = read_settings()
    sizes = read_lef_sizes(args.lef)
    ports, instances = read_netlist(args.netlist, settings["top_module"])
    cell_area, macro_area, macros = netlist_area(instances, sizes, settings)
    for master, count in ((settings["ram_master"], 8), (settings["rf_master"], 2)):
        if len(macros.get(master, [])) != count:
            sys.exit(f"floorplan_plan: expected {count} instances of {master}, found {len(macros.get(master, []))}")

    if "frozen_die" in settings:
        # The outline fixed at the RTL freeze, taken as given
        frozen_width, frozen_height = (float(value) for value in tcl_list(settings["frozen_die"]))
        margin = float(settings["core_margin"])
        core_width = round(frozen_width - 2 * margin, 4)
        core_height = round(frozen_height - 2 * margin, 4)
    else:
        target = float(settings["util_target"])
        margin, core_width, core_height = outline((cell_area + macro_area) / target, settings)
    die_width = core_width + 2 * margin
    die_height = core_height + 2 * margin
    utilisation = (cell_area + macro_area) / (core_width * core_height)

    slots, rf_slots, group_bottom, group_top = macro_slots(sizes, settings, margin, core_width, core_height)
    places = pin_places(port_bits(ports), settings, die_width, die_height, margin, group_bottom, group_top)
    band = die_width * float(settings["band_fraction"])

    with open(args.tcl, "w") as out:
        out.write("# floorplan plan, written by floorplan_plan.py\n")
        out.write(f"set plan_die  {{0 0 {die_width:.4f} {die_height:.4f}}}\n")
        out.write(f"set plan_core {{{margin:.4f} {margin:.4f} {margin + core_width:.4f} {margin + core_height:.4f}}}\n")
        out.write(f"set plan_bands {{{{0 0 {band:.4f} {die_height:.4f}}} {{{die_width - band:.4f} 0 {die_width:.4f} {die_height:.4f}}}}}\n")
        out.write("set plan_ram_slots {\n")
        for slot in slots:
            out.write(f"  {{{slot['x']:.4f} {slot['y']:.4f} {slot['orient']}}}\n")
        out.write("}\nset plan_rf_slots {\n")
        for slot in rf_slots:
            out.write(f"  {{{slot['x']:.4f} {slot['y']:.4f} {slot['orient']}}}\n")
        out.write("}\nset plan_pins {\n")
        for name, layer, x, y, width, height in places:
            out.write(f"  {{{name} {layer} {x:.4f} {y:.4f} {width} {height}}}\n")
        out.write("}\n")

    figures = {
        "cell_area_um2": round(cell_area, 2),
        "macro_area_um2": round(macro_area, 2),
        "core_width_um": core_width,
        "core_height_um": core_height,
        "die_width_um": round(die_width, 4),
        "die_height_um": round(die_height, 4),
        "die_aspect": round(die_width / die_height, 4),
        "utilisation": round(utilisation, 4),
        "group_bottom_um": group_bottom,
        "group_top_um": group_top,
        "band_width_um": round(band, 4),
        "ram_slots": slots,
        "rf_slots": rf_slots,
        "instances": len(instances),
    }
    with open(args.json, "w") as out:
        json.dump(figures, out, indent=2)
    print(f"floorplan_plan: cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, "
          f"core {core_width} x {core_height} um, die {die_width:.3f} x {die_height:.3f} um, "
          f"utilisation {100 * utilisation:.2f}%")


if __name__ == "__main__":
    main()
