#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import bisect
import fnmatch
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))

from layout_lib import Def, read_lef, read_lef_pin_edges, read_settings, tcl_list  # noqa: E402

# Edge normals and how each DEF orientation turns them
NORMALS = {"W": (-1, 0), "E": (1, 0), "S": (0, -1), "N": (0, 1)}
TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}
DEF_ORIENT = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S", "R90": "W", "R270": "E"}
EPS = 0.002


class Checker:

    def __init__(self, placed, swapped, lef_paths, settings, limits):
        self.design = Def(placed)
        self.swapped = Def(swapped) if swapped else self.design
        self.sizes, self.lef_pins, self.sites = read_lef(lef_paths)
        self.lef_paths = lef_paths
        self.settings = settings
        self.limits = limits
        self.results = []

    def record(self, rule, passed, text):
        self.results.append((rule, passed, text))

    # ------------------------------------------------------------------------
    # Geometry helpers
    # ------------------------------------------------------------------------

    def core(self, design):
        height = self.sites[self.settings["site_name"]][1]
        if not design.rows:
            return None
        x1 = min(row["x"] for row in design.rows)
        y1 = min(row["y"] for row in design.rows)
        x2 = max(row["x"] + row["count"] * row["step"] for row in design.rows)
        y2 = max(row["y"] for row in design.rows) + height
        return (x1, y1, x2, y2)

    def box(self, name, design=None):
        design = design or self.design
        component = design.components[name]
        width, height, _ = self.sizes[component["master"]]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    def macros(self, master):
        names = [name for name, component in self.design.components.items() if component["master"] == master]
        return sorted(names, key=natural_key)

    def is_block(self, master):
        return self.sizes.get(master, (0, 0, ""))[2].startswith("BLOCK")

    def is_tap(self, master):
        kind = self.sizes.get(master, (0, 0, ""))[2]
        return "WELLTAP" in kind or "ENDCAP" in kind or master == self.settings["tap_master"]

    # ------------------------------------------------------------------------
    # Outline and utilisation
    # ------------------------------------------------------------------------

    def check_outline(self):
        x1, y1, x2, y2 = self.design.die
        aspect = (x2 - x1) / (y2 - y1)
        target = float(self.settings["die_aspect"])
        self.record("die_aspect", abs(aspect - target) <= 0.01, f"die {x2 - x1:.2f} x {y2 - y1:.2f} um, aspect {aspect:.3f} (target {target})")

        unplaced = [name for name, component in self.design.components.items() if component["status"] == "UNPLACED"]
        self.record("placement", not unplaced, f"{len(unplaced)} unplaced instances" + (f", such as {unplaced[0]}" if unplaced else ""))

    def utilisation(self, design):
        core = self.core(design)
        if core is None:
            return None, 0.0, 0.0
        cells = macros = 0.0
        for component in design.components.values():
            master = component["master"]
            if master not in self.sizes:
                raise SystemExit(f"check_floorplan: no LEF for {master}")
            width, height, _ = self.sizes[master]
            if self.is_block(master):
                macros += width * height
            elif not self.is_tap(master):
                cells += width * height
        area = (core[2] - core[0]) * (core[3] - core[1])
        return (cells + macros) / area, cells, macros

    def check_utilisation(self):
        target = float(self.settings["util_target"])
        tolerance = float(self.settings["util_tolerance"])
        value, cells, macros = self.utilisation(self.swapped)
        if value is None:
            self.record("utilisation", False, "no rows, so no core area")
            return
        self.record("utilisation", abs(value - target) <= tolerance,
                    f"{100 * value:.2f}% of the core after the scan swap (cells {cells:.0f} um2, macros {macros:.0f} um2; "
                    f"target {100 * target:.0f} +- {100 * tolerance:.0f}%)")
        if self.swapped is not self.design:
            placed, cells, _ = self.utilisation(self.design)
            self.record("utilisation_placed", True, f"{100 * placed:.2f}% after placement (cells {cells:.0f} um2), for information")

    # ------------------------------------------------------------------------
    # Macros
    # ------------------------------------------------------------------------

    def pin_side(self, master, orient):
        path = next(p for p in self.lef_paths if master in Path(p).read_text(errors="replace"))
        sides = set()
        for edge in read_lef_pin_edges(path, master):
            vector = TURNS[orient](*NORMALS[edge])
            sides.update(side for side, normal in NORMALS.items() if normal == vector)
        return sides

    def check_macros(self):
        ram, rf = self.settings["ram_master"], self.settings["rf_master"]
        rams, rfs = self.macros(ram), self.macros(rf)
        self.record("macro_count", len(rams) == 8 and len(rfs) == 2, f"{len(rams)} x {ram}, {len(rfs)} x {rf}")
        if len(rams) != 8 or len(rfs) != 2:
            return
        die_x1, die_y1, die_x2, die_y2 = self.design.die
        middle = (die_x1 + die_x2) / 2
        faults = []

        # Sets: set 0 west, set 1 east, each two columns facing a channel
        for set_index, names in enumerate((rams[:4], rams[4:])):
            boxes = {name: self.box(name) for name in names}
            centres = [(box[0] + box[2]) / 2 for box in boxes.values()]
            if set_index == 0 and max(centres) >= middle:
                faults.append("set 0 reaches into the east half")
            if set_index == 1 and min(centres) <= middle:
                faults.append("set 1 reaches into the west half")
            columns = sorted({round(box[0], 2) for box in boxes.values()})
            if len(columns) != 2:
                faults.append(f"set {set_index} stands in {len(columns)} columns")
                continue
            for name, box in boxes.items():
                orient = self.design.components[name]["orient"]
                left = round(box[0], 2) == columns[0]
                want = DEF_ORIENT["MY"] if left else DEF_ORIENT["R0"]
                if orient != want:
                    faults.append(f"{name} is {orient}, wants {want}")
                facing = "E" if left else "W"
                if facing not in self.pin_side(ram, orient):
                    faults.append(f"{name} has its pins away from the channel")
            left_edge = max(box[2] for box in boxes.values() if round(box[0], 2) == columns[0])
            right_edge = min(box[0] for box in boxes.values() if round(box[0], 2) == columns[1])
            channel = right_edge - left_edge
            if channel < float(self.settings["min_channel"]) - EPS:
                faults.append(f"set {set_index} channel {channel:.2f} um, under {self.settings['min_channel']} um")

        # Regfiles on the north edge under the neighbour pins, pins to the logic
        core = self.core(self.design)
        nbr = [shape for name, pin in self.design.pins.items() if name.startswith("nbr_") for shape in pin["shapes"]]
        nbr_low = min((shape[1] for shape in nbr), default=die_x1)
        nbr_high = max((shape[3] for shape in nbr), default=die_x2)
        for name in rfs:
            box = self.box(name)
            orient = self.design.components[name]["orient"]
            if core and abs(box[3] - core[3]) > EPS:
                faults.append(f"{name} is not on the north edge of the core")
            if box[0] < nbr_low - EPS or box[2] > nbr_high + EPS:
                faults.append(f"{name} is not under the nbr_* pins")
            toward_centre = "E" if (box[0] + box[2]) / 2 < middle else "W"
            if not self.pin_side(rf, orient) & {"S", toward_centre}:
                faults.append(f"{name} has its pins away from the logic ({orient})")
        self.record("macro_orient", not faults, "; ".join(faults) or "sets, columns, orientation and pin sides as planned")

    def check_gaps(self):
        names = [name for name, component in self.design.components.items() if self.is_block(component["master"])]
        core = self.core(self.design)
        least = float(self.settings["min_row_gap"])
        faults = []
        boxes = {name: self.box(name) for name in names}

        def judge(gap, what):
            if EPS < gap < least - EPS:
                faults.append(f"{what}: {gap:.2f} um")

        for first in names:
            a = boxes[first]
            if core:
                judge(a[0] - core[0], f"{first} to the west edge")
                judge(core[2] - a[2], f"{first} to the east edge")
                judge(a[1] - core[1], f"{first} to the south edge")
                judge(core[3] - a[3], f"{first} to the north edge")
            for second in names:
                if second <= first:
                    continue
                b = boxes[second]
                if a[1] < b[3] and b[1] < a[3]:
                    judge(max(b[0] - a[2], a[0] - b[2]), f"{first} beside {second}")
                if a[0] < b[2] and b[0] < a[2]:
                    judge(max(b[1] - a[3], a[1] - b[3]), f"{first} above {second}")
        self.record("macro_gaps", not faults, "; ".join(faults[:6]) or f"every gap is 0 or at least {least} um")

        # Keep-out around each macro
        halo = float(self.settings["tap_halo"])
        intruders = []
        for name, component in self.design.components.items():
            if self.is_block(component["master"]) or component["x"] is None:
                continue
            cell = self.box(name)
            for macro, box in boxes.items():
                if (cell[0] < box[2] + halo - EPS and box[0] - halo + EPS < cell[2]
                        and cell[1] < box[3] + halo - EPS and box[1] - halo + EPS < cell[3]):
                    intruders.append(f"{name} in the keep-out of {macro}")
                    break
        self.record("keep_out", not intruders, f"{len(intruders)} cells within {halo} um of a macro" +
                    (f", such as {intruders[0]}" if intruders else ""))

    # ------------------------------------------------------------------------
    # M7 bands
    # ------------------------------------------------------------------------

    def check_bands(self):
        layer = self.settings["band_layer"]
        x1, y1, x2, y2 = self.design.die
        width = (x2 - x1) * float(self.settings["band_fraction"])
        bands = [(x1, y1, x1 + width, y2), (x2 - width, y1, x2, y2)]
        faults = []
        blockages = [box for name, box in self.design.blockages if name == layer]
        for band in bands:
            covered = any(box[0] <= band[0] + EPS and box[2] >= band[2] - 0.05 and box[1] <= band[1] + EPS
                          and box[3] >= band[3] - EPS for box in blockages)
            if not covered:
                faults.append(f"no {layer} obstruction over the band {band[0]:.1f} to {band[2]:.1f} um")

        def inside(box):
            return any(box[0] < band[2] - EPS and band[0] + EPS < box[2] for band in bands)

        shapes = []
        for net, shape_layer, *box in self.design.special_shapes + self.design.net_shapes:
            if shape_layer.startswith("VIA:"):
                if layer in self.design.via_layers(shape_layer[4:]) and inside((box[0], 0, box[2] + EPS, 0)):
                    shapes.append(f"via of {net}")
            elif shape_layer == layer and inside(box):
                shapes.append(f"wire of {net}")
        for name, pin in self.design.pins.items():
            for shape in pin["shapes"]:
                if shape[0] == layer and inside(shape[1:]):
                    shapes.append(f"pin {name}")
        if shapes:
            faults.append(f"{len(shapes)} shapes in the bands, such as {shapes[0]}")
        self.record("m7_bands", not faults, "; ".join(faults) or f"both {layer} bands ({width:.2f} um) obstructed and free of shapes")

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------

    def check_pins(self):
        x1, y1, x2, y2 = self.design.die
        width = x2 - x1
        middle = (x1 + x2) / 2
        span = float(self.settings["centre_span"]) * width / 2
        rules = [
            ("nbr_*", "north", lambda x: x < middle),
            ("org_*", "north", lambda x: x > middle),
            ("cmd_*", "west", None),
            ("res_*", "south", lambda x: abs(x - middle) <= span),
            ("clk", "south", lambda x: abs(x - middle) <= span),
            ("rst_n", "south", lambda x: abs(x - middle) <= span),
            ("ahb_*", "south", lambda x: x < middle - span),
            ("hclk", "south", lambda x: x < middle - span),
            ("hresetn", "south", lambda x: x < middle - span),
            ("scan_*", "east", None),
            ("test_mode", "east", None),
        ]
        faults = []
        for name, pin in sorted(self.design.pins.items()):
            if pin["use"] in ("POWER", "GROUND"):
                continue
            base = re.sub(r"\[\d+\]$", "", name)
            rule = next((rule for rule in rules if fnmatch.fnmatchcase(base, rule[0])), None)
            if rule is None:
                faults.append(f"{name} has no side")
                continue
            if not pin["shapes"]:
                faults.append(f"{name} has no shape")
                continue
            layer, px1, py1, px2, py2 = pin["shapes"][0]
            distances = {"west": px1 - x1, "east": x2 - px2, "south": py1 - y1, "north": y2 - py2}
            side = min(distances, key=distances.get)
            if distances[side] > EPS:
                faults.append(f"{name} is off the die edge")
            elif side != rule[1]:
                faults.append(f"{name} is on the {side} edge, wants {rule[1]}")
            elif rule[2] and not rule[2]((px1 + px2) / 2):
                faults.append(f"{name} is outside its part of the {side} edge")
        self.record("pin_sides", not faults, f"{len(faults)} misplaced pins" + (f", such as {faults[0]}" if faults else ""))

    # ------------------------------------------------------------------------
    # Routing layers
    # ------------------------------------------------------------------------

    def check_layers(self):
        faults = []
        routing = self.limits.get("routing", {})
        low, high = self.settings["signal_layers"].split("-")
        if routing.get("top_layer") and routing["top_layer"] != high:
            faults.append(f"flow routes signals to {high}, the limits say {routing['top_layer']}")
        if routing.get("top_supply_layer") and routing["top_supply_layer"] != self.settings["supply_pin_layer"]:
            faults.append(f"supply pins on {self.settings['supply_pin_layer']}, the limits say {routing['top_supply_layer']}")
        clock_low, clock_high = self.settings["clock_layers"].split("-")
        if layer_number(clock_high) > layer_number(high) or layer_number(clock_low) < layer_number(low):
            faults.append(f"clock layers {self.settings['clock_layers']} outside {self.settings['signal_layers']}")
        power_only = tcl_list(self.settings["power_only_layers"])
        for net, layer, *box in self.design.net_shapes:
            name = layer[4:] if layer.startswith("VIA:") else layer
            layers = self.design.via_layers(name) if layer.startswith("VIA:") else {name}
            if any(layer_number(item) > layer_number(high) for item in layers if item.startswith("M")):
                faults.append(f"signal net {net} uses {name}")
                break
        for name, pin in self.design.pins.items():
            for shape in pin["shapes"]:
                if pin["use"] in ("POWER", "GROUND"):
                    if shape[0] != self.settings["supply_pin_layer"]:
                        faults.append(f"supply pin {name} on {shape[0]}")
                elif shape[0] in power_only or layer_number(shape[0]) > layer_number(high):
                    faults.append(f"signal pin {name} on {shape[0]}")
        for net, layer, *box in self.design.special_shapes:
            if layer in power_only and net not in ("VDD", "VSS"):
                faults.append(f"net {net} on {layer}")
                break
        self.record("routing_layers", not faults, "; ".join(faults[:4]) or
                    f"signals {self.settings['signal_layers']}, clocks {self.settings['clock_layers']}, "
                    f"{' and '.join(power_only)} for power, supply pins on {self.settings['supply_pin_layer']}")

    # ------------------------------------------------------------------------
    # Taps
    # ------------------------------------------------------------------------

    def check_taps(self):
        core = self.core(self.design)
        if core is None:
            self.record("taps", False, "no rows")
            return
        height = self.sites[self.settings["site_name"]][1]
        reach = float(self.settings["tap_max_reach"])
        taps = defaultdict(list)
        cells = []
        for name, component in self.design.components.items():
            master = component["master"]
            if component["x"] is None or self.is_block(master):
                continue
            width = self.sizes[master][0]
            row = round((component["y"] - core[1]) / height)
            centre = component["x"] + width / 2
            if self.is_tap(master):
                taps[row].append(centre)
            else:
                cells.append((name, row, centre))
        for row in taps:
            taps[row].sort()

        def near(row, x):
            places = taps.get(row, [])
            index = bisect.bisect_left(places, x)
            return any(abs(places[i] - x) <= reach for i in (index - 1, index) if 0 <= i < len(places))

        far = [name for name, row, x in cells
               if not (near(row, x) or near(row - 1, x)) or not (near(row, x) or near(row + 1, x))]
        self.record("taps", not far, f"{len(far)} of {len(cells)} cells beyond {reach} um of a tap on a well"
                    + (f", such as {far[0]}" if far else ""))

    # ------------------------------------------------------------------------
    # Scan
    # ------------------------------------------------------------------------

    def check_scan(self):
        design = self.design
        loads = defaultdict(list)
        driver = {}
        pin_net = {}
        for net, connections in design.nets.items():
            for inst, pin in connections:
                pin_net[(inst, pin)] = net
                if inst == "PIN":
                    port = design.pins.get(pin, {})
                    if port.get("direction") == "INPUT":
                        driver[net] = ("PIN", pin)
                    else:
                        loads[net].append(("PIN", pin))
                    continue
                master = design.components.get(inst, {}).get("master")
                direction = self.lef_pins.get(master, {}).get(pin, "")
                if direction == "OUTPUT":
                    driver[net] = (inst, pin)
                else:
                    loads[net].append((inst, pin))

        def master_of(inst):
            return design.components.get(inst, {}).get("master", "")

        def pins_of(inst):
            return self.lef_pins.get(master_of(inst), {})

        def single_input(inst):
            inputs = [pin for pin, direction in pins_of(inst).items()
                      if direction == "INPUT" and pin not in ("VDD", "VSS")]
            return inputs[0] if len(inputs) == 1 else None

        def clock_root(net):
            for _ in range(64):
                source = driver.get(net)
                if source is None:
                    return None
                inst, pin = source
                if inst == "PIN":
                    return pin
                if pin == "GCLK":
                    net = pin_net.get((inst, "CLK"))
                    continue
                follow = single_input(inst)
                if follow is None:
                    return None
                net = pin_net.get((inst, follow))
            return None

        def data_source(net):
            for _ in range(16):
                source = driver.get(net)
                if source is None or source[0] == "PIN":
                    return source
                inst = source[0]
                if "SI" in pins_of(inst) or "GCLK" in pins_of(inst):
                    return ("FLOP", inst)
                follow = single_input(inst)
                if follow is None:
                    return ("LOGIC", inst)
                net = pin_net.get((inst, follow))
            return None

        def next_links(net):
            """Scan inputs and scan_out ports reached from a net through buffers and inverters."""
            found = []
            frontier = [net]
            seen = set()
            while frontier:
                current = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                for inst, pin in loads.get(current, []):
                    if inst == "PIN":
                        if pin.startswith("scan_out"):
                            found.append(("PIN", pin))
                    elif pin == "SI":
                        found.append((inst, pin))
                    elif single_input(inst) == pin and "SI" not in pins_of(inst):
                        outputs = [p for p, d in pins_of(inst).items() if d == "OUTPUT"]
                        if len(outputs) == 1 and (inst, outputs[0]) in pin_net:
                            frontier.append(pin_net[(inst, outputs[0])])
            return found

        scan_flops = {name for name, component in design.components.items() if "SI" in self.lef_pins.get(component["master"], {})}
        plain = [name for name, component in design.components.items()
                 if re.match(r"(DFF|DHL|DLL)", component["master"])]
        faults = []
        if plain:
            faults.append(f"{len(plain)} flops without scan, such as {plain[0]}")

        count = int(self.settings["scan_chains"])
        clock_plan = tcl_list(self.settings["scan_chain_clocks"])
        expected_clock = []
        for index in range(0, len(clock_plan), 2):
            expected_clock += [clock_plan[index]] * int(clock_plan[index + 1])
        chains = {}
        for index in range(count):
            net = pin_net.get(("PIN", f"scan_in[{index}]"))
            order = []
            visited = set()
            ending = None
            while net is not None:
                links = next_links(net)
                flops = [link for link in links if link[0] != "PIN"]
                ports = [link for link in links if link[0] == "PIN"]
                if len(flops) + len(ports) != 1:
                    ending = f"a fork or gap after {order[-1] if order else f'scan_in[{index}]'} ({len(flops)} flops, {len(ports)} ports)"
                    break
                if ports:
                    ending = ports[0][1]
                    break
                flop = flops[0][0]
                if flop in visited:
                    ending = f"a loop at {flop}"
                    break
                visited.add(flop)
                order.append(flop)
                net = pin_net.get((flop, "QN"))
            if ending != f"scan_out[{index}]":
                faults.append(f"chain {index} ends at {ending}")
            chains[index] = order

        covered = [flop for order in chains.values() for flop in order]
        if len(covered) != len(set(covered)):
            faults.append("a flop stands in two chains")
        missing = scan_flops - set(covered)
        if missing:
            faults.append(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")

        lengths = defaultdict(list)
        for index, order in chains.items():
            clocks = {clock_root(pin_net.get((flop, "CLK"))) for flop in order}
            if len(clocks) != 1:
                faults.append(f"chain {index} mixes clocks {sorted(map(str, clocks))}")
                continue
            clock = clocks.pop()
            if index < len(expected_clock) and clock != expected_clock[index]:
                faults.append(f"chain {index} runs on {clock}, planned on {expected_clock[index]}")
            lengths[clock].append(len(order))
            if order:
                last = order[-1]
                source = data_source(pin_net.get((last, "D")))
                if source and (source[0] == "PIN" or (source[0] == "FLOP" and clock_root(pin_net.get((source[1], "CLK"))) != clock)):
                    faults.append(f"chain {index} ends on the synchroniser stage {last}")
        for clock, values in lengths.items():
            if max(values) - min(values) > 1:
                faults.append(f"{clock} chains range from {min(values)} to {max(values)} flops")

        # Test enables of scan flops and clock gates
        enable_net = pin_net.get(("PIN", "scan_en"))
        fanout = int(self.settings["scan_fanout"])
        tree = set()
        frontier = [enable_net]
        while frontier:
            net = frontier.pop()
            if net is None or net in tree:
                continue
            tree.add(net)
            if len(loads[net]) > fanout:
                faults.append(f"scan_en tree net {net} drives {len(loads[net])} pins")
            for inst, pin in loads[net]:
                if inst != "PIN" and single_input(inst) == pin and "SI" not in pins_of(inst) and "GCLK" not in pins_of(inst):
                    outputs = [p for p, d in pins_of(inst).items() if d == "OUTPUT"]
                    frontier.append(pin_net.get((inst, outputs[0])) if outputs else None)
        gates = [name for name, component in design.components.items() if "GCLK" in self.lef_pins.get(component["master"], {})]
        loose = [name for name in sorted(scan_flops) + gates if pin_net.get((name, "SE")) not in tree]
        if loose:
            faults.append(f"{len(loose)} SE pins not on scan_en, such as {loose[0]}")

        # Buffers left behind by an earlier scan_en tree or tie
        spare_pattern = self.settings.get("spare_pattern")
        idle = []
        for name in design.components:
            if spare_pattern and fnmatch.fnmatchcase(name, spare_pattern):
                continue
            if single_input(name) is None:
                continue
            outputs = [pin for pin, direction in pins_of(name).items() if direction == "OUTPUT"]
            if outputs and all(not loads.get(pin_net.get((name, pin))) for pin in outputs):
                idle.append(name)
        if idle:
            faults.append(f"{len(idle)} buffers drive nothing, such as {idle[0]}")

        summary = ", ".join(f"{clock}: {len(values)} chains of {min(values)} to {max(values)}" for clock, values in lengths.items())
        self.record("scan_chains", not faults, "; ".join(faults[:5]) or
                    f"{len(chains)} chains, {summary}; {len(gates)} clock gates and every scan flop on scan_en")

    def run(self):
        self.check_outline()
        self.check_utilisation()
        self.check_macros()
        self.check_gaps()
        self.check_bands()
        self.check_pins()
        self.check_layers()
        self.check_taps()
        self.check_scan()
        return self.results


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def layer_number(name):
    match = re.match(r"M(\d+)$", name)
    return int(match.group(1)) if match else 99


def report(results, out):
    width = max(len(rule) for rule, _, _ in results)
    for rule, passed, text in results:
        line = f"{'PASS' if passed else 'FAIL'}  {rule:<{width}}  {text}"
        print(line)
        if out:
            out.write(line + "\n")


def main():
    parser = argparse.ArgumentParser(description="Hold the placed sgpm to its floorplan and scan targets.")
    parser.add_argument("--placed", help="DEF after detailed placement")
    parser.add_argument("--swapped", help="DEF after the scan swap, for the utilisation at the floorplan")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", default=str(ROOT / "flow" / "settings.tcl"))
    parser.add_argument("--limits", default=str(ROOT / "signoff" / "sgpm.limits.toml"))
    parser.add_argument("--report", help="file for the verdicts")
    parser.add_argument("--selftest", help="folder of a broken case: placed.def and the rules it must fail (expected_failures)")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    limits = tomllib.loads(Path(args.limits).read_text())

    if args.selftest:
        case = Path(args.selftest)
        expected = set((case / "expected_failures").read_text().split())
        results = Checker(case / "placed.def", None, args.lef, settings, limits).run()
        report(results, None)
        failed = {rule for rule, passed, _ in results if not passed}
        missed = expected - failed
        if missed or not failed:
            print(f"selftest: the broken case passed {', '.join(sorted(missed)) or 'every rule'}")
            return 1
        print(f"selftest: the broken case fails as expected ({', '.join(sorted(expected))})")
        return 0

    if not args.placed:
        parser.error("--placed is required")
    results = Checker(args.placed, args.swapped, args.lef, settings, limits).run()
    out = open(args.report, "w") if args.report else None
    report(results, out)
    if out:
        out.close()
    return 0 if all(passed for _, passed, _ in results) else 1


if __name__ == "__main__":
    sys.exit(main())
