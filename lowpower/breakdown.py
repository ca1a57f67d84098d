#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# breakdown.py : power of release 2.0 by class, unit and register
# ----------------------------------------------------------------------------

import argparse
import hashlib
import json
import re
import shlex
import sys
import textwrap
import time
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from cell_models import CheckError as ModelError, build_cell_models, run as run_logged  # noqa: E402
from reset_xcheck import rtl_cells  # noqa: E402

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
CLOCK_PINS = {"CLK", "clk", "wclk", "rclk"}
CLOCK_PORTS = ("clk", "hclk")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)\w*_ASAP7")
GATE = re.compile(r"^ICG\w*_ASAP7")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7")
INVERTER = re.compile(r"^INV\w*_ASAP7")
MACRO = re.compile(r"^fake(ram|regfile)\w*$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7")
SPARE = re.compile(r"(^|\.)g_spare\[\d+\]|(^|\.)u_spare(\.|$)")
UNIT = re.compile(r"^(u_\w+)[.\[]")

CLASSES = [
    ("flops_ungated", "flops on an ungated clock"),
    ("flops_gated", "flops behind a clock gate"),
    ("gates", "clock gates"),
    ("tree_ungated", "clock-tree buffers, ungated part"),
    ("tree_gated", "clock-tree buffers, gated part"),
    ("buffers", "other buffers"),
    ("logic", "logic"),
    ("macros", "macros"),
]
CELL_CLASSES = [key for key, _ in CLASSES if key != "macros"]

SHARED_TREE = "shared tree"
NO_UNIT = "no unit"

# Enables of the release 2.1 gates, in the scope of the unit named before the
# gate's own name. The angle gate's strip_end exists in release 2.1 only, so
# its expression is written out.
NEW_GATES = [
    ("u_cmd.u_desc_gate", "take_header | take_cand0 | take_cand1"),
    ("u_nbr_store.u_out_gate", "read_pending | out_pop"),
    ("u_status_xfer.u_count_gate", "count_step | core_rst"),
    ("u_status_xfer.u_snap_gate", "snap_load"),
    ("u_latency_check.u_stamp_gate", "last_read"),
    ("u_latency_check.u_measured_gate", "cost_valid && pending"),
    ("u_latency_check.u_max_gate", "measured_valid | core_rst"),
    ("u_select.u_rank_gate", "cost_valid"),
    ("u_select.u_header_gate", "rh_push"),
    ("u_select.u_res_gate", "complete[head_ptr] | complete[head_ptr + 1'b1]"),
    ("u_pred.u_gate_angle", "load_angle_now | (issue & (row == row_last))"),
    ("u_pred.u_project.u_gate_step", "build_start | running"),
    ("u_satd.u_total_gate", "pair_valid | core_rst"),
    ("u_satd.u_cost_gate", "candidate_done"),
]

# Cell class sums against the sign-off's clock, sequential and combinational
# figures, in mW
SUM_TOLERANCE_MW = 0.005


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


# ============================================================================
# Netlist
# ============================================================================

def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def statements(body):
    # Escaped names end at white space and may hold a semicolon
    start = index = 0
    while index < len(body):
        if body[index] == "\\":
            while index < len(body) and not body[index].isspace():
                index += 1
            continue
        if body[index] == ";":
            yield body[start:index].strip()
            start = index + 1
        index += 1
    if body[start:].strip():
        fail(f"unterminated statement: {body[start:start + 80]!r}")


class Netlist:
    def __init__(self, path):
        path = Path(path)
        if not path.is_file():
            fail(f"netlist {path} not found")
        text = re.sub(r"//[^\n]*", "", path.read_text())
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;]", text, flags=re.M)
        if len(modules) != 1:
            fail(f"{path}: expected one flat module, found {len(modules)}")
        self.ports = {}
        self.cells = {}
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in statements(body):
            self.parse(statement)
        if not self.cells:
            fail(f"{path}: no cells")
        self.connect()

    def parse(self, statement):
        if not statement:
            return
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout"):
            match = re.match(r"\w+\s*(?:wire\s*)?(?:\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if not match:
                fail(f"unparsed port line: {statement[:80]!r}")
            for name in match.group(3).split(","):
                name = plain(name)
                if match.group(1):
                    high, low = int(match.group(1)), int(match.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = word
                else:
                    self.ports[name] = word
            return
        if word in ("wire", "supply0", "supply1"):
            return
        match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)$", statement, re.S)
        if not match or word in ("assign", "module", "reg"):
            fail(f"unparsed statement: {statement[:80]!r}")
        master, name = match.group(1), plain(match.group(2))
        connections = re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()\s]*)\s*\)", match.group(3))
        if len(connections) != len(re.findall(r"\.\w+\s*\(", match.group(3))):
            fail(f"unparsed pins of {name}: {match.group(3)[:80]!r}")
        pins = {}
        for pin, value in connections:
            value = value.strip()
            if value.startswith("{"):
                nets = [plain(net) for net in re.findall(r"\\\S+|[^\s,{}]+", value)]
                for position, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - position}]"] = net
            elif value:
                pins[pin] = plain(value)
        if name in self.cells:
            fail(f"instance {name} appears twice")
        self.cells[name] = (master, pins)

    def connect(self):
        # Outputs are known by pin name, so every net must then have exactly
        # one driver, which checks the names against the cells in use.
        self.driver = {}
        self.sinks = defaultdict(list)
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("", port)
            else:
                self.sinks[port].append(("", port))
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin.split("[")[0] in OUTPUT_PINS:
                    if net in self.driver:
                        fail(f"net {net} has two drivers, {self.driver[net][0]} and {name}")
                    self.driver[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))
        undriven = [net for net in self.sinks if net not in self.driver]
        if undriven:
            fail(f"{len(undriven)} nets without a driver, such as {undriven[:3]}")

    def inputs(self, name):
        return [net for pin, net in self.cells[name][1].items() if pin.split("[")[0] not in OUTPUT_PINS]

    def outputs(self, name):
        return [net for pin, net in self.cells[name][1].items() if pin.split("[")[0] in OUTPUT_PINS]


def unit_of_name(name):
    if SPARE.search(name):
        return "spare"
    match = UNIT.match(name)
    return match.group(1) if match else None


def register_of(name):
    """Register group and bit of a flop, from the synthesized name."""
    name = re.sub(r"\$_[A-Z0-9_]+$", "", name)
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, 0


# ============================================================================
# Clock network and classes
# ============================================================================

class Design:
    def __init__(self, netlist):
        self.netlist = netlist
        self.cls = {}
        self.unit = {}
        self.clock_root = {}
        self.trace_clock()
        self.classify()
        self.assign_units()

    def kind(self, name):
        master = self.netlist.cells[name][0]
        for kind, pattern in (("flop", FLOP), ("gate", GATE), ("buffer", BUFFER), ("inverter", INVERTER),
                              ("macro", MACRO), ("physical", PHYSICAL)):
            if pattern.match(master):
                return kind
        return "logic"

    def trace_clock(self):
        # Forward from each clock port through buffers and inverters, with the
        # nearest gate above each net
        netlist = self.netlist
        self.clock_nets = {}
        self.tree_cells = {}
        self.clocked = {}
        for port in CLOCK_PORTS:
            if port not in netlist.ports:
                fail(f"clock port {port} not in the netlist")
            pending = [(port, None)]
            while pending:
                net, gate = pending.pop()
                if net in self.clock_nets:
                    fail(f"clock net {net} reached twice")
                self.clock_nets[net] = (port, gate)
                for name, pin in netlist.sinks.get(net, []):
                    if not name:
                        continue
                    kind = self.kind(name)
                    base = pin.split("[")[0]
                    if kind in ("buffer", "inverter"):
                        self.tree_cells[name] = (port, gate)
                        pending.extend((out, gate) for out in netlist.outputs(name))
                    elif kind == "gate" and base == "CLK":
                        self.tree_cells[name] = (port, gate)
                        pending.extend((out, name) for out in netlist.outputs(name))
                    elif kind in ("flop", "macro") and base in CLOCK_PINS:
                        self.clocked[name] = (port, gate)
                    else:
                        fail(f"clock net {net} reaches pin {pin} of {name}")

    def classify(self):
        for name, (master, _) in self.netlist.cells.items():
            kind = self.kind(name)
            if kind == "physical":
                continue
            if kind == "flop":
                if name not in self.clocked:
                    fail(f"flop {name} has no clock from {' or '.join(CLOCK_PORTS)}")
                port, gate = self.clocked[name]
                self.cls[name] = "flops_gated" if gate else "flops_ungated"
                self.clock_root[name] = port
            elif kind == "macro":
                self.cls[name] = "macros"
            elif kind == "gate":
                if name not in self.tree_cells:
                    fail(f"clock gate {name} is not on a clock net")
                self.cls[name] = "gates"
            elif name in self.tree_cells:
                self.cls[name] = "tree_gated" if self.tree_cells[name][1] else "tree_ungated"
            elif kind == "buffer" and unit_of_name(name) is None:
                self.cls[name] = "buffers"
            else:
                self.cls[name] = "logic"

    def loads_below(self, name):
        """Flops and macros that a tree cell clocks, through the tree and gates below it."""
        found = []
        pending = list(self.netlist.outputs(name))
        while pending:
            net = pending.pop()
            for sink, _ in self.netlist.sinks.get(net, []):
                if sink in self.clocked:
                    found.append(sink)
                elif sink in self.tree_cells:
                    pending.extend(self.netlist.outputs(sink))
        return found

    def fan_in_units(self):
        # Units of the flops and macros in the combinational fan-in of each
        # net, stopping at flops, macros and ports
        netlist = self.netlist
        memo = {}
        for start in netlist.driver:
            if start in memo:
                continue
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in memo and not expanded:
                    continue
                name, _ = netlist.driver[net]
                if not name:
                    memo[net] = frozenset()
                    continue
                kind = self.kind(name)
                if kind in ("flop", "macro"):
                    unit = unit_of_name(name)
                    memo[net] = frozenset([unit]) if unit else frozenset()
                    continue
                inputs = netlist.inputs(name)
                if not expanded:
                    memo[net] = None
                    stack.append((net, True))
                    stack.extend((source, False) for source in inputs if source not in memo)
                    continue
                units = set()
                for source in inputs:
                    if memo.get(source) is None:
                        fail(f"combinational loop through net {source}")
                    units |= memo[source]
                memo[net] = frozenset(units)
        return memo

    def assign_units(self):
        memo = self.fan_in_units()
        self.rule = {}
        for name, cls in self.cls.items():
            unit = unit_of_name(name)
            if unit:
                self.unit[name] = {unit: 1.0}
                self.rule[name] = "name"
                continue
            if cls in ("tree_ungated", "tree_gated"):
                units = {unit_of_name(load) for load in self.loads_below(name)}
                units.discard(None)
                self.unit[name] = {units.pop(): 1.0} if len(units) == 1 else {SHARED_TREE: 1.0}
                self.rule[name] = "tree"
                continue
            units = set()
            for net in self.netlist.inputs(name):
                units |= memo[net]
            if not units:
                self.unit[name] = {NO_UNIT: 1.0}
                self.rule[name] = "none"
            else:
                self.unit[name] = {unit: 1.0 / len(units) for unit in units}
                self.rule[name] = "fan-in" if len(units) == 1 else "split"


# ============================================================================
# Workload simulation
# ============================================================================

def kit_cell_models(src, work, liberty, yosys):
    """Models of the kit cells that the RTL instantiates (ties, spare cells)."""
    try:
        files, _ = build_cell_models(liberty, work, yosys, rtl_cells(design_files(src)))
    except ModelError as error:
        fail(str(error))
    return files[0]


def design_files(src):
    design_path = Path(src) / "design.json"
    if not design_path.is_file():
        fail(f"{design_path} not found")
    files = []
    for entry in json.loads(design_path.read_text())["files"]:
        path = Path(src) / "rtl" / Path(entry).name
        if Path(entry).parent.name != "rtl" or not path.is_file():
            fail(f"{design_path}: {entry} is not a file of {Path(src) / 'rtl'}")
        files.append(str(path.resolve()))
    if not files:
        fail(f"{design_path}: no RTL files")
    return files


def simulate(src, probe, work, args, plusargs):
    """Run the bench with a probe bound into it and return the probe's lines."""
    src = Path(src)
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    cells = kit_cell_models(src, work / "cells", args.liberty, args.yosys)
    rtl = design_files(src)
    probe_path = work / "probe.sv"
    probe_path.write_text(probe)

    # The bench reads its cases from release 1.5's copy, which holds the same
    # case files as this one, so the run folder points that path here.
    run_dir = work / "run"
    cases = run_dir / "build" / "r15" / "src" / "tests" / "cases"
    cases.parent.mkdir(parents=True, exist_ok=True)
    if cases.is_symlink() or cases.exists():
        cases.unlink()
    if not (src / "tests" / "cases").is_dir():
        fail(f"{src / 'tests' / 'cases'} not found")
    cases.symlink_to((src / "tests" / "cases").resolve())

    models = sorted(str(path.resolve()) for path in (src / "models").glob("*.sv"))
    bench = [str((src / "tb" / "scan" / "icg_cells.sv").resolve()), str((src / "tb" / "sgpm_tb.sv").resolve())]
    command = shlex.split(args.sim) + rtl + [str(Path(cells).resolve())] + models + bench + [
        str(probe_path.resolve()), "--top", "sgpm_tb", "--seed", "1", "--threads", str(args.threads)] + plusargs
    (work / "command.txt").write_text(shlex.join(command) + "\n")
    log_path = work / "sim.log"
    start = time.time()
    try:
        status = run_logged(command, log_path, args.timeout, cwd=run_dir)
    except ModelError as error:
        fail(str(error))
    lines = log_path.read_text(errors="replace").splitlines()
    if status != 0 or "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        first = next((line for line in lines if line.startswith("BENCH FAIL")), "no verdict")
        length = next((line for line in lines if line.startswith("run length:")), "no run length")
        fail(f"the workload did not pass on {src} (exit {status}, {length}), first: {first} (see {log_path})")
    records = [line.split()[1:] for line in lines if line.startswith("ACTIVITY ")]
    if not records:
        fail(f"{log_path}: the probe printed nothing")
    length = next((line for line in lines if line.startswith("run length:")), "")
    return records, length, time.time() - start


def hierarchical(scope, expression):
    """The expression with each name taken in the given scope of the bench."""
    return re.sub(r"(?<![\w.'$])([A-Za-z_]\w*)", lambda match: f"sgpm_tb.dut.{scope}.{match.group(1)}", expression)


GATE_PROBE = """\
module lowpower_gate_probe (
  input logic clk_in,
  input logic enable
);

  longint open_cycles = 0;
  longint cycles = 0;
  longint root_cycles = 0;

  always @(posedge clk_in) begin
    cycles++;
    if (enable === 1'b1) open_cycles++;
  end

  always @(posedge sgpm_tb.clk) root_cycles++;

  final $display("ACTIVITY gate %m %0d %0d %0d", open_cycles, cycles, root_cycles);

endmodule

bind sgpm_clock_gate lowpower_gate_probe u_lowpower_gate_probe (.clk_in (clk_in), .enable (enable));
"""


def register_probe(groups, enables):
    """Per group, the cycles in which a bit changes and the bit changes, sampled at its clock's rising edge."""
    lines = ["module lowpower_register_probe;", "", "  longint cycles_clk = 0, cycles_hclk = 0;"]
    body = {port: [] for port in CLOCK_PORTS}
    units = defaultdict(list)
    for index, (group, bits, port, cell, unit) in enumerate(groups):
        width = max(bits) + 1
        mask = sum(1 << bit for bit in bits)
        source = f"sgpm_tb.dut.{group}.QN" if cell else f"sgpm_tb.dut.{group}"
        lines.append(f"  logic [{width - 1}:0] now_{index}, last_{index}, diff_{index};")
        lines.append(f"  longint changed_{index} = 0, toggles_{index} = 0;")
        body[port].extend([
            f"    now_{index} = {width}'({source});",
            f"    diff_{index} = (now_{index} ^ last_{index}) & {width}'h{mask:x};",
            f"    if (cycles_{port} > 1 && diff_{index} != 0) changed_{index}++;",
            f"    if (cycles_{port} > 1) toggles_{index} += $countones(diff_{index});",
            f"    last_{index} = now_{index};"])
        if port == "clk":
            units[unit].append(index)
    unit_names = sorted(units)
    for index, unit in enumerate(unit_names):
        lines.append(f"  longint active_{index} = 0;")
        changes = " || ".join(f"diff_{member} != 0" for member in units[unit])
        body["clk"].append(f"    if (cycles_clk > 1 && ({changes})) active_{index}++;")
    for index, (gate, scope, expression) in enumerate(enables):
        lines.append(f"  longint enabled_{index} = 0;")
        body["clk"].append(f"    if (({hierarchical(scope, expression)}) === 1'b1) enabled_{index}++;")
    for port in CLOCK_PORTS:
        lines += ["", f"  always @(posedge sgpm_tb.{port}) begin", f"    cycles_{port}++;"] + body[port] + ["  end"]
    lines += ["", "  final begin"]
    for port in CLOCK_PORTS:
        lines.append(f"    $display(\"ACTIVITY cycles {port} %0d\", cycles_{port});")
    for index, (group, bits, port, cell, unit) in enumerate(groups):
        lines.append(f"    $display(\"ACTIVITY register {group} {port} %0d %0d\", changed_{index}, toggles_{index});")
    for index, unit in enumerate(unit_names):
        lines.append(f"    $display(\"ACTIVITY unit {unit} %0d\", active_{index});")
    for index, (gate, scope, expression) in enumerate(enables):
        lines.append(f"    $display(\"ACTIVITY enable {gate} %0d\", enabled_{index});")
    lines += ["  end", "", "endmodule", "", "bind sgpm_tb lowpower_register_probe u_lowpower_register_probe ();", ""]
    return "\n".join(lines)


def gate_records(records, root_cycles):
    """Open cycles of each clock gate, by its path below the design."""
    gates = {}
    for record in records:
        if record[0] != "gate":
            continue
        if len(record) != 5:
            fail(f"unparsed probe line: ACTIVITY {' '.join(record)}")
        path, open_cycles, cycles, root = record[1], int(record[2]), int(record[3]), int(record[4])
        match = re.match(r"^sgpm_tb\.dut\.(.+)\.u_lowpower_gate_probe$", path)
        if not match:
            fail(f"gate probe outside the design: {path}")
        if cycles != root or root != root_cycles:
            fail(f"gate {match.group(1)} saw {cycles} of {root_cycles} clk edges, so its clock is not clk")
        gates[match.group(1)] = open_cycles
    if not gates:
        fail("no clock gate reported by the probe")
    return gates


# ============================================================================
# Sign-off power
# ============================================================================

FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "pad_power_mw"]


def config_files(name):
    """The sign-off configuration of a run and the files it includes."""
    path = ROOT / "signoff" / f"{name}.toml"
    found = []
    pending = [path]
    while pending:
        path = pending.pop()
        if not path.is_file():
            fail(f"sign-off configuration {path} not found")
        config = tomllib.loads(path.read_text())
        found.append(config)
        included = config.get("include", [])
        pending += [ROOT / entry for entry in ([included] if isinstance(included, str) else included)]
    return found


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_run(run, design, netlist_path):
    run = Path(run)
    table_path = run / "power" / "instances.tsv"
    report_path = run / "report.json"
    for path in (table_path, report_path):
        if not path.is_file():
            fail(f"{path} not found")
    report = json.loads(report_path.read_text())
    figures = report.get("figures", {})
    missing = [name for name in FIGURES[:5] if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{report_path}: no figure {', '.join(missing)}")

    # The run must be of the layout whose netlist is read here
    layout = str(Path(netlist_path).with_suffix(".def"))
    inputs = report.get("inputs", {})
    if layout not in inputs:
        fail(f"{report_path}: the run did not read {layout}")
    if not Path(layout).is_file() or sha256(layout) != inputs[layout]:
        fail(f"{layout} has changed since the run {run}")

    items = report.get("checks", {}).get("power", {}).get("items", [])
    stated = re.search(r"on the run (.+?), mode ", " ".join(str(item.get("text", "")) for item in items))
    if not stated:
        fail(f"{report_path}: the power check does not name its workload")
    workload = " ".join("+" + word.lstrip("+") for word in stated.group(1).split())

    # The sign-off adds a fixed figure to each macro, as its limits state
    macro_mw = {}
    for config in config_files(report.get("name", "")):
        macro_mw.update(config.get("power", {}).get("macro_mw", {}))

    lines = table_path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{table_path}: unexpected header {lines[:1]}")
    power = {}
    added = 0.0
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            values = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"{table_path}:{number}: unparsed line {line[:80]!r}")
        name, master = fields[0], fields[1]
        if name in power:
            fail(f"{table_path}:{number}: {name} appears twice")
        if name not in design.netlist.cells:
            # Fill cells are in the database but not in the netlist
            if PHYSICAL.match(master) and values[3] == 0.0:
                continue
            fail(f"{table_path}:{number}: {name} ({master}) is not in the netlist")
        if design.netlist.cells[name][0] != master:
            fail(f"{table_path}:{number}: {name} is {master} here and {design.netlist.cells[name][0]} in the netlist")
        if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            fail(f"{table_path}:{number}: the parts of {name} do not add up to its total")
        power[name] = values[3] * 1e3
        if MACRO.match(master):
            power[name] += macro_mw.get(master, 0.0)
            added += macro_mw.get(master, 0.0)
    if not power:
        fail(f"{table_path}: no instances")
    unpowered = [name for name in design.cls if name not in power]
    if unpowered:
        fail(f"{table_path}: {len(unpowered)} cells of the netlist have no power, such as {unpowered[:3]}")
    extra = [name for name in power if name not in design.cls and power[name] != 0.0]
    if extra:
        fail(f"{table_path}: {len(extra)} physical cells draw power, such as {extra[:3]}")
    return {"path": run, "figures": figures, "power": power, "macro_added_mw": added, "macro_mw": macro_mw,
            "workload": workload}


def class_totals(design, power):
    counts = Counter()
    totals = Counter()
    for name, cls in design.cls.items():
        counts[cls] += 1
        totals[cls] += power[name]
    return counts, totals


def check_sum(run, design):
    counts, totals = class_totals(design, run["power"])
    figures = run["figures"]
    measured = figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"]
    cells = sum(totals[cls] for cls in CELL_CLASSES)
    if abs(cells - measured) > SUM_TOLERANCE_MW:
        fail(f"{run['path']}: the cell classes add up to {cells:.3f} mW against the sign-off's "
             f"clock + sequential + combinational of {measured:.3f} mW")
    if abs(totals["macros"] - figures["macro_power_mw"]) > SUM_TOLERANCE_MW:
        fail(f"{run['path']}: the macros add up to {totals['macros']:.3f} mW against its macro figure of "
             f"{figures['macro_power_mw']:.3f} mW")
    run["cell_power_mw"] = measured
    run["class_sum_mw"] = cells
    return counts, totals


# ============================================================================
# Activity of release 2.0
# ============================================================================

def register_groups(design):
    groups = defaultdict(list)
    for name, port in design.clock_root.items():
        group, bit = register_of(name)
        groups[(group, port, "$_" not in name)].append(bit)
    return [(group, sorted(bits), port, cell, unit_of_name(group) or NO_UNIT)
            for (group, port, cell), bits in sorted(groups.items())]


def read_activity(records, groups):
    activity = {"cycles": {}, "registers": {}, "units": {}, "enables": {}}
    for record in records:
        kind = record[0]
        try:
            if kind == "cycles" and len(record) == 3:
                activity["cycles"][record[1]] = int(record[2])
            elif kind == "register" and len(record) == 5:
                activity["registers"][(record[1], record[2])] = (int(record[3]), int(record[4]))
            elif kind == "unit" and len(record) == 3:
                activity["units"][record[1]] = int(record[2])
            elif kind == "enable" and len(record) == 3:
                activity["enables"][record[1]] = int(record[2])
            elif kind != "gate":
                raise ValueError
        except ValueError:
            fail(f"unparsed probe line: ACTIVITY {' '.join(record)}")
    for port in CLOCK_PORTS:
        if not activity["cycles"].get(port):
            fail(f"the probe counted no {port} cycles")
    missing = [group for group, _, port, _, _ in groups if (group, port) not in activity["registers"]]
    if missing:
        fail(f"the probe reported no changes of {len(missing)} register groups, such as {missing[:3]}")
    missing = [gate for gate, _ in NEW_GATES if gate not in activity["enables"]]
    if missing:
        fail(f"the probe reported no enable of {', '.join(missing)}")
    activity["gates"] = gate_records(records, activity["cycles"]["clk"])
    return activity


# ============================================================================
# Tables
# ============================================================================

def rst_table(columns, rows):
    """A simple table; columns are (heading, 'l' or 'r')."""
    widths = [len(heading) for heading, _ in columns]
    for row in rows:
        for index, cell in enumerate(row):
            widths[index] = max(widths[index], len(cell))
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) if align == "l" else cell.rjust(width)
                         for cell, width, (_, align) in zip(cells, widths, columns)).rstrip()

    body = [line(row) for row in rows if row]
    return "\n".join([rule, line([heading for heading, _ in columns]), rule] + body + [rule, ""])


def mw(value):
    return f"{value:.3f}"


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def median(values):
    ordered = sorted(values)
    middle = len(ordered) // 2
    return ordered[middle] if len(ordered) % 2 else (ordered[middle - 1] + ordered[middle]) / 2


def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * (len(ordered) - 1) + 0.5))]


def label_of(run):
    return run["path"].name


def paragraph(text):
    return textwrap.fill(text, width=100, break_long_words=False, break_on_hyphens=False)


def unit_order(design, power):
    totals = Counter()
    for name, shares in design.unit.items():
        for unit, share in shares.items():
            totals[unit] += share * power[name]
    special = ["spare", SHARED_TREE, NO_UNIT]
    named = sorted((unit for unit in totals if unit not in special), key=lambda unit: -totals[unit])
    return named + [unit for unit in special if unit in totals]


def collapse(group):
    return re.sub(r"g_spare\[\d+\]", "g_spare[*]", group)


def gate_path(icg):
    return icg[:-len(".u_icg")] if icg.endswith(".u_icg") else icg


class Breakdown:
    def __init__(self, design, runs, activity, workload):
        self.design = design
        self.runs = runs
        self.activity = activity
        self.workload = workload
        self.main = runs[0]
        self.cycles = activity["cycles"]["clk"]
        self.sections = []

    def flops_behind(self):
        behind = defaultdict(list)
        for name, (port, gate) in self.design.clocked.items():
            if gate and self.design.cls.get(name) == "flops_gated":
                behind[gate_path(gate)].append(name)
        return behind

    def gate_share(self, gate):
        return self.activity["gates"][gate] / self.cycles

    def write(self):
        self.totals()
        self.classes()
        self.units()
        self.rules()
        self.ungated_flops()
        self.new_gates()
        self.old_gates()
        self.flop_power()
        self.figures()
        return "\n".join(self.sections)

    def add(self, title, text, table=None):
        self.sections.append(f"{title}\n{'=' * len(title)}\n\n{paragraph(text)}\n")
        if table:
            self.sections.append(table)

    def note(self, text, table=None):
        self.sections.append(f"{paragraph(text)}\n")
        if table:
            self.sections.append(table)

    def totals(self):
        rows = []
        for figure in FIGURES + ["workload_ns"]:
            if all(isinstance(run["figures"].get(figure), (int, float)) for run in self.runs):
                rows.append([figure] + [mw(run["figures"][figure]) for run in self.runs])
        rows.append(["cell_power_mw"] + [mw(run["cell_power_mw"]) for run in self.runs])
        rows.append(["sum of the cell classes"] + [mw(run["class_sum_mw"]) for run in self.runs])
        columns = [("Figure", "l")] + [(label_of(run), "r") for run in self.runs]
        runs = " and ".join(f"{run['path']} ({run['workload']})" for run in self.runs)
        text = (f"The sign-off runs are {runs}, each with its own gate-level run of the workload and at the "
                f"typical corner. cell_power_mw is clock_power_mw + sequential_power_mw + "
                f"combinational_power_mw, and the cell classes of section 2 must add up to it within "
                f"{SUM_TOLERANCE_MW} mW. The figures of both "
                f"runs are given in the following table, in mW and ns.")
        self.add("Sign-off figures", text, rst_table(columns, rows))

    def classes(self):
        per_run = [class_totals(self.design, run["power"]) for run in self.runs]
        counts = per_run[0][0]
        rows = []
        for key, title in CLASSES:
            row = [title, f"{counts[key]:,}"]
            for (_, totals), run in zip(per_run, self.runs):
                row += [mw(totals[key]), percent(totals[key], run["figures"]["power_mw"])]
            rows.append(row)
        rows.append([])
        row = ["all", f"{sum(counts.values()):,}"]
        for (_, totals), run in zip(per_run, self.runs):
            row += [mw(sum(totals.values())), percent(sum(totals.values()), run["figures"]["power_mw"])]
        rows.append(row)
        columns = [("Class", "l"), ("Cells", "r")]
        for run in self.runs:
            columns += [(f"mW {label_of(run)}", "r"), ("%", "r")]
        added = ", ".join(f"{value:g} mW for each {master}" for master, value in sorted(self.main["macro_mw"].items()))
        synthesized = sum(1 for name, cls in self.design.cls.items()
                          if cls == "buffers" and re.match(r"^_\d+_$", name))
        text = (f"Every instance of the final netlist falls in one class. A flop is gated when a clock gate lies "
                f"between it and its clock port, and a clock-tree buffer is gated on the same rule. Other buffers "
                f"are the buffer cells outside the clock tree that the layout added (hold, repair, port, slew and "
                f"scan-enable buffers), with {synthesized} left by synthesis. Logic holds everything else, "
                f"inverters, ties and the spare islands' gates included. Tap and fill cells draw no power and are "
                f"left out. The macros hold what Liberty gives them and the figure that the sign-off's limits "
                f"add to each ({added or 'none'}, {mw(self.main['macro_added_mw'])} mW in all). The cells and "
                f"power of each class, with its share of power_mw, are as follows.")
        self.add("Power by class", text, rst_table(columns, rows))
        counts, totals = per_run[0]
        self.note(f"The classes make up the sign-off's own figures. clock_power_mw is the clock-tree buffers and "
                  f"the gates ({mw(totals['tree_ungated'] + totals['tree_gated'] + totals['gates'])} mW), "
                  f"sequential_power_mw the flops ({mw(totals['flops_ungated'] + totals['flops_gated'])} mW) and "
                  f"combinational_power_mw the other buffers and logic "
                  f"({mw(totals['buffers'] + totals['logic'])} mW), at {label_of(self.main)}.")

    def unit_table(self, run):
        table = defaultdict(Counter)
        cells = Counter()
        for name, shares in self.design.unit.items():
            for unit, share in shares.items():
                table[unit][self.design.cls[name]] += share * run["power"][name]
                cells[unit] += share
        return table, cells

    def units(self):
        table, cells = self.unit_table(self.main)
        others = [self.unit_table(run)[0] for run in self.runs[1:]]
        short = {"flops_ungated": "Flops", "flops_gated": "Gated flops", "gates": "Gates", "tree_ungated": "Tree",
                 "tree_gated": "Gated tree", "buffers": "Buffers", "logic": "Logic", "macros": "Macros"}
        columns = [("Unit", "l"), ("Cells", "r")] + [(short[key], "r") for key, _ in CLASSES] + \
                  [(f"All {label_of(self.main)}", "r")] + [(f"All {label_of(run)}", "r") for run in self.runs[1:]]
        rows = []
        for unit in unit_order(self.design, self.main["power"]):
            rows.append([unit, f"{cells[unit]:,.0f}"] + [mw(table[unit][key]) for key, _ in CLASSES] +
                        [mw(sum(table[unit].values()))] + [mw(sum(other[unit].values())) for other in others])
        rows.append([])
        rows.append(["all", f"{sum(cells.values()):,.0f}"] +
                    [mw(sum(table[unit][key] for unit in table)) for key, _ in CLASSES] +
                    [mw(sum(sum(row.values()) for row in table.values()))] +
                    [mw(sum(sum(row.values()) for row in other.values())) for other in others])
        text = (f"A cell takes the unit of the first component of its name, and the spare islands (g_spare[*] "
                f"and u_*.u_spare) form the unit spare. A cell whose name holds no unit takes the units of the "
                f"flops and macros in its fan-in, traced back through combinational cells and stopping at flops, "
                f"macros and ports. Where that fan-in holds more than one unit, the cell's power is split equally "
                f"over them, and its count too. Clock-tree buffers take the unit of every flop and macro that they "
                f"clock through the tree and gates below them, or {SHARED_TREE} where those are of more than one "
                f"unit. What no rule assigns is under {NO_UNIT}. The power of each unit and class at "
                f"{label_of(self.main)} is given in mW below, with each unit's total at both grades.")
        self.add("Power by unit", text, rst_table(columns, rows))

    def rules(self):
        power = self.main["power"]
        counts = Counter()
        totals = Counter()
        remainder = Counter()
        remainder_power = Counter()
        for name, rule in self.design.rule.items():
            if rule == "tree" and SHARED_TREE in self.design.unit[name]:
                rule = "shared"
            counts[rule] += 1
            totals[rule] += power[name]
            if rule == "none":
                kind = "synthesis" if re.match(r"^_\d+_", name) else re.sub(r"_?\d+(_\d+)*$", "", name)
                remainder[kind] += 1
                remainder_power[kind] += power[name]
        titles = [("name", "unit in the name"), ("fan-in", "fan-in in one unit"),
                  ("split", "fan-in split over units"), ("tree", "clock tree of one unit"),
                  ("shared", SHARED_TREE), ("none", NO_UNIT)]
        rows = [[title, f"{counts[rule]:,}", mw(totals[rule])] for rule, title in titles]
        columns = [("Rule", "l"), ("Cells", "r"), (f"mW {label_of(self.main)}", "r")]
        self.add("Assignment rules", "The cells and power that each rule of section 3 assigns are as follows.",
                 rst_table(columns, rows))
        rows = [[kind, f"{remainder[kind]:,}", mw(remainder_power[kind])]
                for kind in sorted(remainder, key=lambda kind: (-remainder_power[kind], kind))]
        self.note(f"The cells under {NO_UNIT} have only ports, or no input at all, in their fan-in. They are the "
                  f"following, by the stem of their names.",
                  rst_table([("Name", "l"), ("Cells", "r"), (f"mW {label_of(self.main)}", "r")], rows))

    def ungated_flops(self):
        power = self.main["power"]
        registers = self.activity["registers"]
        entries = {}
        for name, cls in self.design.cls.items():
            if cls != "flops_ungated":
                continue
            group, _ = register_of(name)
            port = self.design.clock_root[name]
            entry = entries.setdefault((collapse(group), port), {"flops": 0, "power": 0.0, "groups": set(),
                                                                  "unit": unit_of_name(name) or NO_UNIT})
            entry["flops"] += 1
            entry["power"] += power[name]
            entry["groups"].add(group)
        order = {unit: index for index, unit in enumerate(unit_order(self.design, power))}
        rows = []
        total = Counter()
        for (group, port), entry in sorted(entries.items(), key=lambda item: (order[item[1]["unit"]],
                                                                               -item[1]["power"], item[0])):
            cycles = self.activity["cycles"][port]
            changed = max(registers[(member, port)][0] for member in entry["groups"])
            toggles = sum(registers[(member, port)][1] for member in entry["groups"])
            rows.append([group, entry["unit"], port, f"{entry['flops']:,}", f"{entry['power'] * 1e3:.1f}",
                         percent(changed, cycles), percent(toggles, entry["flops"] * cycles)])
            total[port, "flops"] += entry["flops"]
            total[port, "mW"] += entry["power"]
        columns = [("Register", "l"), ("Unit", "l"), ("Clock", "l"), ("Flops", "r"), ("uW", "r"),
                   ("Changes %", "r"), ("Each %", "r")]
        text = (f"The workload ({self.workload}) ran for {self.activity['cycles']['clk']:,} clk cycles and "
                f"{self.activity['cycles']['hclk']:,} hclk cycles on release 2.0's RTL, and each register was "
                f"sampled at the rising edge of its clock. On the ungated clocks, {total['clk', 'flops']:,} flops "
                f"on clk draw {mw(total['clk', 'mW'])} mW and {total['hclk', 'flops']:,} on hclk draw "
                f"{mw(total['hclk', 'mW'])} mW at {label_of(self.main)}. Every register group of them is listed "
                f"below, by unit. Changes is the share of the cycles in which any flop of the group changes (for "
                f"the spare islands, the largest of any island) and each is the mean share of one of its flops.")
        self.add("Flops on the ungated clocks", text, rst_table(columns, rows))

    def new_gates(self):
        rows = []
        for gate, expression in NEW_GATES:
            enabled = self.activity["enables"][gate]
            rows.append([gate, expression, f"{enabled:,}", percent(enabled, self.cycles)])
        columns = [("Gate of release 2.1", "l"), ("Enable", "l"), ("Cycles", "r"), ("Open %", "r")]
        text = (f"Each enable of the release 2.1 gates was evaluated on release 2.0's RTL, in the scope of the "
                f"gate's unit, at the rising edge of clk. The share of the {self.cycles:,} workload cycles in which "
                f"it is true is the open share expected of the new gate, and lowpower/gates.tsv holds it for the "
                f"open-cycle check of release 2.1. The shares are as follows.")
        self.add("Enables of the release 2.1 gates", text, rst_table(columns, rows))

    def old_gates(self):
        power = self.main["power"]
        behind = self.flops_behind()
        missing = sorted(set(behind) - set(self.activity["gates"]))
        if missing:
            fail(f"clock gates of the netlist not seen in the RTL run: {missing[:3]}")
        rows = []
        for gate in sorted(self.activity["gates"], key=lambda gate: (-len(behind.get(gate, [])), gate)):
            flops = behind.get(gate, [])
            rows.append([gate, f"{len(flops):,}", f"{sum(power[name] for name in flops) * 1e3:.1f}",
                         percent(self.activity["gates"][gate], self.cycles)])
        columns = [("Gate of release 2.0", "l"), ("Flops", "r"), ("Flops uW", "r"), ("Open %", "r")]
        text = ("The gates of release 2.0 were open in the following shares of the workload cycles. The flops "
                "behind each gate and their power are those of the final netlist.")
        self.add("Gates of release 2.0", text, rst_table(columns, rows))

    def flop_groups(self):
        power = self.main["power"]
        groups = {"closed": [], "open": [], "clk": [], "spare": []}
        for gate, flops in self.flops_behind().items():
            share = self.gate_share(gate)
            if share < 0.05:
                groups["closed"] += [power[name] * 1e3 for name in flops]
            elif share > 0.5:
                groups["open"] += [power[name] * 1e3 for name in flops]
        for name, cls in self.design.cls.items():
            if cls == "flops_ungated" and self.design.clock_root[name] == "clk":
                groups["spare" if unit_of_name(name) == "spare" else "clk"].append(power[name] * 1e3)
        for key, values in groups.items():
            if not values:
                fail(f"no flops in the group {key} of the flop power table")
        return groups

    def flop_power(self):
        groups = self.flop_groups()
        titles = [("closed", "behind a gate open in under 5% of cycles"),
                  ("open", "behind a gate open in over 50% of cycles"),
                  ("clk", "on the ungated clk, spare islands left out"),
                  ("spare", "of the spare islands on clk, D tied low")]
        rows = []
        for key, title in titles:
            values = groups[key]
            rows.append([title, f"{len(values):,}", f"{min(values):.3f}", f"{quantile(values, 0.1):.3f}",
                         f"{median(values):.3f}", f"{quantile(values, 0.9):.3f}", f"{max(values):.3f}"])
        columns = [("Flops", "l"), ("Count", "r"), ("Least", "r"), ("10%", "r"), ("Median", "r"), ("90%", "r"),
                   ("Most", "r")]
        text = (f"The power of one flop depends mostly on how often its clock pin toggles. The table gives it in uW "
                f"at {label_of(self.main)} for flops behind gates that are mostly closed or mostly open, and for "
                f"flops on the ungated clk.")
        self.add("Power of one flop", text, rst_table(columns, rows))

    def figures(self):
        design = self.design
        counts, totals = class_totals(design, self.main["power"])
        power = self.main["power"]
        clk_flops = [name for name, cls in design.cls.items()
                     if cls == "flops_ungated" and design.clock_root[name] == "clk"]
        clk_mw = sum(power[name] for name in clk_flops)
        tree_mw = totals["tree_ungated"] + totals["tree_gated"]
        blend = [name for name in design.clock_root if unit_of_name(name) == "u_blend"]
        blend_gated = [name for name in blend if design.cls[name] == "flops_gated"]
        behind = self.flops_behind()
        blend_gates = [gate for gate in behind if gate.startswith("u_blend.")]
        if not blend_gates:
            fail("no gates found in u_blend")
        weighted = 100 * sum(len(behind[gate]) * self.gate_share(gate) for gate in blend_gates) / \
            sum(len(behind[gate]) for gate in blend_gates)
        active = 100 * self.activity["units"]["u_blend"] / self.cycles
        groups = self.flop_groups()
        closed = (quantile(groups["closed"], 0.1), quantile(groups["closed"], 0.9))
        spare = median(groups["spare"])

        def verdict(equal):
            return "confirmed" if equal else "corrected"

        def near(stated, measured):
            return verdict(abs(stated - measured) <= max(0.02 * stated, 0.005))

        def other(run):
            counts_other, totals_other = class_totals(design, run["power"])
            flops = sum(run["power"][name] for name in clk_flops)
            return {"flops": flops, "tree_ungated": totals_other["tree_ungated"],
                    "clock": totals_other["tree_ungated"] + totals_other["tree_gated"] + totals_other["gates"]}

        second = other(self.runs[1]) if len(self.runs) > 1 else None
        clock_mw = tree_mw + totals["gates"]
        rows = [
            ["flops on the ungated clk", "1,587", f"{len(clk_flops):,}", verdict(len(clk_flops) == 1587)],
            ["their power (mW)", "2.17", f"{clk_mw:.2f}", near(2.17, clk_mw), "flops"],
            ["ungated clock-tree buffers", "117", f"{counts['tree_ungated']:,}",
             verdict(counts["tree_ungated"] == 117)],
            ["their power (mW)", "1.81", f"{totals['tree_ungated']:.2f}", near(1.81, totals["tree_ungated"]),
             "tree_ungated"],
            ["clock tree with its gates (mW)", "4.27", f"{clock_mw:.2f}", near(4.27, clock_mw), "clock"],
            ["u_blend flops behind a gate", "452 of 457", f"{len(blend_gated)} of {len(blend)}",
             verdict((len(blend_gated), len(blend)) == (452, 457))],
            ["u_blend busy, gates open by flops (%)", "71", f"{weighted:.1f}", verdict(abs(weighted - 71) <= 2)],
            ["flop behind a closed gate, 10% to 90% (uW)", "0.01 to 0.06", f"{closed[0]:.2f} to {closed[1]:.2f}",
             verdict(abs(closed[0] - 0.01) <= 0.005 and abs(closed[1] - 0.06) <= 0.005)],
            ["flop clocked every cycle, D tied low (uW)", "1.38", f"{spare:.2f}", near(1.38, spare)],
        ]
        columns = [("Figure", "l"), ("Stated", "r"), (label_of(self.main), "r")]
        if second:
            columns.append((label_of(self.runs[1]), "r"))
        columns.append(("Verdict", "l"))
        for row in rows:
            key = row.pop() if len(row) == 5 else None
            if second:
                row.insert(3, f"{second[key]:.2f}" if key else "")
        text = (f"The figures below were stated for release 2.0 ahead of this breakdown and are checked at "
                f"{label_of(self.main)}, with the power at the other grade beside them. A count is confirmed when "
                f"it is equal, a power when it is within 2% (or 0.005 of its unit) and a share when it is within "
                f"2 points. Otherwise the measured value replaces it. The clock-tree buffers and their gates make "
                f"up clock_power_mw. u_blend is taken as busy while its gates are open, weighted by the flops "
                f"behind each, and some flop of it changes in {active:.1f}% of the cycles. A flop clocked every "
                f"cycle is taken as a spare island's flop, whose D never changes, and the median flop on the "
                f"ungated clk draws {median(groups['clk']):.2f} uW.")
        self.add("Figures confirmed or corrected", text, rst_table(columns, rows))


# ============================================================================
# Main
# ============================================================================

def write_gates(path, activity, source):
    cycles = activity["cycles"]["clk"]
    lines = [f"# written by lowpower/breakdown.py from the workload on {source}, {cycles} clk cycles",
             "gate\tenable\topen_cycles\tcycles\texpected_share"]
    for gate, expression in NEW_GATES:
        enabled = activity["enables"][gate]
        lines.append(f"{gate}\t{expression}\t{enabled}\t{cycles}\t{enabled / cycles:.6f}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Power of release 2.0 by class, unit and register")
    parser.add_argument("--netlist", required=True, help="final netlist of the signed-off layout")
    parser.add_argument("--run", action="append", required=True, help="sign-off run folder, the main one first")
    parser.add_argument("--src", required=True, help="patched source copy of release 2.0")
    parser.add_argument("--sim", required=True, help="simulator command line")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the kit cells")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the workload run")
    parser.add_argument("--workload", default="+test=workload +period_ns=0.909")
    parser.add_argument("--work", required=True, help="folder of the simulation")
    parser.add_argument("--out", required=True, help="table to write (.rst)")
    parser.add_argument("--gates", required=True, help="expected open shares of the new gates (.tsv)")
    args = parser.parse_args()

    start = time.time()
    try:
        plusargs = args.workload.split()
        design_path = Path(args.src) / "design.json"
        if not design_path.is_file():
            fail(f"{design_path} not found")
        runs_listed = json.loads(design_path.read_text())["bench"]["plusargs"]
        if not plusargs or plusargs[0] != "+test=workload":
            fail(f"the workload must start with +test=workload, not {args.workload!r}")
        if not any(set(entry.split()) <= set(plusargs) for entry in runs_listed if "+test=workload" in entry.split()):
            fail(f"{design_path} lists no bench run {args.workload}")

        design = Design(Netlist(args.netlist))
        runs = [read_run(run, design, args.netlist) for run in args.run]
        if set(runs[0]["workload"].split()) != set(plusargs):
            fail(f"{runs[0]['path']} ran the workload {runs[0]['workload']}, not {args.workload}")
        for run in runs:
            check_sum(run, design)
            figures = run["figures"]
            print(f"{label_of(run)}: cell_power_mw {run['cell_power_mw']:.3f} (clock {figures['clock_power_mw']:.3f}"
                  f" + sequential {figures['sequential_power_mw']:.3f} + combinational "
                  f"{figures['combinational_power_mw']:.3f}), cell classes {run['class_sum_mw']:.3f} mW")

        groups = register_groups(design)
        enables = [(gate, gate.rsplit(".", 1)[0], expression) for gate, expression in NEW_GATES]
        probe = register_probe(groups, enables) + "\n" + GATE_PROBE
        records, length, seconds = simulate(args.src, probe, args.work, args, plusargs)
        activity = read_activity(records, groups)
        print(f"workload on {args.src}: {length} in {seconds:.0f} s")

        workload = " ".join(plusargs)
        text = Breakdown(design, runs, activity, workload).write()
        title = "Power breakdown of release 2.0"
        runs_read = " and ".join(str(run["path"]) for run in runs)
        intro = (f"Release 2.0 is the compact derivative of the block, laid out in ASAP7 from the patched RTL. "
                 f"This breakdown divides its signed-off power by cell class, by unit and by register, and gives "
                 f"the activity of its registers and clock gates on the workload, against which the register "
                 f"clock gates of release 2.1 are checked. The netlist is {args.netlist}.")
        header = (f".. Generated by lowpower/breakdown.py from {runs_read}, with the workload ({workload}) "
                  f"simulated on {args.src}.\n\n{'=' * len(title)}\n{title}\n{'=' * len(title)}\n\n"
                  f".. sectnum::\n   :suffix: .\n\n{paragraph(intro)}\n\n")
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(header + text)
        write_gates(args.gates, activity, args.src)
    except CheckError as error:
        print(f"breakdown: FAIL {error}")
        return 1
    print(f"breakdown: wrote {args.out} and {args.gates} in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
