#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : floorplan and scan rules of the deep-memory derivative
# ----------------------------------------------------------------------------

import argparse
import importlib.util
import re
import sys
import tempfile
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))

from layout_lib import read_settings  # noqa: E402

# The compact derivative's checker shares this file's name, so it is loaded
# by path, and brings release 1.0's with it
spec = importlib.util.spec_from_file_location("floorplan_compact", ROOT / "compact" / "check_floorplan.py")
compact = importlib.util.module_from_spec(spec)
spec.loader.exec_module(compact)
base, DEF_ORIENT, EPS = compact.base, compact.DEF_ORIENT, compact.EPS
move_pin, swap_pins, place_component = compact.move_pin, compact.swap_pins, compact.place_component
last_org_x, west_die_x, reference_pins = compact.last_org_x, compact.west_die_x, compact.reference_pins

RAMS = ("u_pbuf.g_set[0].u_ram.u_macro", "u_pbuf.g_set[1].u_ram.u_macro")


# ============================================================================
# Rules the derivative changes
# ============================================================================

class DeepChecker(compact.CompactChecker):

    def record(self, rule, passed, text):
        super().record(rule, passed, text.replace("release 1.5", "release 2.1"))

    def check_macros(self):
        ram, rf = self.settings["ram_master"], self.settings["rf_master"]
        rams, rfs = self.macros(ram), self.regfiles()
        self.record("macro_count", len(rams) == 2 and len(rfs) == 2, f"{len(rams)} x {ram}, {len(rfs)} x {rf}")
        if sorted(rams) != sorted(RAMS) or len(rfs) != 2:
            if len(rams) == 2:
                self.record("macro_orient", False, f"RAMs {', '.join(rams)}, expected {', '.join(RAMS)}")
            return
        core = self.core(self.design)
        band_west, band_east = self.bands()
        faults = []

        # Set A at the west edge mirrored, set B at the east edge in R0, each
        # flush with its side of the core, under its band, pins to the core
        for name, west in ((RAMS[0], True), (RAMS[1], False)):
            box = self.box(name)
            orient = self.design.components[name]["orient"]
            want = DEF_ORIENT["MY"] if west else DEF_ORIENT["R0"]
            if orient != want:
                faults.append(f"{name} is {orient}, wants {want}")
            if ("E" if west else "W") not in self.pin_side(ram, orient):
                faults.append(f"{name} has its pins away from the core")
            if core and west and abs(box[0] - core[0]) > EPS:
                faults.append(f"{name} is off the west edge of the core ({box[0]:.3f} um)")
            if core and not west and abs(box[2] - core[2]) > EPS:
                faults.append(f"{name} is off the east edge of the core ({box[2]:.3f} um)")
            centre = (box[0] + box[2]) / 2
            if (west and centre >= band_west) or (not west and centre <= band_east):
                faults.append(f"{name} is not under its M7 band")
        self.record("macro_orient", not faults, "; ".join(faults) or
                    "set A flush west (MY) and set B flush east (R0), under the bands, pins facing the core")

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
        want = DEF_ORIENT[self.settings["rf_orient"]]
        faults = []
        for name in rfs:
            box = self.box(name)
            orient = self.design.components[name]["orient"]
            if core is None or abs(box[3] - core[3]) > EPS:
                faults.append(f"{name} is not on the north edge of the core")
            under = [span for span in ram_spans if span[0] < box[2] - EPS and box[0] + EPS < span[1]]
            if under:
                faults.append(f"{name} stands over the RAM at {under[0][0]:.3f} um")
            if orient != want:
                faults.append(f"{name} is {orient}, wants {want}")
            if not nbr or min(nbr) > box[2] + EPS or max(nbr) < box[0] - EPS:
                faults.append(f"{name} is not under the nbr_* pins")
        spans = ", ".join(f"{self.box(name)[0]:.3f} to {self.box(name)[2]:.3f}" for name in rfs)
        self.record("regfiles", not faults, "; ".join(faults) or
                    f"on the north edge of the core at x {spans} um, off the RAMs, under the nbr_* pins")


# ============================================================================
# Planted faults
# ============================================================================

def east_core_x(text):
    return west_die_x(text) - 33250


FAULTS = [
    ("two org pins swapped", ["pin_order"],
     lambda text: swap_pins(text, "org_data[0]", "org_data[1]")),
    ("nbr_valid moved east of the org pins", ["pin_sides", "pin_order"],
     lambda text: move_pin(text, "nbr_valid", x=last_org_x(text) + 384)),
    ("cmd_valid moved to the east edge", ["pin_sides", "pin_order"],
     lambda text: move_pin(text, "cmd_valid", x=west_die_x(text))),
    ("a regfile flipped", ["regfiles"],
     lambda text: place_component(text, "u_nbr_store.u_rf_low.u_macro", orient="FS")),
    ("the west RAM in R0", ["macro_orient"],
     lambda text: place_component(text, RAMS[0], orient="N")),
    ("the east RAM moved off the east edge", ["macro_orient"],
     lambda text: place_component(text, RAMS[1], x=east_core_x(text) - 10000)),
    ("the east M7 band unobstructed", ["m7_bands"],
     lambda text: re.sub(r"^\s*- LAYER M7 RECT \( \d+ 0 \) \( \d+ \d+ \) ;\n(?=END BLOCKAGES)", "", text, flags=re.M)),
]


def selftest(args, settings, limits, reference):
    text = Path(args.placed).read_text()
    results = DeepChecker(args.placed, args.swapped, args.lef, settings, limits, reference).run()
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
            results = DeepChecker(path, args.swapped, args.lef, settings, limits, reference).run()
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
    parser = argparse.ArgumentParser(description="Hold the placed deep-memory derivative to its floorplan and scan targets.")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--swapped", help="DEF after the scan swap, for the utilisation at the floorplan")
    parser.add_argument("--reference", required=True, help="final DEF of release 2.1, for the pin sides and order")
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

    results = DeepChecker(args.placed, args.swapped, args.lef, settings, limits, reference).run()
    with open(args.report, "w") if args.report else open("/dev/null", "w") as out:
        base.report(results, out)
    return 0 if all(passed for _, passed, _ in results) else 1


if __name__ == "__main__":
    sys.exit(main())
