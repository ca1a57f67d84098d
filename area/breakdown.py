#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# breakdown.py : area of release 3.0 by class, unit and cause
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import hashlib
import importlib.util
import json
import re
import sys
import time
from collections import Counter, defaultdict
from decimal import Decimal, InvalidOperation
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


# Release 2.1's unit rule is imported from its power breakdown together with
# its netlist reader, so that both documents give every cell the same unit.
# The module is loaded under another name because this file is also called
# breakdown.py.
def load_unit_rule():
    path = ROOT / "lowpower" / "breakdown.py"
    spec = importlib.util.spec_from_file_location("lowpower_breakdown", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


try:
    lowpower = load_unit_rule()
except (OSError, ImportError) as error:
    print(f"breakdown: FAIL cannot load the unit rule of lowpower/breakdown.py: {error}")
    sys.exit(1)

CheckError = lowpower.CheckError
fail = lowpower.fail
rst_table = lowpower.rst_table
paragraph = lowpower.paragraph

# Stage databases in flow order, with the log of the step that wrote each
STAGES = [
    ("synthesis", None, "synthesis"),
    ("1_floorplan", "floorplan", "floorplan"),
    ("2_pdn", "pdn", "power grid"),
    ("3_1_scan_swap", "scan_swap", "scan swap"),
    ("3_2_place_gp", "global_place", "global placement"),
    ("3_2_islands", "place_islands", "spare islands"),
    ("3_3_scan_stitch", "scan_stitch", "scan stitch"),
    ("3_4_place_dp", "detail_place", "detailed placement"),
    ("4_cts", "cts", "clock tree"),
    ("5_1_grt", "global_route", "global route"),
    ("5_2_route", "detail_route", "detailed route"),
    ("5_3_eco", "eco", "timing ECO"),
    ("5_4_eco_shift", "eco_shift", "shift-mode ECO"),
    ("6_final", "finish", "finish"),
]
STAGE_ORDER = {stem: index for index, (stem, _, _) in enumerate(STAGES)}

SPARE_PATTERN = "*u_spare.*"
SUM_TOLERANCE_UM2 = 0.5

CLASSES = [
    ("flops", "scan flops"),
    ("logic", "logic and inverters"),
    ("buffers", "buffers outside the clock tree"),
    ("clock", "clock-tree buffers and clock gates"),
    ("ties", "ties"),
    ("spare", "spare islands"),
]
CLASS_TITLE = dict(CLASSES)

# Name stems that the layout steps give the buffers they insert
NAME_FORM = re.compile(r"^([a-z_]+?)_?\d+(?:_\d+)*$")
STEMS = [
    ("hold", "hold repair: delay added on a path that is too fast at the fast corner"),
    ("rebuffer", "rebuffering: buffer or inverter pair of a net's tree rebuilt by a repair"),
    ("load_slew", "slew repair: buffer in front of loads whose input slew is over the limit"),
    ("max_cap", "capacitance repair: buffer taking loads off a driver over its limit"),
    ("fanout", "fanout repair: buffer taking loads off a net over max_fanout"),
    ("split", "load split of setup repair: loads off the critical path moved behind a buffer"),
    ("wire", "long-wire repair: buffer along a wire over the longest allowed"),
    ("input", "port isolation: buffer between an input port and its loads"),
    ("output", "port isolation: buffer between the driver and an output port"),
    ("scan_en_buffer", "scan-enable tree built by the scan stitch"),
    ("scan_out_buffer", "buffer driving a scan_out port, added by the scan stitch"),
]
STEM_CAUSE = {"load_slew": "slew", "max_cap": "capacitance", "fanout": "fanout", "split": "split", "wire": "wire",
              "input": "port_in", "output": "port_out", "scan_en_buffer": "scan_enable",
              "scan_out_buffer": "scan_out"}

CAUSES = [
    ("hold_scan", "hold, scan link (flop QN to SI)"),
    ("hold_port", "hold, from an input port"),
    ("hold_data", "hold, functional path"),
    ("hold_mixed", "hold, scan link shared with a functional path"),
    ("placement_repair", "repair in timing-driven placement"),
    ("setup_repair", "setup repair, rebuffering"),
    ("slew", "slew repair"),
    ("capacitance", "capacitance repair"),
    ("fanout", "fanout repair"),
    ("split", "setup repair, load split"),
    ("wire", "long-wire repair"),
    ("port_in", "port isolation, inputs"),
    ("port_out", "port isolation, outputs"),
    ("scan_enable", "scan-enable tree"),
    ("scan_out", "scan-out buffers"),
    ("synthesis", "kept from synthesis"),
    ("unexplained", "not explained"),
]
CAUSE_TITLE = dict(CAUSES)

# Messages of the logs that count what a stage inserted
HOLD_MESSAGE = re.compile(r"^\[INFO RSZ-\d+\] Inserted (\d+) hold buffers\.$", re.M)
INPUT_MESSAGE = re.compile(r"^\[INFO RSZ-\d+\] Inserted (\d+) \S+ input buffers\.$", re.M)
OUTPUT_MESSAGE = re.compile(r"^\[INFO RSZ-\d+\] Inserted (\d+) \S+ output buffers\.$", re.M)
REPAIR_MESSAGE = re.compile(r"^\[INFO RSZ-\d+\] Inserted (\d+) buffers in (\d+) nets\.$", re.M)
SETUP_MESSAGE = re.compile(r"^\[INFO RSZ-\d+\] Found (\d+) endpoints with setup violations\.$", re.M)
REBUFFER_MESSAGE = re.compile(r"^\[INFO RSZ-\d+\] Inserted (\d+) buffers\.$", re.M)
REMOVED_MESSAGE = re.compile(r"^\[INFO RSZ-\d+\] Removed (\d+) buffers\.$", re.M)
PLACEMENT_MESSAGE = re.compile(r"^\[INFO GPL-\d+\] Timing-driven: repair_design delta area: (-?[\d.]+) um\^2", re.M)
VIOLATION_MESSAGE = re.compile(r"^\[INFO RSZ-\d+\] Found (\d+) (slew|capacitance|fanout) violations\.$|"
                               r"^\[INFO RSZ-\d+\] Found (\d+) (long wires)\.$", re.M)
SCAN_ENABLE_MESSAGE = re.compile(r"^scan enable: (\d+) buffers in (\d+) levels$", re.M)

# Stated ahead of this breakdown, checked in its last section
STATED = {"hold": 8148, "hold_scan": 6700, "hold_data": 1300}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def need(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} not found")
    return path


# ============================================================================
# LEF and DEF
# ============================================================================

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.size = None
        self.signals = 0

    @property
    def counted(self):
        # The sign-off's rule: a cell in rows with a signal pin
        return self.kind.startswith("CORE") and self.signals > 0

    @property
    def macro(self):
        return self.kind.startswith("BLOCK")

    @property
    def tap(self):
        return "WELLTAP" in self.kind and not self.signals

    @property
    def fill(self):
        return self.kind.startswith("CORE") and not self.signals and not self.tap


def to_units(text, units, where):
    try:
        value = Decimal(text) * units
    except InvalidOperation:
        fail(f"{where}: {text!r} is not a number")
    if value != value.to_integral_value():
        fail(f"{where}: {text} is off the {units}-per-micron grid")
    return int(value)


def read_lefs(tech_lef, lefs):
    text = need(tech_lef).read_text()
    match = re.search(r"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not match:
        fail(f"{tech_lef}: no DATABASE MICRONS")
    units = int(match.group(1))
    masters = {}
    for path in lefs:
        master = pin = None
        use = "SIGNAL"
        definitions = False
        for number, line in enumerate(need(path).read_text().splitlines(), start=1):
            words = line.split()
            where = f"{path}:{number}"
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or definitions:
                definitions = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if words[0] == "MACRO":
                if master or len(words) != 2:
                    fail(f"{where}: unparsed MACRO line {line.strip()!r}")
                if words[1] in masters:
                    fail(f"{where}: cell {words[1]} is defined twice")
                master = masters[words[1]] = Master(words[1])
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                if words[-1] != ";":
                    fail(f"{where}: unparsed CLASS line {line.strip()!r}")
                master.kind = " ".join(words[1:-1])
            elif words[0] == "SIZE" and pin is None:
                if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                    fail(f"{where}: unparsed SIZE line {line.strip()!r}")
                master.size = (to_units(words[1], units, where), to_units(words[3], units, where))
            elif words[0] == "PIN" and pin is None:
                pin, use = words[1], "SIGNAL"
            elif words[0] == "USE" and pin is not None:
                use = words[1].rstrip(";")
            elif words[0] == "END" and pin is not None and words[1:] == [pin]:
                master.signals += use not in ("POWER", "GROUND")
                pin = None
            elif words[0] == "END" and words[1:] == [master.name]:
                if master.kind is None or master.size is None:
                    fail(f"{where}: cell {master.name} has no CLASS or SIZE")
                master = None
        if master is not None:
            fail(f"{path}: cell {master.name} is not closed")
    if not masters:
        fail("no cells in the LEF files")
    return units, masters


COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(?: \+ .*)? ;$")


def read_components(path, units=None):
    """Components of a DEF as name: master, names unescaped."""
    components = {}
    expected = None
    with open(need(path)) as handle:
        for number, line in enumerate(handle, start=1):
            if expected is None:
                if units is not None and line.startswith("UNITS DISTANCE MICRONS"):
                    if line.split()[3] != str(units):
                        fail(f"{path}:{number}: units {line.split()[3]} per micron, the LEF has {units}")
                elif line.startswith("COMPONENTS "):
                    match = re.match(r"^COMPONENTS (\d+) ;$", line.strip())
                    if not match:
                        fail(f"{path}:{number}: unparsed line {line.strip()!r}")
                    expected = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = COMPONENT.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}:{number}: unparsed component line {line.strip()[:80]!r}")
            name = match.group(1).replace("\\", "")
            if name in components:
                fail(f"{path}:{number}: component {name} appears twice")
            components[name] = match.group(2)
        else:
            fail(f"{path}: no COMPONENTS section or no END COMPONENTS")
    if len(components) != expected:
        fail(f"{path}: COMPONENTS {expected}, but {len(components)} entries")
    return components


# ============================================================================
# Record run
# ============================================================================

def read_run(run):
    path = need(Path(run) / "report.json")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    figures = report.get("figures", {})
    for name in ("cell_area_um2", "placed_cells", "macro_area_um2"):
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path}: no figure {name}")
    return report, figures


def check_layout_read(report, run, layout_def):
    # The record run must have read this very layout, under whatever path
    inputs = report.get("inputs", {})
    read = {path: digest for path, digest in inputs.items() if Path(path).name == layout_def.name}
    if not read:
        fail(f"{run}/report.json: the run read no {layout_def.name}")
    if sha256(layout_def) not in read.values():
        fail(f"{layout_def} is not the layout that the run {run} read ({', '.join(sorted(read))})")


# ============================================================================
# Classes
# ============================================================================

class Area:
    def __init__(self, args):
        self.args = args
        self.layout = Path(args.layout)
        self.logs = {}
        self.def_path = self.layout / "6_final.def"
        self.units, self.masters = read_lefs(args.tech_lef, args.lef)
        self.report, self.figures = read_run(args.run)
        self.components = read_components(self.def_path, self.units)
        for name, master in self.components.items():
            if master not in self.masters:
                fail(f"{self.def_path}: size of {master} ({name}) unknown, it is in no LEF file given")
        self.check_figures()
        check_layout_read(self.report, args.run, self.def_path)

        self.netlist = lowpower.Netlist(need(self.layout / "6_final.v"))
        self.design = lowpower.Design(self.netlist)
        placed = {name for name, master in self.components.items() if not self.masters[master].fill}
        extra = sorted(placed - set(self.netlist.cells))
        missing = sorted(set(self.netlist.cells) - placed)
        if extra or missing:
            fail(f"the final DEF and netlist differ: {len(extra)} instances only in the DEF (such as {extra[:2]}), "
                 f"{len(missing)} only in the netlist (such as {missing[:2]})")
        self.classify()
        self.check_classes()
        self.stage = self.first_stages()

    def area(self, name):
        width, height = self.masters[self.components[name]].size
        return width * height

    def um2(self, value):
        return value / self.units ** 2

    def check_figures(self):
        counted = [name for name, master in self.components.items() if self.masters[master].counted]
        cell_area = self.um2(sum(self.area(name) for name in counted))
        macro_area = self.um2(sum(self.area(name) for name, master in self.components.items()
                                  if self.masters[master].macro))
        self.def_figures = {"placed_cells": len(counted), "cell_area_um2": cell_area, "macro_area_um2": macro_area}
        record = self.figures
        if len(counted) != record["placed_cells"] or abs(cell_area - record["cell_area_um2"]) > SUM_TOLERANCE_UM2:
            fail(f"{self.def_path} gives {len(counted)} cells of {cell_area:.5f} um2, the record run's cell_area_um2 "
                 f"is {record['cell_area_um2']:.5f} um2 in {record['placed_cells']} cells")
        if abs(macro_area - record["macro_area_um2"]) > SUM_TOLERANCE_UM2:
            fail(f"{self.def_path} gives {macro_area:.3f} um2 of macros, the record run {record['macro_area_um2']}")

    def classify(self):
        design = self.design
        self.cls = {}
        self.other = Counter()
        self.other_area = Counter()
        for name, master_name in self.components.items():
            master = self.masters[master_name]
            if not master.counted:
                key = "macros" if master.macro else "taps" if master.tap else "fill" if master.fill else None
                if key is None:
                    fail(f"{name} ({master_name}, class {master.kind}) is neither counted nor a macro, tap or fill")
                self.other[key] += 1
                self.other_area[key] += self.area(name)
                continue
            kind = design.kind(name)
            if fnmatch.fnmatchcase(name, SPARE_PATTERN):
                cls = "spare"
            elif kind == "flop":
                if "SI" not in self.netlist.cells[name][1]:
                    fail(f"flop {name} has no scan input")
                cls = "flops"
            elif kind == "gate" or name in design.tree_cells:
                cls = "clock"
            elif kind == "buffer":
                cls = "buffers"
            elif master.kind in ("CORE TIEHIGH", "CORE TIELOW"):
                cls = "ties"
            elif kind in ("logic", "inverter"):
                cls = "logic"
            else:
                fail(f"{name} ({master_name}) falls in no class")
            self.cls[name] = cls

    def check_classes(self):
        self.count = Counter(self.cls.values())
        self.total = Counter()
        for name, cls in self.cls.items():
            self.total[cls] += self.area(name)
        cells = sum(self.count.values())
        area = self.um2(sum(self.total.values()))
        self.class_sum = area
        record = self.figures["cell_area_um2"]
        if abs(area - record) > SUM_TOLERANCE_UM2 or cells != self.figures["placed_cells"]:
            fail(f"the classes add up to {area:.5f} um2 in {cells} cells, the record run's cell_area_um2 is "
                 f"{record:.5f} um2 in {self.figures['placed_cells']} cells")

    # ------------------------------------------------------------------------
    # Stage of each instance
    # ------------------------------------------------------------------------

    def first_stages(self):
        """Stage from which each final instance is present without a break."""
        synth = lowpower.Netlist(need(self.args.synth))
        stages = [set(synth.cells)]
        for stem, _, _ in STAGES[1:-1]:
            stages.append(set(read_components(self.layout / f"{stem}.def")))
        stages.append(set(self.components))
        self.added = []
        self.removed = []
        for index, names in enumerate(stages):
            self.added.append(names - stages[index - 1] if index else names)
            self.removed.append(stages[index - 1] - names if index else set())
        stage = {}
        for name in self.cls:
            index = len(stages) - 1
            while index > 0 and name in stages[index - 1]:
                index -= 1
            stage[name] = STAGES[index][0]
        return stage

    def log(self, stem):
        if stem not in self.logs:
            name = dict((stage, log) for stage, log, _ in STAGES)[stem]
            self.logs[stem] = need(self.layout / "logs" / f"{name}.log").read_text(errors="replace") if name else ""
        return self.logs[stem]


# ============================================================================
# Buffers outside the clock tree
# ============================================================================

def stem_of(name):
    match = NAME_FORM.match(name)
    return match.group(1) if match else None


class Buffers:
    def __init__(self, area):
        self.area = area
        self.netlist = area.netlist
        self.names = sorted(name for name, cls in area.cls.items() if cls == "buffers")
        self.hold = {name for name in self.names if stem_of(name) == "hold"}
        self.trace_hold()
        self.trace_links()
        self.cause = {name: self.cause_of(name) for name in self.names}

    def driver(self, name):
        nets = self.netlist.inputs(name)
        if len(nets) != 1:
            fail(f"buffer {name} has {len(nets)} inputs")
        return self.netlist.driver[nets[0]]

    def passes(self, cell):
        """A buffer or inverter outside the clock tree, which a path goes through."""
        return (cell and cell not in self.area.design.tree_cells and
                (self.area.design.kind(cell) in ("buffer", "inverter") or
                 self.netlist.cells[cell][0].startswith("CKINV")))

    def source_of(self, name):
        """First cell or port before a buffer, through buffers and inverters."""
        cell, pin = self.driver(name)
        seen = set()
        while self.passes(cell):
            if cell in seen:
                fail(f"buffers in a loop through {cell}")
            seen.add(cell)
            cell, pin = self.driver(cell)
        return cell, pin

    def trace_hold(self):
        # Each hold buffer hangs in a tree of hold buffers under one driver
        self.root = {}
        for name in self.hold:
            path = [name]
            while True:
                cell, _ = self.driver(path[-1])
                if cell not in self.hold:
                    break
                if cell in path:
                    fail(f"hold buffers in a loop through {cell}")
                path.append(cell)
            for member in path:
                self.root[member] = path[-1]
        self.trees = defaultdict(list)
        for name, root in self.root.items():
            self.trees[root].append(name)
        self.tree_kind = {}
        self.tree_sinks = {}
        design = self.area.design
        for root, members in self.trees.items():
            source, pin = self.source_of(root)

            # Ends of the tree, through other buffers and inverters
            sinks = []
            pending = [net for member in members for net in self.netlist.outputs(member)]
            while pending:
                net = pending.pop()
                for cell, sink_pin in self.netlist.sinks.get(net, []):
                    if cell in self.hold:
                        continue
                    if self.passes(cell):
                        pending.extend(self.netlist.outputs(cell))
                    else:
                        sinks.append((cell, sink_pin))
            if not sinks:
                fail(f"hold buffers under {root} drive nothing")
            self.tree_sinks[root] = sinks
            scan = [cell for cell, sink_pin in sinks if sink_pin == "SI" and design.kind(cell) == "flop"]
            if not source:
                kind = "hold_port" if self.netlist.ports.get(pin) == "input" else "unexplained"
            elif design.kind(source) != "flop":
                kind = "unexplained" if scan else "hold_data"
            elif len(scan) == len(sinks):
                kind = "hold_scan"
            else:
                kind = "hold_mixed" if scan else "hold_data"
            self.tree_kind[root] = kind

    def trace_links(self):
        """Every SI pin back through buffers and inverters to the flop or port that feeds it."""
        design = self.area.design
        self.links = []
        self.heads = []
        for name, (master, pins) in self.netlist.cells.items():
            if design.kind(name) != "flop":
                continue
            cell, pin = self.netlist.driver[pins["SI"]]
            holds = 0
            others = []
            while self.passes(cell):
                if cell in self.hold:
                    holds += 1
                else:
                    others.append(cell)
                if holds + len(others) > 64:
                    fail(f"scan input of {name} is behind a loop of buffers")
                cell, pin = self.driver(cell)
            if not cell:
                self.heads.append((pin, name, holds, others))
            elif design.kind(cell) == "flop":
                same = self.netlist.cells[cell][1]["CLK"] == pins["CLK"]
                self.links.append((cell, name, holds, others, same))
            else:
                fail(f"scan input of {name} is fed by {cell}/{pin}, neither a flop nor a port")

    def cause_of(self, name):
        stage = self.area.stage[name]
        stem = stem_of(name)
        if stage == "synthesis":
            return "synthesis"
        if stem == "hold":
            return self.tree_kind[self.root[name]]
        if stem == "rebuffer":
            log = self.area.log(stage)
            if PLACEMENT_MESSAGE.search(log):
                return "placement_repair"
            if SETUP_MESSAGE.search(log) and REBUFFER_MESSAGE.search(log):
                return "setup_repair"
            return "unexplained"
        return STEM_CAUSE.get(stem, "unexplained")


# ============================================================================
# Document
# ============================================================================

def um2(value):
    return f"{value:,.3f}"


def share(part, whole):
    return f"{100.0 * part / whole:.2f}"


class Document:
    def __init__(self, area, buffers, args):
        self.area = area
        self.buffers = buffers
        self.args = args
        self.sections = []
        self.whole = area.figures["cell_area_um2"]

    def add(self, title, *parts, level="="):
        self.sections.append(f"{title}\n{level * len(title)}\n\n" + "\n\n".join(parts).rstrip() + "\n")

    def write(self):
        self.figures()
        self.classes()
        self.units()
        self.buffer_intro()
        self.names()
        self.stages()
        self.evidence()
        self.hold()
        self.links()
        self.listed()
        self.causes()
        self.added_cells()
        self.confirmed()
        return "\n".join(self.sections)

    def cells_and_area(self, names):
        return f"{len(names):,}", um2(self.area.um2(sum(self.area.area(name) for name in names)))

    def figures(self):
        area = self.area
        record = area.figures
        rows = [
            ["placed_cells", f"{record['placed_cells']:,}", f"{area.def_figures['placed_cells']:,}",
             f"{sum(area.count.values()):,}"],
            ["cell_area_um2", f"{record['cell_area_um2']:,.5f}", f"{area.def_figures['cell_area_um2']:,.5f}",
             f"{area.class_sum:,.5f}"],
            ["macro_area_um2", f"{record['macro_area_um2']:,.5f}", f"{area.def_figures['macro_area_um2']:,.5f}", ""],
        ]
        columns = [("Figure", "l"), ("Record run", "r"), ("Final DEF", "r"), ("Sum of classes", "r")]
        text = (f"The record run is {self.args.run}. Its cell_area_um2 counts every instance in rows (LEF class "
                f"CORE) that has a signal pin, at its LEF size. Fill and decap cells and the tap and end cells "
                f"(CORE WELLTAP, supply pins only) fall outside it, and the macros (class BLOCK) make up "
                f"macro_area_um2. The components of the final DEF, sized from the kit's LEF files, give the same "
                f"figures. The classes of the next section must add up to cell_area_um2 within "
                f"{SUM_TOLERANCE_UM2} um2 and to placed_cells exactly, or the generator fails.")
        self.add("Sign-off figures", paragraph(text), rst_table(columns, rows))

    def classes(self):
        area = self.area
        rows = [[title, f"{area.count[key]:,}", um2(area.um2(area.total[key])),
                 share(area.um2(area.total[key]), self.whole)] for key, title in CLASSES]
        rows.append(["all counted cells", f"{sum(area.count.values()):,}", um2(area.class_sum),
                     share(area.class_sum, self.whole)])
        rows.append(["tap and end cells, not counted", f"{area.other['taps']:,}",
                     um2(area.um2(area.other_area['taps'])), ""])
        rows.append(["macros, not counted", f"{area.other['macros']:,}", um2(area.um2(area.other_area['macros'])),
                     ""])
        columns = [("Class", "l"), ("Cells", "r"), ("um2", "r"), ("% of cell_area_um2", "r")]
        spare = Counter(area.design.kind(name) for name, cls in area.cls.items() if cls == "spare")
        spare_ties = sum(1 for name, cls in area.cls.items()
                         if cls == "spare" and area.masters[area.components[name]].kind.startswith("CORE TIE"))
        text = (f"Every counted instance of the final netlist falls in exactly one class. An instance whose name "
                f"matches ``{SPARE_PATTERN}`` belongs to a spare island, whatever its cell, so the islands' "
                f"{spare['flop']:,} flops, {spare['buffer']:,} buffers and {spare_ties:,} ties are counted there "
                f"and not in their own class. The clock tree holds the clock gates and every buffer and inverter "
                f"reached from clk or hclk through buffers and gates. Ties are the TIEHI and TIELO cells outside "
                f"the islands, with the copies that tie repair made. Logic holds everything else, inverters "
                f"included. The area and count of each class are as follows.")
        self.add("Area by class", paragraph(text), rst_table(columns, rows))

    def units(self):
        area = self.area
        design = area.design
        table = defaultdict(Counter)
        cells = Counter()
        for name, cls in area.cls.items():
            for unit, part in design.unit[name].items():
                table[unit][cls] += part * area.area(name)
                cells[unit] += part
        special = [lowpower.SHARED_TREE, lowpower.NO_UNIT]
        order = sorted((unit for unit in table if unit not in special), key=lambda unit: -sum(table[unit].values()))
        order += [unit for unit in special if unit in table]
        rows = []
        for unit in order:
            total = sum(table[unit].values())
            rows.append([unit, f"{round(cells[unit]):,}"] + [um2(area.um2(table[unit][key])) for key, _ in CLASSES] +
                        [um2(area.um2(total)), share(area.um2(total), self.whole)])
        rows.append(["all", f"{sum(area.count.values()):,}"] + [um2(area.um2(area.total[key])) for key, _ in CLASSES] +
                    [um2(area.class_sum), share(area.class_sum, self.whole)])
        columns = [("Unit", "l"), ("Cells", "r"), ("Flops", "r"), ("Logic", "r"), ("Buffers", "r"), ("Clock", "r"),
                   ("Ties", "r"), ("Spare", "r"), ("um2", "r"), ("%", "r")]
        rules = Counter(design.rule[name] for name in area.cls)
        outside = Counter(cls for name, cls in area.cls.items() if cls != "spare" and "spare" in design.unit[name])
        text = (f"Units follow release 2.1's rule, as given in Power breakdown of release 2.0, section 3, whose "
                f"code this generator imports. A cell takes the unit of the first component of its name, and the "
                f"spare islands (``g_spare[*]`` and ``u_*.u_spare``) form the unit spare. A cell whose name holds no unit "
                f"takes the units of the flops and macros in its fan-in, and its area is split equally where "
                f"there are several. Clock-tree buffers take the unit of the flops and macros that they clock, or "
                f"shared tree. Of the {sum(rules.values()):,} counted cells, {rules['name']:,} take their unit by "
                f"name, {rules['fan-in']:,} from a fan-in in one unit, {rules['split']:,} from a fan-in split "
                f"over units and {rules['tree']:,} from the clock tree. The other {rules['none']:,} are under no "
                f"unit because only ports, or nothing, feed them. Note that the unit spare also holds "
                f"{outside['buffers']:,} hold buffers behind spare flops and {outside['clock']:,} clock buffers that "
                f"clock spare flops alone, while the class spare islands goes by the name pattern only. The area "
                f"of each unit and class is given in um2 below, and the cell counts hold the split shares, "
                f"rounded.")
        self.add("Area by unit", paragraph(text), rst_table(columns, rows))

    def buffer_intro(self):
        count, total = self.cells_and_area(self.buffers.names)
        kept = sum(1 for name in self.buffers.names if self.area.stage[name] == "synthesis")
        text = (f"The buffers outside the clock tree and the spare islands are {count} cells of {total} um2. All but "
                f"{kept} were put in by a step of the layout, which names each by a stem and a number. This section "
                f"gives what the stems mean, the stage and cause of every buffer, the logs that confirm the "
                f"counts, and how the hold buffers sit on the scan links.")
        self.add("Buffers outside the clock tree", paragraph(text))

    def names(self):
        found = Counter(stem_of(name) for name in self.buffers.names)
        rows = [[stem, meaning, f"{found[stem]:,}"] for stem, meaning in STEMS]
        columns = [("Stem", "l"), ("Meaning", "l"), ("Final", "r")]
        absent = [stem for stem, _ in STEMS if not found[stem]]
        text = ("The stems that the repair and scan steps give their buffers, and the buffers of each in the final "
                "netlist, are as follows.")
        parts = [paragraph(text), rst_table(columns, rows)]
        if absent:
            parts.append(paragraph(
                f"No buffer of this build carries the stem {', '.join(absent[:-1])} or {absent[-1]}. The electrical "
                f"repair in timing-driven placement and the setup repair of the clock-tree stage name their "
                f"buffers rebuffer, and the slew repair of detailed placement names them load_slew, as the logs "
                f"show (Evidence in the logs)."))
        self.add("Names", *parts, level="-")

    def stages(self):
        area = self.area
        table = defaultdict(list)
        for name in self.buffers.names:
            table[(area.stage[name], self.buffers.cause[name])].append(name)
        titles = {stem: title for stem, _, title in STAGES}
        cause_order = [key for key, _ in CAUSES]
        rows = [[stage, titles[stage], CAUSE_TITLE[cause], *self.cells_and_area(names)]
                for (stage, cause), names in sorted(table.items(), key=lambda item: (
                    STAGE_ORDER[item[0][0]], cause_order.index(item[0][1])))]
        columns = [("Stage", "l"), ("Step", "l"), ("Cause", "l"), ("Cells", "r"), ("um2", "r")]
        order = ", ".join(stem for stem, _, _ in STAGES[1:])
        text = (f"The stage of a buffer is the first stage database in which it appears and from which it stays "
                f"to the final one. It is found by comparing the component names of successive DEF files in flow "
                f"order ({order}), with the synthesized netlist before them. Global placement writes 3_2_place_gp "
                f"before the spare islands are placed into 3_2_islands. The cause follows from the stem, the log "
                f"of the stage and, for hold buffers, the connections of the final netlist. Every buffer falls in "
                f"one row below.")
        self.add("Stage and cause", paragraph(text), rst_table(columns, rows), level="-")

    def evidence(self):
        area = self.area
        added = {stem: Counter(stem_of(name) for name in area.added[index]) for index, (stem, _, _) in enumerate(STAGES)}
        rows = []
        mismatches = []

        def row(stage, message, logged, stems):
            count = sum(added[stage][stem] for stem in stems)
            rows.append([stage, message, f"{logged:,}", f"{count:,}"])
            if logged != count:
                mismatches.append(f"{stage}: {message} {logged}, {count} added")

        for stage, _, _ in STAGES[1:]:
            log = area.log(stage)
            holds = [int(value) for value in HOLD_MESSAGE.findall(log)]
            if holds or added[stage]["hold"]:
                parts = f" ({' + '.join(f'{value:,}' for value in holds)})" if len(holds) > 1 else ""
                row(stage, f"hold buffers inserted{parts}", sum(holds), ["hold"])
            for pattern, label, stem in ((INPUT_MESSAGE, "input buffers inserted", "input"),
                                         (OUTPUT_MESSAGE, "output buffers inserted", "output")):
                values = [int(value) for value in pattern.findall(log)]
                if values or added[stage][stem]:
                    row(stage, label, sum(values), [stem])
            repairs = REPAIR_MESSAGE.findall(log)
            repair_stems = ["load_slew", "max_cap", "fanout", "wire"]
            if repairs or any(added[stage][stem] for stem in repair_stems):
                row(stage, "buffers inserted by repair_design", sum(int(value) for value, _ in repairs),
                    repair_stems)
            enables = SCAN_ENABLE_MESSAGE.findall(log)
            if enables or added[stage]["scan_en_buffer"]:
                row(stage, "scan-enable buffers built", sum(int(value) for value, _ in enables), ["scan_en_buffer"])
        if mismatches:
            fail("the logs and the DEF files disagree: " + "; ".join(mismatches))
        columns = [("Stage", "l"), ("Message", "l"), ("Log", "r"), ("Added", "r")]
        text = ("The logs of the stages count the buffers that their steps inserted. Each count equals the "
                "buffers of the matching stems that first appear in that stage's DEF, as follows, and the "
                "generator fails where they differ.")
        deltas = PLACEMENT_MESSAGE.findall(area.log("3_2_place_gp"))
        cts_log = area.log("4_cts")
        inserted = sum(int(value) for value in REBUFFER_MESSAGE.findall(cts_log))
        removed = sum(int(value) for value in REMOVED_MESSAGE.findall(cts_log))
        setup = sum(int(value) for value in SETUP_MESSAGE.findall(cts_log))
        rebuffers = {stage: added[stage]["rebuffer"] for stage in ("3_2_place_gp", "4_cts")}
        gone = Counter()
        for index, (stage, _, _) in enumerate(STAGES):
            gone[stage] = sum(1 for name in area.removed[index] if stem_of(name) == "rebuffer")
        changes = " and ".join(f"{float(value):+.1f} um2" for value in deltas) or "no change"
        after = (f"The rebuffer cells have no count of their own in the logs. In global placement they come from "
                 f"the electrical repair (repair_design) that timing-driven placement runs, whose log gives area "
                 f"changes of {changes}, and {rebuffers['3_2_place_gp']:,} of them first appear in its DEF. The "
                 f"scan stitch, which rebuilt the scan-enable net, removed {gone['3_3_scan_stitch']:,} of them. In "
                 f"the clock-tree stage the setup repair found {setup:,} failing ends, removed {removed:,} buffers "
                 f"and inserted {inserted:,}, so that {gone['4_cts']:,} rebuffer cells left the DEF and "
                 f"{rebuffers['4_cts']:,} new ones appear in it. Some rebuffer cells are inverter pairs, which are "
                 f"counted as logic (Other cells added by the layout).")
        found = []
        for stage, _, _ in STAGES[1:]:
            counts = Counter()
            for first, kind, wires, long_kind in VIOLATION_MESSAGE.findall(area.log(stage)):
                counts[kind or long_kind] += int(first or wires)
            if counts:
                kinds = ("slew", "capacitance", "fanout", "long-wire")
                counts["long-wire"] = counts.pop("long wires", 0)
                listed = [f"{counts[kind]:,} {kind}" for kind in kinds if counts[kind]]
                absent = [kind for kind in kinds if not counts[kind]]
                finding = f"{stage} reports " + (" and ".join(listed) + " violations" if listed else "no violation")
                if listed and absent:
                    finding += f" and no {', '.join(absent[:-1])}{' or ' if len(absent) > 1 else ''}{absent[-1]} violation"
                found.append(finding)
        repair = (f"The electrical repair that names its buffers load_slew, max_cap, fanout or wire states what it "
                  f"found: {', and '.join(found)}.") if found else ""
        self.add("Evidence in the logs", paragraph(text), rst_table(columns, rows), paragraph(after),
                 paragraph(repair), level="-")

    def hold(self):
        buffers = self.buffers
        area = self.area
        members = defaultdict(list)
        trees = Counter(buffers.tree_kind.values())
        for name in buffers.hold:
            members[buffers.tree_kind[buffers.root[name]]].append(name)
        rows = [[title, f"{trees[key]:,}", *self.cells_and_area(members[key])] for key, title in CAUSES
                if members[key]]
        rows.append(["all hold buffers", f"{sum(trees.values()):,}", *self.cells_and_area(sorted(buffers.hold))])
        columns = [("Hold buffers", "l"), ("Trees", "r"), ("Cells", "r"), ("um2", "r")]
        on_links = sum(link[2] for link in buffers.links)
        scan = len(members["hold_scan"]) + len(members["hold_mixed"])
        text = ("Hold repair puts its buffers in chains, and a chain may branch. The hold buffers are grouped in "
                "trees under the cell or port that drives the first of them, and the ends of a tree are traced "
                "through any further buffers and inverters. A tree on a scan link runs from a flop output to SI "
                "pins only. A shared tree also runs from a flop's QN to an SI pin, and one of its buffers drives "
                "an inverter as well, which leads to a D pin or to logic, so the same buffer delays the scan link "
                "and a functional path. A tree from an input port sits on a port input, and every other tree ends "
                "on D pins or other data pins and sits on a functional path.")
        check = (f"The hold buffers counted link by link in the next section are {on_links:,}, and those of the "
                 f"scan-link and shared trees are {scan:,}"
                 + (", so every hold buffer of these trees is on a scan link and no other is."
                    if on_links == scan else "."))
        pins = Counter()
        for root, kind in buffers.tree_kind.items():
            if kind in ("hold_data", "hold_port"):
                for cell, pin in buffers.tree_sinks[root]:
                    pins[(CAUSE_TITLE[kind], end_pin(area, cell, pin))] += 1
        pin_rows = [[kind, pin, f"{number:,}"] for (kind, pin), number in sorted(pins.items(),
                                                                                 key=lambda item: -item[1])]
        after = "The trees off the scan links end on the following pins."
        self.add("Hold buffers", paragraph(text), rst_table(columns, rows), paragraph(check), after,
                 rst_table([("Trees", "l"), ("End pin", "l"), ("Ends", "r")], pin_rows), level="-")

    def links(self):
        area = self.area
        links = self.buffers.links
        rows = []
        for label, same in (("same leaf net", True), ("different leaf nets", False), ("all", None)):
            chosen = [link for link in links if same is None or link[4] == same]
            spread = Counter(min(link[2], 3) for link in chosen)
            rows.append([label, f"{len(chosen):,}"] + [f"{spread[index]:,}" for index in range(4)] +
                        [f"{sum(link[2] for link in chosen):,}"])
        columns = [("Clock of the two flops", "l"), ("Links", "r"), ("No buffer", "r"), ("1", "r"), ("2", "r"),
                   ("3 or more", "r"), ("Hold buffers", "r")]
        heads = self.buffers.heads
        text = (f"A scan link joins the QN pin of one flop to the SI pin of the next in its chain. There are "
                f"{len(links):,} links between flops, and {len(heads)} chains start at a scan_in port. The links "
                f"are split below by whether the CLK pins of the launching and capturing flops are on the same "
                f"leaf net of the clock tree, with the number of hold buffers on each link.")
        others = Counter()
        for link in links:
            for cell in link[3]:
                origin = "synthesis" if area.stage[cell] == "synthesis" else stem_of(cell) or "unnamed"
                others[f"{area.design.kind(cell)}s ({origin})"] += 1
        listed = [f"{number} {what}" for what, number in others.most_common()]
        same = [link for link in links if link[4]]
        after = ""
        if same and not any(link[2] for link in same):
            after += ("No link within one leaf net carries a hold buffer, because launch and capture share their "
                      "clock edge. ")
        if listed:
            after += (f"Besides hold buffers, {sum(others.values())} other cells sit on links: "
                      f"{', '.join(listed[:-1])} and {listed[-1]}. ")
        head_holds = [head for head in heads if head[2]]
        after += (f"Behind the scan_in ports, {len(head_holds)} chains have hold buffers before their first SI pin, "
                  f"{sum(head[2] for head in heads)} in all, which are counted as hold from an input port.")
        self.add("Scan links", paragraph(text), rst_table(columns, rows), paragraph(after), level="-")

    def listed(self):
        area = self.area
        rows = []
        for name in self.buffers.names:
            cause = self.buffers.cause[name]
            if cause not in ("synthesis", "unexplained"):
                continue
            source, pin = area.netlist.driver[area.netlist.inputs(name)[0]]
            loads = [f"{cell}/{sink}" if cell else f"port {sink}"
                     for net in area.netlist.outputs(name) for cell, sink in area.netlist.sinks.get(net, [])]
            driven = area.components[source] if source else f"port {pin}"
            rows.append([name, CAUSE_TITLE[cause], area.stage[name], driven, ", ".join(loads)])
        columns = [("Instance", "l"), ("Cause", "l"), ("Stage", "l"), ("Driven by", "l"), ("Drives", "l")]
        text = ("The buffers that no layout step put in are listed one by one below. Synthesis kept a buffer "
                "between a tie cell and each output port that is held constant.")
        self.add("Buffers listed by instance", paragraph(text), rst_table(columns, rows), level="-")

    def causes(self):
        members = defaultdict(list)
        for name in self.buffers.names:
            members[self.buffers.cause[name]].append(name)

        def row(title, names):
            count, total = self.cells_and_area(names)
            area = self.area.um2(sum(self.area.area(name) for name in names))
            return [title, count, total, share(area, self.whole)]

        rows = [row(title, members[key]) for key, title in CAUSES if members[key]]
        rows.append(row("all buffers outside the clock tree", self.buffers.names))
        columns = [("Cause", "l"), ("Cells", "r"), ("um2", "r"), ("% of cell_area_um2", "r")]
        text = (f"The buffers outside the clock tree add up by cause as follows, each with its share of "
                f"cell_area_um2 ({self.whole:,.3f} um2).")
        self.add("Buffer area by cause", paragraph(text), rst_table(columns, rows))

    def added_cells(self):
        area = self.area
        table = defaultdict(list)
        for name, cls in area.cls.items():
            stage = area.stage[name]
            if stage == "synthesis" or cls in ("buffers", "spare"):
                continue
            if cls == "ties":
                form = "name of a load"
            elif cls == "clock":
                form = "clkbuf, macro_clkbuf"
            else:
                form = stem_of(name) or name
            table[(stage, CLASS_TITLE[cls], form)].append(name)
        rows = [[stage, title, form, *self.cells_and_area(names)]
                for (stage, title, form), names in sorted(table.items(), key=lambda item: (
                    STAGE_ORDER[item[0][0]], item[0][1], item[0][2]))]
        columns = [("Stage", "l"), ("Class", "l"), ("Stem", "l"), ("Cells", "r"), ("um2", "r")]
        text = ("Besides the buffers, the layout added the counted cells below. Rebuffering builds some trees from "
                "inverter pairs, the setup repair rebuilt cones of logic under the stem remap, and tie repair "
                "copied tie cells next to their loads, naming each copy after a load.")
        self.add("Other cells added by the layout", paragraph(text), rst_table(columns, rows))

    def confirmed(self):
        buffers = self.buffers
        area = self.area
        on_links = sum(link[2] for link in buffers.links)
        d_only = 0
        for root, kind in buffers.tree_kind.items():
            ends = {end_pin(area, cell, pin) for cell, pin in buffers.tree_sinks[root]}
            if kind in ("hold_data", "hold_port") and ends == {"flop D"}:
                d_only += len(buffers.trees[root])
        same = [link for link in buffers.links if link[4]]
        cross = [link for link in buffers.links if not link[4]]
        same_buffered = sum(1 for link in same if link[2])
        cross_buffered = sum(1 for link in cross if link[2])

        def verdict(equal):
            return "confirmed" if equal else "corrected"

        def near(stated, measured):
            return verdict(abs(measured - stated) <= 0.05 * stated)

        rows = [
            ["hold buffers", f"{STATED['hold']:,}", f"{len(buffers.hold):,}",
             verdict(len(buffers.hold) == STATED["hold"])],
            ["on scan links (QN to SI)", f"about {STATED['hold_scan']:,}", f"{on_links:,}",
             near(STATED["hold_scan"], on_links)],
            ["off the links, to D pins only", f"about {STATED['hold_data']:,}", f"{d_only:,}",
             near(STATED["hold_data"], d_only)],
            ["same-leaf links with a buffer", "almost none", f"{same_buffered:,} of {len(same):,}",
             verdict(same_buffered <= 0.02 * len(same))],
            ["cross-leaf links with a buffer", "most", f"{cross_buffered:,} of {len(cross):,}",
             verdict(cross_buffered > 0.5 * len(cross))],
        ]
        columns = [("Finding", "l"), ("Stated", "r"), ("Measured", "r"), ("Verdict", "l")]
        text = ("The findings below were measured on this build ahead of this breakdown. A count stated as about "
                "is confirmed within 5%. The buffers off the links that end on D pins only include those behind "
                "input ports.")
        self.add("Findings confirmed or corrected", paragraph(text), rst_table(columns, rows))


def end_pin(area, cell, pin):
    if not cell:
        return "output port"
    kind = area.design.kind(cell)
    if kind == "flop":
        return f"flop {pin}"
    if kind == "macro":
        return "macro input"
    return "logic input"


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Area of release 3.0 by class, unit and cause")
    parser.add_argument("--layout", required=True, help="layout folder with the stage DEFs, 6_final.v and logs")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--run", required=True, help="record sign-off run folder")
    parser.add_argument("--out", required=True, help="document to write (.rst)")
    args = parser.parse_args()

    start = time.time()
    try:
        area = Area(args)
        buffers = Buffers(area)
        body = Document(area, buffers, args).write()
    except CheckError as error:
        print(f"breakdown: FAIL {error}")
        return 1

    title = "Area breakdown of release 3.0"
    intro = (f"Release 3.0 is release 2.1's function with the prediction buffer in two 256-word RAMs, laid out "
             f"afresh in ASAP7. Its record sign-off run gives cell_area_um2 = {area.figures['cell_area_um2']:,.5f} "
             f"um2 in {area.figures['placed_cells']:,} standard cells, beside "
             f"{area.figures['macro_area_um2']:,.3f} um2 of macros. This breakdown divides that cell area by "
             f"class and by unit, and traces every buffer outside the clock tree to the stage and the cause that "
             f"put it in. The final netlist is {args.layout}/6_final.v.")
    header = (f".. Generated by area/breakdown.py from release 3.0's final netlist ({args.layout}/6_final.v) and "
              f"record run ({args.run}).\n.. Regenerate with: make area-breakdown\n\n"
              f"{'=' * len(title)}\n{title}\n{'=' * len(title)}\n\n"
              f".. sectnum::\n   :suffix: .\n\n{paragraph(intro)}\n\n")
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(header + body)
    print(f"breakdown: classes add up to {area.class_sum:.5f} um2 in {sum(area.count.values())} cells, "
          f"cell_area_um2 {area.figures['cell_area_um2']:.5f} um2")
    print(f"breakdown: wrote {out} in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
