#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_picture.py : clock tree and clock gates on the die
# ----------------------------------------------------------------------------
#
# The colours, which the legend of the picture repeats:
#   green          main clock from its port to the gates and the ungated flops
#   orange         main clock below a clock gate
#   purple         other clock ports (hclk)
#   pale lines     the last level, from a leaf buffer to the flops
#   red, large     gates added in release 2.1, numbered in the legend
#   blue           gates of release 2.0
#   yellow         buffers that drive the macros' clock pins
#   black          clock ports
#   grey dots      flop clock pins
#   dark grey      macros

import argparse
import os
import re
import sys
import zlib

NEW_GATES = [
    "u_cmd.u_desc_gate",
    "u_nbr_store.u_out_gate",
    "u_status_xfer.u_count_gate",
    "u_status_xfer.u_snap_gate",
    "u_latency_check.u_stamp_gate",
    "u_latency_check.u_measured_gate",
    "u_latency_check.u_max_gate",
    "u_select.u_rank_gate",
    "u_select.u_header_gate",
    "u_select.u_res_gate",
    "u_pred.u_gate_angle",
    "u_pred.u_project.u_gate_step",
    "u_satd.u_total_gate",
    "u_satd.u_cost_gate",
]

# ============================================================================
# Colours and sizes
# ============================================================================

WIDTH        = 1200
MARGIN       = 16
LEGEND       = 116
BACKGROUND   = (255, 255, 255)
CORE         = (246, 246, 242)
DIE_EDGE     = (0, 0, 0)
MACRO        = (80, 80, 80)
MACRO_EDGE   = (40, 40, 40)
FLOP         = (110, 110, 110)
TREE         = (0, 150, 60)
TREE_FAN     = (150, 215, 165)
GATED        = (235, 120, 0)
GATED_FAN    = (250, 205, 150)
OTHER        = (150, 60, 200)
OTHER_FAN    = (210, 180, 235)
NEW_GATE     = (230, 0, 0)
OLD_GATE     = (0, 70, 230)
MACRO_TAP    = (255, 220, 0)
BLACK        = (0, 0, 0)
TEXT         = (20, 20, 20)


def fail(message):
    sys.exit(f"clock_picture: {message}")


# ============================================================================
# LEF: cell sizes, pin directions and macro pin shapes
# ============================================================================

def read_lefs(paths):
    cells = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read LEF {path}: {error}")
        cell = pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                cell = cells.setdefault(words[1], {"size": None, "block": False, "pins": {}})
                pin = None
            elif cell is None:
                continue
            elif words[0] == "SIZE":
                cell["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                cell["block"] = words[1] == "BLOCK"
            elif words[0] == "PIN":
                pin = cell["pins"].setdefault(words[1], {"direction": None, "rect": None})
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "RECT" and pin["rect"] is None:
                pin["rect"] = [float(value) for value in words[1:5]]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] in cell["pins"]:
                    pin = None
                elif words[1] in cells:
                    cell = pin = None
    if not cells:
        fail("no cells in the LEF files")
    return cells


# ============================================================================
# DEF: die, placed instances and net connections
# ============================================================================

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
NET_END = re.compile(r"(?:^|\s)\+|;")


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read DEF {path}: {error}")
    units = die = None
    components = {}
    ports = {}
    port = None
    nets = {}
    section = None
    counts = {}
    clock_nets = set()
    statement = net_name = None
    net_text = []
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", text)]
                    if len(values) != 4:
                        fail(f"{path}:{number}: only a rectangular die area is supported")
                    die = values
                elif text.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                    section = text.split()[0]
                    counts[section] = int(text.split()[1])
                continue
            if text.startswith("END " + section):
                if statement is not None:
                    fail(f"{path}:{number}: net {statement} has no end")
                section = None
                continue

            if section == "COMPONENTS":
                if not text.startswith("-"):
                    continue
                match = COMPONENT.match(text)
                if not match:
                    fail(f"{path}:{number}: unparsed component: {text[:100]}")
                name, cell, x, y, orient = match.groups()
                components[name] = (cell, int(x), int(y), orient)
                continue

            if section == "PINS":
                if text.startswith("-"):
                    port = text.split()[1]
                location = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if location and port is not None:
                    ports[port] = (int(location.group(1)), int(location.group(2)))
                continue

            # Connections end at the first property, the statement at the semicolon
            if statement is None:
                if not text.startswith("-"):
                    fail(f"{path}:{number}: unparsed net line: {text[:100]}")
                words = text.split(None, 2)
                if len(words) < 2:
                    fail(f"{path}:{number}: unparsed net: {text[:100]}")
                statement = net_name = words[1]
                net_text = []
                text = words[2] if len(words) > 2 else ""
            if net_name is not None:
                end = NET_END.search(text)
                net_text.append(text[:end.start()] if end else text)
                if end:
                    nets[net_name] = CONNECTION.findall(" ".join(net_text))
                    net_name = None
            if "USE CLOCK" in text:
                clock_nets.add(statement)
            if text.endswith(";"):
                statement = None

    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    for section in ("COMPONENTS", "NETS"):
        if section not in counts:
            fail(f"{path}: no {section} section")
    if not components:
        fail(f"{path}: no placed components")
    if not nets:
        fail(f"{path}: no nets")
    return units, die, components, ports, nets, clock_nets


# ============================================================================
# Pin positions
# ============================================================================

def placed_point(x, y, width, height, orient):
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    if orient == "W":
        return height - y, x
    if orient == "E":
        return y, width - x
    if orient == "FW":
        return y, x
    if orient == "FE":
        return height - y, width - x
    fail(f"unknown orientation {orient}")


def footprint(cell, orient):
    width, height = cell["size"]
    if orient in ("E", "W", "FE", "FW"):
        return height, width
    return width, height


class Placement:
    def __init__(self, units, components, ports, cells):
        self.units = units
        self.components = components
        self.ports = ports
        self.cells = cells

    def cell(self, instance):
        if instance not in self.components:
            fail(f"instance {instance} on a clock net is not in COMPONENTS")
        name = self.components[instance][0]
        if name not in self.cells or self.cells[name]["size"] is None:
            fail(f"cell {name} of {instance} is not in the LEF files")
        return self.cells[name]

    def box(self, instance):
        cell = self.cell(instance)
        _, x, y, orient = self.components[instance]
        width, height = footprint(cell, orient)
        return x / self.units, y / self.units, x / self.units + width, y / self.units + height

    # Standard cells use their centre. Macros use the pin shape, because
    # their clock pins sit on an edge far from the centre.
    def pin(self, instance, pin_name):
        if instance == "PIN":
            if pin_name not in self.ports:
                fail(f"port {pin_name} has no placement in PINS")
            return self.ports[pin_name][0] / self.units, self.ports[pin_name][1] / self.units
        cell = self.cell(instance)
        _, x, y, orient = self.components[instance]
        pin = cell["pins"].get(pin_name)
        if cell["block"] and pin and pin["rect"]:
            left, bottom, right, top = pin["rect"]
            px, py = placed_point((left + right) / 2, (bottom + top) / 2, *cell["size"], orient)
            return x / self.units + px, y / self.units + py
        width, height = footprint(cell, orient)
        return x / self.units + width / 2, y / self.units + height / 2


# ============================================================================
# Clock tree trace
# ============================================================================

def is_gate(cell_name):
    return cell_name.startswith("ICG")


def passes_clock(cell_name):
    return re.match(r"(BUF|INV|CKINV|HB\dx)", cell_name) is not None or is_gate(cell_name)


def trace(roots, components, nets, cells):
    drivers = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            drivers[(instance, pin)] = net

    # Each clock net as (net, driver, sinks, gate above it or None, port)
    tree = []
    pending = [(net, None, port) for port, net in roots]
    seen = set()
    while pending:
        net, gate, port = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = None
        sinks = []
        for instance, pin in nets[net]:
            if instance == "PIN":
                if pin == port:
                    driver = (instance, pin)
                continue
            cell_name = components.get(instance, (None,))[0]
            if cell_name is None:
                fail(f"instance {instance} on clock net {net} is not in COMPONENTS")
            cell = cells.get(cell_name)
            if cell is None:
                fail(f"cell {cell_name} of {instance} is not in the LEF files")
            if cell["pins"].get(pin, {}).get("direction") == "OUTPUT":
                driver = (instance, pin)
                continue
            sinks.append((instance, pin))
            if passes_clock(cell_name):
                below = instance if is_gate(cell_name) else gate
                for out_pin, properties in cell["pins"].items():
                    if properties["direction"] == "OUTPUT" and (instance, out_pin) in drivers:
                        pending.append((drivers[(instance, out_pin)], below, port))
        tree.append((net, driver, sinks, gate, port))
    return tree


# ============================================================================
# Canvas
# ============================================================================

class Canvas:
    def __init__(self, width, height, colour):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(colour) * (width * height))

    def dot(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            offset = 3 * (y * self.width + x)
            self.pixels[offset:offset + 3] = bytes(colour)

    def fill(self, left, top, right, bottom, colour):
        left, right = max(0, left), min(self.width - 1, right)
        top, bottom = max(0, top), min(self.height - 1, bottom)
        if left > right:
            return
        row = bytes(colour) * (right - left + 1)
        for y in range(top, bottom + 1):
            offset = 3 * (y * self.width + left)
            self.pixels[offset:offset + len(row)] = row

    def frame(self, left, top, right, bottom, colour, thickness=1):
        for step in range(thickness):
            self.fill(left + step, top + step, right - step, top + step, colour)
            self.fill(left + step, bottom - step, right - step, bottom - step, colour)
            self.fill(left + step, top + step, left + step, bottom - step, colour)
            self.fill(right - step, top + step, right - step, bottom - step, colour)

    def square(self, x, y, half, colour, edge=BLACK):
        self.fill(x - half, y - half, x + half, y + half, edge)
        self.fill(x - half + 1, y - half + 1, x + half - 1, y + half - 1, colour)

    def line(self, x0, y0, x1, y1, colour, thickness=1):
        dx, dy = abs(x1 - x0), -abs(y1 - y0)
        sx = 1 if x0 < x1 else -1
        sy = 1 if y0 < y1 else -1
        error = dx + dy
        while True:
            if thickness == 1:
                self.dot(x0, y0, colour)
            else:
                self.fill(x0, y0, x0 + thickness - 1, y0 + thickness - 1, colour)
            if x0 == x1 and y0 == y1:
                return
            double = 2 * error
            if double >= dy:
                error += dy
                x0 += sx
            if double <= dx:
                error += dx
                y0 += sy

    def text(self, x, y, string, colour, scale=2):
        for character in string:
            glyph = FONT.get(character) or FONT.get(character.upper(), FONT["?"])
            for row in range(len(glyph) // 2):
                bits = int(glyph[2 * row:2 * row + 2], 16)
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.fill(x + column * scale, y + row * scale,
                                  x + (column + 1) * scale - 1, y + (row + 1) * scale - 1, colour)
            x += 6 * scale
        return x

    def write_png(self, path):
        rows = bytearray()
        stride = 3 * self.width
        for y in range(self.height):
            rows.append(0)
            rows += self.pixels[y * stride:(y + 1) * stride]

        def chunk(kind, data):
            body = kind + data
            return len(data).to_bytes(4, "big") + body + zlib.crc32(body).to_bytes(4, "big")

        header = self.width.to_bytes(4, "big") + self.height.to_bytes(4, "big") + bytes([8, 2, 0, 0, 0])
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(bytes(rows), 6))
                         + chunk(b"IEND", b""))


# 5 x 7 glyphs, one hex byte per row, bit 4 is the left column; letters
# with a descender have two more rows below the baseline
FONT = {
    "A": "0E11111F111111", "B": "1E11111E11111E", "C": "0E11101010110E", "D": "1C12111111121C",
    "E": "1F10101E10101F", "F": "1F10101E101010", "G": "0E11101711110F", "H": "1111111F111111",
    "I": "0E04040404040E", "J": "0702020202120C", "K": "11121418141211", "L": "1010101010101F",
    "M": "111B1515111111", "N": "11111915131111", "O": "0E11111111110E", "P": "1E11111E101010",
    "Q": "0E11111115120D", "R": "1E11111E141211", "S": "0F10100E01011E", "T": "1F040404040404",
    "U": "1111111111110E", "V": "11111111110A04", "W": "1111111515150A", "X": "11110A040A1111",
    "Y": "1111110A040404", "Z": "1F01020408101F", "0": "0E11131519110E", "1": "040C040404040E",
    "2": "0E11010204081F", "3": "1F02040201110E", "4": "02060A121F0202", "5": "1F101E0101110E",
    "6": "0608101E11110E", "7": "1F010204080808", "8": "0E11110E11110E", "9": "0E11110F01020C",
    " ": "00000000000000", ".": "00000000000C0C", ",": "000000000C0408", "(": "02040808080402",
    ")": "08040202020408", "-": "0000001F000000", "_": "0000000000001F", "/": "00010204081000",
    ":": "000C0C000C0C00", "+": "0004041F040400", "=": "00001F001F0000", "?": "0E110102040004",
    "a": "00000E010F110F", "b": "1010161911111E", "c": "00000E1010110E", "d": "01010D1311110F",
    "e": "00000E111F100E", "f": "0609081C080808", "g": "00000F1111110F010E", "h": "10101619111111",
    "i": "04000C0404040E", "j": "02000602020202120C", "k": "10101214181412", "l": "0C04040404040E",
    "m": "00001A15151111", "n": "00001619111111", "o": "00000E1111110E", "p": "00001E1111111E1010",
    "q": "00000F1111110F0101", "r": "00001619101010", "s": "00000E100E011E", "t": "08081C08080906",
    "u": "0000111111130D", "v": "00001111110A04", "w": "0000111115150A", "x": "0000110A040A11",
    "y": "0000111111110F010E", "z": "00001F0204081F", "[": "0E08080808080E", "]": "0E02020202020E",
}


# ============================================================================
# Picture
# ============================================================================

def new_gate_names(gates, prefixes):
    found = []
    unmatched = []
    for prefix in prefixes:
        hits = [gate for gate in gates if gate.replace("\\", "").startswith(prefix + ".")]
        if not hits:
            unmatched.append(prefix)
        found += [(prefix, gate) for gate in hits]
    return found, unmatched


def main():
    parser = argparse.ArgumentParser(description="Draw the clock tree of a final DEF with the clock gates marked.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--new-gates", nargs="+", default=NEW_GATES,
                        help="hierarchical prefixes of the new gates, or a file holding one a line")
    parser.add_argument("--clock", default="clk", help="port of the main clock")
    parser.add_argument("--title", default=None)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # New gate prefixes
    prefixes = []
    for item in args.new_gates:
        if os.path.isfile(item):
            prefixes += [line.split("#")[0].strip() for line in open(item)]
        elif re.fullmatch(r"[A-Za-z_][\w.\[\]]*", item):
            prefixes.append(item)
        else:
            fail(f"new gate {item} is neither a file nor a hierarchical name")
    prefixes = [prefix for prefix in prefixes if prefix]
    if not prefixes:
        fail("the list of new gates is empty")

    cells = read_lefs(args.lef)
    units, die, components, ports, nets, clock_nets = read_def(args.def_path)
    place = Placement(units, components, ports, cells)

    # Clock ports: the main one and any other port on a USE CLOCK net
    roots = []
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN" and (pin == args.clock or net in clock_nets):
                roots.append((pin, net))
    if args.clock not in [port for port, _ in roots]:
        fail(f"{args.def_path}: no net connects to the port {args.clock}")
    others = sorted({port for port, _ in roots} - {args.clock})
    tree = trace(roots, components, nets, cells)

    # Instances of the tree by kind
    def cell_name(instance):
        return components[instance][0]

    gates = sorted({instance for _, _, sinks, _, _ in tree for instance, _ in sinks if is_gate(cell_name(instance))})
    if not gates:
        fail(f"{args.def_path}: no clock gate (ICG cell) in the clock tree")
    new_gates, unmatched = new_gate_names(gates, prefixes)

    taps = set()
    flops = []
    for _, driver, sinks, gate, port in tree:
        for instance, pin in sinks:
            if place.cell(instance)["block"]:
                if driver and driver[0] != "PIN":
                    taps.add(driver[0])
            elif not passes_clock(cell_name(instance)):
                flops.append((instance, pin, "other" if port != args.clock else "gated" if gate else "tree"))
    buffers = {"tree": set(), "gated": set(), "other": set()}
    for _, driver, _, gate, port in tree:
        if driver and driver[0] != "PIN" and not is_gate(cell_name(driver[0])) and driver[0] not in taps:
            buffers["other" if port != args.clock else "gated" if gate else "tree"].add(driver[0])

    # Scale from microns to pixels, y upwards on the die
    die_left, die_bottom, die_right, die_top = [value / units for value in die]
    scale = (WIDTH - 2 * MARGIN) / (die_right - die_left)
    die_height = int(round((die_top - die_bottom) * scale))
    legend = LEGEND + (22 * ((len(new_gates) + 1) // 2) + 6 if new_gates else 0)
    canvas = Canvas(WIDTH, 2 * MARGIN + die_height + legend, BACKGROUND)

    def pixel(point):
        return (MARGIN + int(round((point[0] - die_left) * scale)),
                MARGIN + die_height - int(round((point[1] - die_bottom) * scale)))

    # Die and macros
    canvas.fill(MARGIN, MARGIN, WIDTH - MARGIN, MARGIN + die_height, CORE)
    macros = [name for name, (cell, _, _, _) in components.items() if cells.get(cell, {}).get("block")]
    for name in macros:
        left, bottom, right, top = place.box(name)
        x0, y1 = pixel((left, bottom))
        x1, y0 = pixel((right, top))
        canvas.fill(x0, y0, x1, y1, MACRO)
        canvas.frame(x0, y0, x1, y1, MACRO_EDGE)
    canvas.frame(MARGIN, MARGIN, WIDTH - MARGIN, MARGIN + die_height, DIE_EDGE, 2)

    # Pale fans to the flops go first and the ungated tree last, to keep the
    # upper levels visible over the dense gated branches.
    colours = {"tree": (TREE, TREE_FAN), "gated": (GATED, GATED_FAN), "other": (OTHER, OTHER_FAN)}
    for fans in (True, False):
        for kind in ("other", "gated", "tree"):
            for _, driver, sinks, gate, port in tree:
                if driver is None or kind != ("other" if port != args.clock else "gated" if gate else "tree"):
                    continue
                start = pixel(place.pin(*driver))
                for instance, pin in sinks:
                    to_flop = not passes_clock(cell_name(instance)) and not place.cell(instance)["block"]
                    if to_flop == fans:
                        end = pixel(place.pin(instance, pin))
                        canvas.line(*start, *end, colours[kind][1] if fans else colours[kind][0], 1 if fans else 2)
    for instance, pin, _ in flops:
        canvas.dot(*pixel(place.pin(instance, pin)), FLOP)

    # Marks: taps, old gates, then new gates on top
    for instance in sorted(taps):
        canvas.square(*pixel(place.pin(instance, "A")), 5, MACRO_TAP)
    new_names = [gate for _, gate in new_gates]
    for instance in gates:
        if instance not in new_names:
            canvas.square(*pixel(place.pin(instance, "CLK")), 5, OLD_GATE)
    for instance in new_names:
        canvas.square(*pixel(place.pin(instance, "GCLK")), 8, NEW_GATE)

    # Clock ports
    for port in [args.clock] + others:
        x, y = pixel(place.pin("PIN", port))
        canvas.square(x, y, 6, BLACK)
        canvas.text(x + 10, y - 22 if y > MARGIN + die_height // 2 else y + 8, port, BLACK)

    # Numbers beside the new gates. Gates often sit side by side, and each
    # number takes the first place around its square that is still free.
    taken = [(x - 8, y - 8, x + 8, y + 8) for x, y in (pixel(place.pin(gate, "GCLK")) for gate in new_names)]
    for number, (_, instance) in enumerate(new_gates, 1):
        x, y = pixel(place.pin(instance, "GCLK"))
        label = str(number)
        width = 12 * len(label) + 2
        for left, top in ((x + 10, y - 8), (x - 10 - width, y - 8), (x + 10, y - 26), (x + 10, y + 10),
                          (x - 10 - width, y - 26), (x - 10 - width, y + 10), (x - width // 2, y - 28),
                          (x - width // 2, y + 12)):
            box = (left, top, left + width, top + 16)
            if not any(box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]
                       for other in taken):
                break
        taken.append(box)
        canvas.fill(*box, BACKGROUND)
        canvas.text(box[0] + 2, box[1] + 1, label, NEW_GATE)

    # Legend
    def flop_count(kind):
        return sum(1 for flop in flops if flop[2] == kind)

    entries = [
        (TREE, "line", f"{args.clock}, ungated: {len(buffers['tree'])} buffers, {flop_count('tree')} flops"),
        (GATED, "line", f"{args.clock} below a gate: {len(buffers['gated'])} buffers, {flop_count('gated')} flops"),
        (NEW_GATE, 8, f"new gates: {len(new_gates)}"),
        (OLD_GATE, 5, f"other gates: {len(gates) - len(new_gates)}"),
        (MACRO_TAP, 5, f"macro clock buffers: {len(taps)}"),
        (MACRO, 6, f"macros: {len(macros)}"),
    ]
    if others:
        entries.append((OTHER, "line", f"{' '.join(others)}: {len(buffers['other'])} buffers, {flop_count('other')} flops"))
    entries.append((FLOP, "dot", "flop clock pins, pale lines to them"))
    key_rows = (len(new_gates) + 1) // 2
    top = 2 * MARGIN + die_height
    title = args.title or f"clock tree of {args.def_path}"
    canvas.text(MARGIN, top, title[-95:], TEXT)
    for index, (colour, mark, label) in enumerate(entries):
        column, row = index % 2, index // 2
        x = MARGIN + 10 + column * (WIDTH // 2)
        y = top + 26 + row * 22
        if mark == "line":
            canvas.fill(x - 8, y + 5, x + 8, y + 8, colour)
        elif mark == "dot":
            canvas.fill(x - 1, y + 6, x + 1, y + 8, BLACK)
        else:
            canvas.square(x, y + 6, mark, colour, MACRO_EDGE if colour == MACRO else BLACK)
        canvas.text(x + 20, y, label, TEXT)
    top += 26 + 22 * ((len(entries) + 1) // 2) + 6
    for index, (prefix, _) in enumerate(new_gates):
        column, row = index // key_rows, index % key_rows
        x = MARGIN + 2 + column * (WIDTH // 2)
        y = top + row * 22
        canvas.text(canvas.text(x, y, f"{index + 1:>2}", NEW_GATE) + 12, y, prefix, TEXT)

    canvas.write_png(args.out)
    print(f"clock_picture: {len(tree)} clock nets from {' '.join([args.clock] + others)}")
    print(f"clock_picture: {len(gates)} gates ({len(new_gates)} new), {len(taps)} macro clock buffers, "
          f"{sum(len(group) for group in buffers.values())} other buffers "
          f"({len(buffers['tree'])} tree, {len(buffers['gated'])} below gates, {len(buffers['other'])} other clocks), "
          f"{len(flops)} flop pins")
    if unmatched:
        print(f"clock_picture: no gate for {len(unmatched)} of the new prefixes: {' '.join(unmatched)}")
    print(f"clock_picture: wrote {args.out} ({canvas.width} x {canvas.height})")


if __name__ == "__main__":
    main()
