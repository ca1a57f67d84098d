#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : floorplan and scan rules of the compact derivative
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import importlib.util
import re
import sys
import tempfile
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))

from layout_lib import Def, read_settings  # noqa: E402

# Release 1.0's checker shares this file's name, so it is loaded by path
spec = importlib.util.spec_from_file_location("floorplan_base", ROOT / "scripts" / "check_floorplan.py")
base = importlib.util.module_from_spec(spec)
spec.loader.exec_module(base)
Checker, DEF_ORIENT, EPS = base.Checker, base.DEF_ORIENT, base.EPS

EDGES = ("north", "east", "south", "west")


# ============================================================================
# Pins along the edges
# ============================================================================

def pin_places(design):
    """Edge and position along it of every signal pin, and the pins off any edge."""
    x1, y1, x2, y2 = design.die
    places = {}
    stray = []
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        _, px1, py1, px2, py2 = pin["shapes"][0]
        distances = {"west": px1 - x1, "east": x2 - px2, "south": py1 - y1, "north": y2 - py2}
        side = min(distances, key=distances.get)
        if distances[side] > EPS:
            stray.append(name)
            continue
        along = (px1 + px2) / 2 if side in ("north", "south") else (py1 + py2) / 2
        places[name] = (side, along)
    return places, stray


def edge_order(places):
    order = {side: [] for side in EDGES}
    for name, (side, along) in sorted(places.items(), key=lambda item: item[1][1]):
        order[side].append(name)
    return order


def reference_pins(path):
    """Outline and pins of a DEF, without reading its components or wiring."""
    text = Path(path).read_text()
    design = Def.__new__(Def)
    design.path = path
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    design.units = int(units.group(1)) if units else 1000
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise SystemExit(f"check_floorplan: no DIEAREA in {path}")
    design.die = tuple(int(value) / design.units for value in die.groups())
    design.pins = {}
    design._pins(Def._section(text, "PINS"), float(design.units))
    if not design.pins:
        raise SystemExit(f"check_floorplan: no PINS in {path}")
    return design


# ============================================================================
# Rules the derivative changes
# ============================================================================

class CompactChecker(Checker):

    def __init__(self, placed, swapped, lef_paths, settings, limits, reference):
        super().__init__(placed, swapped, lef_paths, settings, limits)
        self.reference = reference

    def bands(self):
        x1, _, x2, _ = self.design.die
        width = (x2 - x1) * float(self.settings["band_fraction"])
        return x1 + width, x2 - width

    def regfiles(self):
        return self.macros(self.settings["rf_master"])

    def check_macros(self):
        ram, rf = self.settings["ram_master"], self.settings["rf_master"]
        rams, rfs = self.macros(ram), self.regfiles()
        self.record("macro_count", len(rams) == 8 and len(rfs) == 2, f"{len(rams)} x {ram}, {len(rfs)} x {rf}")
        if len(rams) != 8 or len(rfs) != 2:
            return
        core = self.core(self.design)
        band_west, band_east = self.bands()
        middle = sum(self.design.die[0::2]) / 2
        faults = []

        # Groups flush with the south edge, outer columns under the bands
        for group, names in enumerate((rams[:4], rams[4:])):
            boxes = {name: self.box(name) for name in names}
            centres = [(box[0] + box[2]) / 2 for box in boxes.values()]
            if group == 0 and max(centres) >= middle:
                faults.append("group 0 reaches into the east half")
            if group == 1 and min(centres) <= middle:
                faults.append("group 1 reaches into the west half")
            columns = sorted({round(box[0], 2) for box in boxes.values()})
            if len(columns) != 2:
                faults.append(f"group {group} stands in {len(columns)} columns")
                continue
            if core and abs(min(box[1] for box in boxes.values()) - core[1]) > EPS:
                faults.append(f"group {group} is off the south edge of the core")
            outer = [box for box in boxes.values() if round(box[0], 2) == columns[group]]
            if group == 0 and any(box[0] >= band_west - EPS for box in outer):
                faults.append("group 0 has its outer column outside the west band")
            if group == 1 and any(box[2] <= band_east + EPS for box in outer):
                faults.append("group 1 has its outer column outside the east band")

            for name, box in boxes.items():
                orient = self.design.components[name]["orient"]
                west = round(box[0], 2) == columns[0]
                want = DEF_ORIENT["MY"] if west else DEF_ORIENT["R0"]
                if orient != want:
                    faults.append(f"{name} is {orient}, wants {want}")
                if ("E" if west else "W") not in self.pin_side(ram, orient):
                    faults.append(f"{name} has its pins away from the channel")
            west_edge = max(box[2] for box in boxes.values() if round(box[0], 2) == columns[0])
            east_edge = min(box[0] for box in boxes.values() if round(box[0], 2) == columns[1])
            if east_edge - west_edge < float(self.settings["min_channel"]) - EPS:
                faults.append(f"group {group} channel {east_edge - west_edge:.2f} um, under {self.settings['min_channel']} um")
        self.record("macro_orient", not faults, "; ".join(faults) or
                    "groups on the south edge, outer columns under the bands, west columns MY and east R0 facing their channels")

    def check_regfiles(self):
        rf = self.settings["rf_master"]
        rfs = self.regfiles()
        if len(rfs) != 2:
            self.record("regfiles", False, f"{len(rfs)} x {rf}, 2 expected")
            return
        core = self.core(self.design)
        ram_spans = [(self.box(name)[0], self.box(name)[2]) for name in self.macros(self.settings["ram_master"])]
        nbr = [(pin["shapes"][0][1] + pin["shapes"][0][3]) / 2 for name, pin in self.design.pins.items()
               if name.startswith("nbr_") and pin["shapes"]]
        faults = []
        for name in rfs:
            box = self.box(name)
            orient = self.design.components[name]["orient"]
            if core is None or abs(box[3] - core[3]) > EPS:
                faults.append(f"{name} is not on the north edge of the core")
            under = [span for span in ram_spans if span[0] < box[2] - EPS and box[0] + EPS < span[1]]
            if under:
                faults.append(f"{name} stands over the RAM column at {under[0][0]:.3f} um")
            if orient != DEF_ORIENT[self.settings["rf_orient"]] or "E" not in self.pin_side(rf, orient):
                faults.append(f"{name} is {orient} with its pins off the east side")
            if not nbr or min(nbr) > box[0] + EPS:
                faults.append(f"{name} is not under the nbr_* pins")
        spans = ", ".join(f"{self.box(name)[0]:.3f} to {self.box(name)[2]:.3f}" for name in rfs)
        self.record("regfiles", not faults, "; ".join(faults) or
                    f"on the north edge of the core at x {spans} um, off the RAM columns, pins east")

    def check_pins(self):
        x1, y1, x2, y2 = self.design.die
        middle = (x1 + x2) / 2
        span = float(self.settings["centre_span"]) * (x2 - x1) / 2
        band_west, band_east = self.bands()
        rf_east = max(self.box(name)[2] for name in self.regfiles()) if self.regfiles() else middle
        rules = [
            ("nbr_*", "north", lambda x: band_west <= x <= rf_east),
            ("org_*", "north", lambda x: rf_east <= x <= band_east),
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
        places, stray = pin_places(self.design)
        ours, _ = pin_places(self.reference)
        faults = [f"{name} is off the die edge" for name in sorted(stray)]
        for name, (side, along) in sorted(places.items()):
            base = re.sub(r"\[\d+\]$", "", name)
            rule = next((rule for rule in rules if fnmatch.fnmatchcase(base, rule[0])), None)
            if rule is None:
                faults.append(f"{name} has no side")
            elif side != rule[1]:
                faults.append(f"{name} is on the {side} edge, wants {rule[1]}")
            elif name in ours and ours[name][0] != side:
                faults.append(f"{name} is on the {side} edge, release 1.5 has it on the {ours[name][0]} edge")
            elif rule[2] and not rule[2](along):
                faults.append(f"{name} is outside its part of the {side} edge ({along:.3f} um)")
        self.record("pin_sides", not faults, f"{len(faults)} misplaced pins" + (f", such as {faults[0]}" if faults else
                    f"; nbr_* from {band_west:.3f} to {rf_east:.3f} um, org_* from there to {band_east:.3f} um"))

    def check_pin_order(self):
        places, _ = pin_places(self.design)
        ours, _ = pin_places(self.reference)
        faults = []
        missing = sorted(set(ours) - set(places))
        extra = sorted(set(places) - set(ours))
        if missing:
            faults.append(f"{len(missing)} pins of release 1.5 missing, such as {missing[0]}")
        if extra:
            faults.append(f"{len(extra)} pins not in release 1.5, such as {extra[0]}")
        order, wanted = edge_order(places), edge_order(ours)
        for side in EDGES:
            if order[side] == wanted[side]:
                continue
            index = next((i for i, (a, b) in enumerate(zip(order[side], wanted[side])) if a != b),
                         min(len(order[side]), len(wanted[side])))
            have = order[side][index] if index < len(order[side]) else "the end"
            want = wanted[side][index] if index < len(wanted[side]) else "the end"
            faults.append(f"{side} edge differs at place {index}: {have}, release 1.5 has {want}")
        counts = ", ".join(f"{side} {len(order[side])}" for side in EDGES)
        self.record("pin_order", not faults, "; ".join(faults[:4]) or
                    f"sides and order along each edge as in release 1.5 ({counts})")

    def run(self):
        self.check_outline()
        self.check_utilisation()
        self.check_macros()
        self.check_regfiles()
        self.check_gaps()
        self.check_bands()
        self.check_pins()
        self.check_pin_order()
        self.check_layers()
        self.check_taps()
        self.check_scan()
        return self.results


# ============================================================================
# Planted faults
# ============================================================================

def pin_entry(text, name):
    pattern = rf"(- {re.escape(name)} \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) \w+ ;)"
    match = re.search(pattern, text, re.S)
    if not match:
        raise SystemExit(f"check_floorplan: self-test found no pin {name}")
    return match


def move_pin(text, name, x=None, y=None):
    match = pin_entry(text, name)
    new_x = match.group(2) if x is None else str(x)
    new_y = match.group(3) if y is None else str(y)
    return text[:match.start()] + f"{match.group(1)}{new_x} {new_y}{match.group(4)}" + text[match.end():]


def swap_pins(text, first, second):
    a, b = pin_entry(text, first), pin_entry(text, second)
    text = move_pin(text, first, b.group(2), b.group(3))
    return move_pin(text, second, a.group(2), a.group(3))


def place_component(text, name, orient=None, x=None):
    escaped = re.escape(name.replace("[", "\\[").replace("]", "\\]"))
    pattern = rf"(- {escaped} \S+ \+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \) )(\w+)( ;)"
    match = re.search(pattern, text)
    if not match:
        raise SystemExit(f"check_floorplan: self-test found no component {name}")
    new_x = match.group(2) if x is None else str(x)
    new_orient = match.group(4) if orient is None else orient
    return text[:match.start()] + f"{match.group(1)}{new_x}{match.group(3)}{new_orient}{match.group(5)}" + text[match.end():]


def last_org_x(text):
    return max(int(pin_entry(text, name).group(2)) for name in re.findall(r"- (org_\S+) \+ NET", text))


def west_die_x(text):
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    return int(die.group(3)) - 200


FAULTS = [
    ("two org pins swapped", ["pin_order"],
     lambda text: swap_pins(text, "org_data[0]", "org_data[1]")),
    ("nbr_valid moved east of the org pins", ["pin_sides", "pin_order"],
     lambda text: move_pin(text, "nbr_valid", x=last_org_x(text) + 384)),
    ("cmd_valid moved to the east edge", ["pin_sides", "pin_order"],
     lambda text: move_pin(text, "cmd_valid", x=west_die_x(text))),
    ("a regfile flipped to R0", ["regfiles"],
     lambda text: place_component(text, "u_nbr_store.u_rf_low.u_macro", orient="N")),
    ("a regfile moved over a RAM column", ["regfiles"],
     lambda text: place_component(text, "u_nbr_store.u_rf_high.u_macro", x=60000)),
    ("a west-column RAM flipped to R0", ["macro_orient"],
     lambda text: place_component(text, "u_pbuf.g_set[1].u_group.g_macro[0].u_ram.u_macro", orient="N")),
    ("the east M7 band unobstructed", ["m7_bands"],
     lambda text: re.sub(r"^\s*- LAYER M7 RECT \( \d+ 0 \) \( \d+ \d+ \) ;\n(?=END BLOCKAGES)", "", text, flags=re.M)),
]


def selftest(args, settings, limits, reference):
    text = Path(args.placed).read_text()
    results = CompactChecker(args.placed, args.swapped, args.lef, settings, limits, reference).run()
    failed = [rule for rule, passed, _ in results if not passed]
    if failed:
        base.report(results, None)
        print(f"FAIL  self-test: the unbroken layout already fails {', '.join(failed)}")
        return 1

    missed = 0
    with tempfile.TemporaryDirectory() as scratch:
        for title, expected, plant in FAULTS:
            broken = plant(text)
            if broken == text:
                print(f"FAIL  self-test: {title} changed nothing in the DEF")
                missed += 1
                continue
            path = Path(scratch) / "placed.def"
            path.write_text(broken)
            results = CompactChecker(path, args.swapped, args.lef, settings, limits, reference).run()
            lines = {rule: detail for rule, passed, detail in results if not passed}
            absent = [rule for rule in expected if rule not in lines]
            for rule in expected:
                if rule in lines:
                    print(f"      {title}: FAIL  {rule}  {lines[rule]}")
            if absent:
                print(f"FAIL  self-test: {title} passed {', '.join(absent)}")
                missed += 1
            else:
                print(f"PASS  self-test: {title} fails {', '.join(expected)}")
    return 1 if missed else 0


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Hold the placed compact derivative to its floorplan and scan targets.")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--swapped", help="DEF after the scan swap, for the utilisation at the floorplan")
    parser.add_argument("--reference", required=True, help="final DEF of release 1.5, for the pin sides and order")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--report", help="file for the verdicts")
    parser.add_argument("--selftest", action="store_true", help="plant each fault in a copy of the DEF and expect it to fail")
    args = parser.parse_args()

    for path in [args.placed, args.reference, args.settings, args.limits] + ([args.swapped] if args.swapped else []):
        if not Path(path).is_file():
            print(f"FAIL  inputs  no file {path}")
            return 1
    settings = read_settings(args.settings)
    limits = tomllib.loads(Path(args.limits).read_text())
    reference = reference_pins(args.reference)

    if args.selftest:
        return selftest(args, settings, limits, reference)

    results = CompactChecker(args.placed, args.swapped, args.lef, settings, limits, reference).run()
    with open(args.report, "w") if args.report else open("/dev/null", "w") as out:
        base.report(results, out)
    return 0 if all(passed for _, passed, _ in results) else 1


if __name__ == "__main__":
    sys.exit(main())
