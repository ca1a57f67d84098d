# ----------------------------------------------------------------------------
# layout_lib.py : shared readers for settings, LEF, DEF and netlists
# ----------------------------------------------------------------------------

import re
import subprocess
from pathlib import Path

FLOW_DIR = Path(__file__).resolve().parent


# ============================================================================
# Settings
# ============================================================================

def tcl_list(text):
    """Split a Tcl list of plain words and braced groups."""
    items = []
    depth = 0
    word = ""
    for char in text:
        if char == "{":
            if depth > 0:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth > 0:
                word += char
            elif depth == 0:
                items.append(word)
                word = ""
        elif char.isspace() and depth == 0:
            if word:
                items.append(word)
                word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


def read_settings(path=FLOW_DIR / "settings.tcl"):
    """Evaluate the settings file in tclsh and return its variables as strings."""
    script = (
        f"source {{{path}}}\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {[array exists $name] || [string match tcl* $name] || $name in {argv argv0 argc env auto_path errorCode errorInfo}} continue\n"
        "  puts \"$name\\x1f[string map {\\n { }} [set $name]]\"\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    values = {}
    for line in result.stdout.splitlines():
        if "\x1f" in line:
            name, value = line.split("\x1f", 1)
            values[name] = value
    return values


def setting_float(settings, name):
    return float(settings[name])


# ============================================================================
# LEF
# ============================================================================

def read_lef(paths):
    """Return (sizes, pins, sites): {macro: (width, height, class)}, {macro: {pin: direction}}, {site: (width, height)}."""
    sizes = {}
    pins = {}
    sites = {}
    for path in paths:
        name = None
        site = None
        pin = None
        width = height = 0.0
        kind = ""
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and name is None:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif site and words[0] == "END" and len(words) > 1 and words[1] == site:
                site = None
            elif words[0] == "MACRO":
                name = words[1]
                kind = ""
                pins[name] = {}
            elif name and words[0] == "CLASS" and pin is None:
                kind = " ".join(words[1:]).rstrip(" ;")
                if name in sizes:
                    sizes[name] = (sizes[name][0], sizes[name][1], kind)
            elif name and words[0] == "SIZE":
                width, height = float(words[1]), float(words[3])
                sizes[name] = (width, height, kind)
            elif name and words[0] == "PIN":
                pin = words[1]
                pins[name][pin] = ""
            elif name and pin and words[0] == "DIRECTION":
                pins[name][pin] = words[1].rstrip(";")
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return sizes, pins, sites


def read_lef_sizes(paths):
    """Return {macro: (width, height, class)} for every MACRO in the files."""
    return read_lef(paths)[0]


def read_lef_pin_edges(path, macro):
    """Return the set of edges (W, E, S, N) on which the macro's signal pins lie, in R0."""
    text = Path(path).read_text(errors="replace")
    body = text[text.index(f"MACRO {macro}"):]
    body = body[:body.index(f"END {macro}")]
    width, height = None, None
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    width, height = float(match.group(1)), float(match.group(2))
    edges = set()
    for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
        if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
            continue
        for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2)):
            x1, y1, x2, y2 = (float(v) for v in rect.groups())
            if x1 <= 0.001:
                edges.add("W")
            elif x2 >= width - 0.001:
                edges.add("E")
            elif y1 <= 0.001:
                edges.add("S")
            elif y2 >= height - 0.001:
                edges.add("N")
    return edges


# ============================================================================
# Verilog netlist
# ============================================================================

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


def read_netlist(path, top):
    """Return (ports, instances) of the top module: ports as [(name, dir, width)], instances as {name: master}."""
    text = Path(path).read_text()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise ValueError(f"module {top} not found in {path}")
    body = text[start.start():]
    body = body[:re.search(r"^\s*endmodule", body, re.M).start()]
    body = re.sub(r"/\*.*?\*/", "", body, flags=re.S)
    body = re.sub(r"//[^\n]*", "", body)
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body, re.M):
        direction = match.group(1)
        width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
        for name in match.group(5).split(","):
            ports.append((name.strip(), direction, width))
    instances = {}
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        master, name = match.group(1), match.group(2)
        if master in KEYWORDS:
            continue
        instances[name.lstrip("\\")] = master
    return ports, instances


def port_bits(ports):
    """Expand bus ports to bit names, lowest bit first."""
    bits = []
    for name, direction, width in ports:
        if width == 1:
            bits.append((name, direction))
        else:
            bits.extend((f"{name}[{index}]", direction) for index in range(width))
    return bits


# ============================================================================
# DEF
# ============================================================================

class Def:
    """The parts of a DEF file that the layout checks read."""

    def __init__(self, path):
        self.path = path
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special_shapes = []
        self.net_shapes = []
        self.nets = {}
        self.vias = {}
        self._parse(Path(path).read_text())

    def _parse(self, text):
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        if units:
            self.units = int(units.group(1))
        scale = float(self.units)
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if die:
            self.die = tuple(int(v) / scale for v in die.groups())
        for row in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            self.rows.append({
                "site": row.group(2),
                "x": int(row.group(3)) / scale,
                "y": int(row.group(4)) / scale,
                "count": int(row.group(6)),
                "step": int(row.group(8)) / scale,
            })
        self._vias(self._section(text, "VIAS"))
        self._components(self._section(text, "COMPONENTS"), scale)
        self._pins(self._section(text, "PINS"), scale)
        self._blockages(self._section(text, "BLOCKAGES"), scale)
        self._wires(self._section(text, "SPECIALNETS"), scale, self.special_shapes, special=True)
        self._nets(self._section(text, "NETS"), scale)

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}", text, re.M | re.S)
        return match.group(1) if match else ""

    def _vias(self, body):
        for entry in body.split(";"):
            match = re.search(r"-\s+(\S+)", entry)
            if not match:
                continue
            layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
            if layers:
                self.vias[match.group(1)] = set(layers.groups())
            else:
                self.vias[match.group(1)] = set(re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)", entry))

    def via_layers(self, name):
        """Layers of a via, from the DEF's own vias or from the technology via's name."""
        if name in self.vias:
            return self.vias[name]
        match = re.match(r"VIA(\d)(\d)", name, re.I)
        if match:
            return {f"M{match.group(1)}", f"M{match.group(2)}"}
        return set()

    def _components(self, body, scale):
        for entry in body.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
            self.components[name] = {
                "master": match.group(2),
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / scale if place else None,
                "y": int(place.group(3)) / scale if place else None,
                "orient": place.group(4) if place else None,
            }

    def _pins(self, body, scale):
        for entry in body.split(";\n"):
            match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            use = re.search(r"\+\s+USE\s+(\S+)", entry)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
            shapes = []
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
            for layer in re.finditer(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                if not place:
                    continue
                offset_x, offset_y = int(place.group(2)), int(place.group(3))
                x1, y1, x2, y2 = (int(v) for v in layer.groups()[1:])
                orient = place.group(4)
                if orient in ("N", "FN"):
                    box = (x1, y1, x2, y2)
                elif orient in ("S", "FS"):
                    box = (-x2, -y2, -x1, -y1)
                elif orient in ("E", "FE"):
                    box = (y1, -x2, y2, -x1)
                else:
                    box = (-y2, x1, -y1, x2)
                shapes.append((layer.group(1), (box[0] + offset_x) / scale, (box[1] + offset_y) / scale,
                               (box[2] + offset_x) / scale, (box[3] + offset_y) / scale))
            self.pins.setdefault(name, {"net": match.group(2), "use": use.group(1) if use else "SIGNAL",
                                        "direction": direction.group(1) if direction else "",
                                        "shapes": []})
            self.pins[name]["shapes"].extend(shapes)

    def _blockages(self, body, scale):
        for entry in body.split(";"):
            layer = re.search(r"-\s+LAYER\s+(\S+)", entry)
            for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                box = tuple(int(v) / scale for v in rect.groups())
                self.blockages.append((layer.group(1) if layer else "PLACEMENT", box))

    def _wires(self, body, scale, shapes, special):
        for entry in body.split(";\n"):
            net = re.search(r"-\s+(\S+)", entry)
            if not net:
                continue
            name = net.group(1).replace("\\", "")
            entry = re.sub(r"\+\s+(?:SHAPE|MASK|STYLE)\s+\S+", " ", entry)
            for segment in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|\bNEW\b", entry)[1:]:
                self._segment(name, segment.split("+")[0], scale, shapes, special)

    @staticmethod
    def _segment(net, segment, scale, shapes, special):
        words = segment.split()
        if not words:
            return
        layer = words[0]
        width = 0.0
        index = 1
        if special and index < len(words) and re.fullmatch(r"\d+", words[index]):
            width = int(words[index]) / scale
            index += 1
        points = []
        text = " ".join(words[index:])
        for point in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", text):
            points.append(point.groups())
        via = re.search(r"\)\s+([A-Za-z_]\S*)\s*$", text)
        previous = None
        for raw_x, raw_y in points:
            x = int(raw_x) / scale if raw_x != "*" else previous[0]
            y = int(raw_y) / scale if raw_y != "*" else previous[1]
            if previous is not None:
                half = width / 2
                along = 0.0 if special else half
                if y == previous[1]:
                    box = (min(previous[0], x) - along, y - half, max(previous[0], x) + along, y + half)
                else:
                    box = (x - half, min(previous[1], y) - along, x + half, max(previous[1], y) + along)
                shapes.append((net, layer, *box))
            previous = (x, y)
        if via and previous is not None:
            shapes.append((net, "VIA:" + via.group(1), previous[0], previous[1], previous[0], previous[1]))
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if rect:
            box = [int(v) / scale for v in rect.groups()]
            shapes.append((net, layer, *box))

    def _nets(self, body, scale):
        for entry in body.split(";\n"):
            net = re.search(r"-\s+(\S+)", entry)
            if not net:
                continue
            name = net.group(1).replace("\\", "")
            head = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|USE|SOURCE|WEIGHT)", entry)[0]
            connections = []
            for pin in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                connections.append((pin.group(1).replace("\\", ""), pin.group(2).replace("\\", "")))
            self.nets[name] = connections
            if "ROUTED" in entry or "FIXED" in entry:
                self._wires(entry, scale, self.net_shapes, special=False)
