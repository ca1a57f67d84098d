#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_check.py : spare islands and REVISION ties in a netlist
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import gzip
import os
import re
import sys
import traceback
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))

from layout_lib import read_settings  # noqa: E402

# ============================================================================
# Release 1.4 islands and ties
# ============================================================================

# Island cells by instance suffix and family. The flops are DFFHQNx1 in
# synthesis and SDFHx1 after the scan swap.
KIT = {
    "u_tie":     ("TIELOx1",),
    "u_flop_0":  ("DFFHQNx1", "SDFHx1"),
    "u_flop_1":  ("DFFHQNx1", "SDFHx1"),
    "u_inv_0":   ("INVx1",),
    "u_inv_1":   ("INVx1",),
    "u_buf_0":   ("BUFx2",),
    "u_buf_1":   ("BUFx2",),
    "u_nand2_0": ("NAND2x1",),
    "u_nand2_1": ("NAND2x1",),
    "u_nor2_0":  ("NOR2x1",),
    "u_aoi22_0": ("AOI22x1",),
    "u_oai22_0": ("OAI22x1",),
    "u_xor2_0":  ("XOR2x1",),
}
FLOPS = ("u_flop_0", "u_flop_1")
KIT_VT = "L"

HCLK_ISLANDS = ["u_regs.g_spare[0].u_spare", "u_regs.g_spare[1].u_spare"]
ISLANDS = ([f"g_spare[{index}].u_spare" for index in range(37)]
           + ["u_cmd.u_spare", "u_select.u_spare"] + HCLK_ISLANDS)
NOT_ISLAND = ("FILLER", "TAPCELL", "DECAP")

REVISION = 2
REVISION_BITS = 4
CONFIG_LSB = 8
TIE_PAIR = "u_regs.u_rev_id.g_bit[{bit}].u_{side}"
TIE_FAMILY = {"hi": "TIEHIx1", "lo": "TIELOx1"}

MASTER = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL|SRAM)$")


def island_clock(island):
    return "hclk" if island in HCLK_ISLANDS else "clk"


def split_master(master):
    match = MASTER.match(master)
    return (match.group(1), match.group(2)) if match else (master, "")


def spare_pattern(settings_path):
    settings = read_settings(settings_path)
    if "spare_pattern" not in settings:
        raise CheckError(f"no spare_pattern in {settings_path}")
    return settings["spare_pattern"]


def group_islands(cells, pattern):
    """{island: {suffix: (instance, master)}} of the instances that match the pattern."""
    islands = defaultdict(dict)
    for name, master in cells.items():
        if master.startswith(NOT_ISLAND) or not fnmatch.fnmatchcase(name, pattern):
            continue
        island, _, suffix = name.rpartition(".")
        islands[island][suffix] = (name, master)
    return islands


def judge_islands(islands, any_vt=False):
    """Faults and per-island lines of a grouped island set, the same for a netlist or a DEF."""
    faults = []
    lines = []
    vts = Counter()
    flops = 0
    cells = 0
    for island in sorted(islands, key=natural_key):
        members = islands[island]
        cells += len(members)
        missing = [suffix for suffix in KIT if suffix not in members]
        extra = sorted(suffix for suffix in members if suffix not in KIT)
        wrong = []
        for suffix, (name, master) in sorted(members.items()):
            family, vt = split_master(master)
            vts[vt or "?"] += 1
            if suffix in KIT and family not in KIT[suffix]:
                wrong.append(f"{suffix} is {master}")
            if vt != KIT_VT and not any_vt:
                wrong.append(f"{suffix} is {master}, not {KIT_VT}VT")
            if suffix in FLOPS and family in KIT[suffix]:
                flops += 1
        if island not in ISLANDS:
            faults.append(f"{island} is not an island of release 1.4")
        if missing:
            faults.append(f"{island} lacks {', '.join(missing)}")
        if extra:
            faults.append(f"{island} has cells outside the kit: {', '.join(extra)}")
        faults.extend(f"{island}: {text}" for text in wrong)
        flop_masters = "/".join(sorted({members[suffix][1] for suffix in FLOPS if suffix in members})) or "-"
        state = "complete" if not (missing or extra or wrong) else "FAULT"
        lines.append(f"{island:<28} {len(members):>5}  {flop_masters:<22} {state}")
    absent = [island for island in ISLANDS if island not in islands]
    if absent:
        faults.append(f"{len(absent)} islands absent, such as {absent[0]}")
    expected_cells = len(ISLANDS) * len(KIT)
    expected_flops = len(ISLANDS) * len(FLOPS)
    if len(islands) != len(ISLANDS):
        faults.append(f"{len(islands)} islands, {len(ISLANDS)} expected")
    if cells != expected_cells:
        faults.append(f"{cells} island cells, {expected_cells} expected")
    if flops != expected_flops:
        faults.append(f"{flops} island flops, {expected_flops} expected")
    summary = (f"{len(islands)} islands of {len(ISLANDS)}, {cells} cells of {expected_cells}, "
               f"{flops} flops of {expected_flops}; Vt " + (", ".join(f"{vt} {count}" for vt, count in sorted(vts.items())) or "-"))
    return faults, lines, summary


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


class CheckError(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================

LIBERTY = re.compile(r'\b(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)|\b(direction|clock)\s*:\s*"?(\w+)')


def default_libs():
    home = os.environ.get("FLOW_HOME")
    if not home:
        return []
    lib = Path(home) / "platforms" / "asap7" / "lib" / "NLDM"
    paths = []
    for vt in ("LVT", "RVT", "SLVT"):
        paths += [lib / f"asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz", lib / f"asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
                  lib / f"asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz", lib / f"asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz"]
    paths += [lib / "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib", lib / "fakeram7_64x256.lib", lib / "fakeregfile_128x64.lib"]
    return [str(path) for path in paths]


class Library:
    """Pin directions and clock pins of the cells, by master and base pin name."""

    def __init__(self, paths):
        if not paths:
            raise CheckError("no Liberty files (give --lib or set FLOW_HOME)")
        self.pins = {}
        self.clocks = defaultdict(set)
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            try:
                with opener(path, "rt", errors="replace") as handle:
                    text = handle.read()
            except OSError as error:
                raise CheckError(f"cannot read {path}: {error}")
            cell = pin = None
            for match in LIBERTY.finditer(text):
                group, name, attribute, value = match.groups()
                if group == "cell":
                    cell, pin = name, None
                    self.pins[cell] = {}
                elif group and cell:
                    pin = name.split("[")[0]
                elif attribute == "direction" and cell and pin:
                    self.pins[cell].setdefault(pin, value)
                elif attribute == "clock" and cell and pin and value == "true":
                    self.clocks[cell].add(pin)

    def direction(self, master, pin):
        return self.pins.get(master, {}).get(pin.split("[")[0])

    def is_tie(self, master):
        directions = self.pins.get(master, {}).values()
        return "output" in directions and "input" not in directions

    def is_sequential(self, master):
        pins = self.pins.get(master, {})
        if self.clocks.get(master):
            return True
        return pins.get("CLK") == "input" and ("QN" in pins or "Q" in pins)


# ============================================================================
# Verilog netlist
# ============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d+|\S")
CONSTANT = re.compile(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-F_xXzZ?]+)$")
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "logic", "tri")


def plain_name(token):
    """A Verilog identifier as the layout and the reports spell it: no escapes."""
    return token[1:].replace("\\", "") if token.startswith("\\") else token


def constant_bits(token):
    match = CONSTANT.match(token)
    if not match:
        raise CheckError(f"bad constant {token}")
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        if base != 2:
            raise CheckError(f"unknown bits in {token}")
        bits = [f"1'b{digit.lower()}" for digit in digits.rjust(width, "0")[-width:]]
    else:
        value = int(digits, base)
        bits = [f"1'b{(value >> index) & 1}" for index in reversed(range(width))]
    return bits


def is_constant(net):
    return net.startswith("1'b")


class Netlist:
    """Flat gate-level module: ports by bit, cells, their pin nets and assigns."""

    def __init__(self, path, top="sgpm"):
        self.path = path
        self.top = top
        self.ports = {}
        self.ranges = {}
        self.cells = {}
        self.connections = {}
        self.assigns = []
        self.modules = set()
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        self._parse(text)
        if top not in self.modules:
            raise CheckError(f"module {top} not found in {path}")
        nested = sorted(set(self.cells.values()) & self.modules)
        if nested:
            raise CheckError(f"{path} is hierarchical (instance of module {nested[0]})")

    def _parse(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        statement = []
        module = None
        for token in TOKEN.findall(text):
            if token == "endmodule" and not statement:
                module = None
                continue
            if token != ";":
                statement.append(token)
                continue
            if statement[0] == "module":
                module = statement[1]
                self.modules.add(module)
                self._header(module, statement[2:])
            elif module is None:
                raise CheckError(f"statement outside a module: {' '.join(statement[:6])}")
            elif module == self.top:
                self._statement(statement)
            statement = []
        if statement:
            raise CheckError(f"unterminated statement: {' '.join(statement[:6])}")

    def _header(self, module, tokens):
        if module != self.top or not tokens:
            return
        if tokens[0] != "(" or tokens[-1] != ")":
            raise CheckError(f"unexpected header of module {module}")
        inner = tokens[1:-1]
        if any(token in ("input", "output", "inout") for token in inner):
            for part in split_top(inner, ","):
                if part and part[0] in ("input", "output", "inout"):
                    current = part
                    self._declare(part)
                elif part:
                    self._declare(current[:-1] + part)

    def _statement(self, tokens):
        head = tokens[0]
        if head in DECLARATIONS:
            self._declare(tokens)
        elif head == "assign":
            for part in split_top(tokens[1:], ","):
                if "=" not in part:
                    raise CheckError(f"bad assign {' '.join(tokens[:8])}")
                equal = part.index("=")
                left, right = self.bits(part[:equal]), self.bits(part[equal + 1:])
                if len(right) < len(left):
                    right = ["1'b0"] * (len(left) - len(right)) + right
                right = right[len(right) - len(left):]
                self.assigns.extend(zip(left, right))
        elif head in ("parameter", "localparam", "defparam", "supply0", "supply1", "specify", "always", "initial",
                      "generate", "function", "task"):
            raise CheckError(f"unsupported statement '{head}' in a gate-level netlist")
        else:
            self._instance(tokens)

    def _declare(self, tokens):
        kind = tokens[0]
        index = 1
        while index < len(tokens) and tokens[index] in ("wire", "reg", "logic", "signed", "tri"):
            index += 1
        span = None
        if index < len(tokens) and tokens[index] == "[":
            close = tokens.index("]", index)
            inner = tokens[index + 1:close]
            if len(inner) != 3 or inner[1] != ":":
                raise CheckError(f"bad range in {' '.join(tokens[:8])}")
            span = (int(inner[0]), int(inner[2]))
            index = close + 1
        for part in split_top(tokens[index:], ","):
            if not part:
                continue
            name = plain_name(part[0])
            if span:
                self.ranges[name] = span
            if kind in ("input", "output", "inout"):
                for bit in self.expand(name):
                    self.ports[bit] = kind
            if len(part) > 1:
                if part[1] != "=":
                    raise CheckError(f"bad declaration {' '.join(tokens[:8])}")
                right = self.bits(part[2:])
                self.assigns.extend(zip(self.expand(name), right[-len(self.expand(name)):]))

    def _instance(self, tokens):
        master = tokens[0]
        index = 1
        if index < len(tokens) and tokens[index] == "#":
            index = matching(tokens, index + 1) + 1
        if index + 1 >= len(tokens) or tokens[index + 1] != "(" or tokens[-1] != ")":
            raise CheckError(f"unparsed statement: {' '.join(tokens[:8])}")
        name = plain_name(tokens[index])
        if name in self.cells:
            raise CheckError(f"instance {name} appears twice")
        pins = []
        for part in split_top(tokens[index + 2:-1], ","):
            if not part:
                continue
            if part[0] != "." or len(part) < 4 or part[2] != "(" or part[-1] != ")":
                raise CheckError(f"positional or malformed connection on {name}: {' '.join(part[:6])}")
            pin = plain_name(part[1])
            bits = self.bits(part[3:-1])
            if len(bits) == 1:
                pins.append((pin, bits[0]))
            else:
                pins.extend((f"{pin}[{len(bits) - 1 - offset}]", bit) for offset, bit in enumerate(bits))
        self.cells[name] = master
        self.connections[name] = pins

    def expand(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def bits(self, tokens):
        if not tokens:
            return []
        if tokens[0] == "{":
            close = matching(tokens, 0)
            if close != len(tokens) - 1:
                raise CheckError(f"bad concatenation {' '.join(tokens[:8])}")
            inner = tokens[1:-1]
            if inner and inner[0].isdigit() and len(inner) > 1 and inner[1] == "{":
                return int(inner[0]) * self.bits(inner[1:])
            return [bit for part in split_top(inner, ",") for bit in self.bits(part)]
        if CONSTANT.match(tokens[0]):
            if len(tokens) != 1:
                raise CheckError(f"bad constant {' '.join(tokens)}")
            return constant_bits(tokens[0])
        name = plain_name(tokens[0])
        if len(tokens) == 1:
            return self.expand(name)
        if tokens[1] == "[" and tokens[-1] == "]":
            inner = tokens[2:-1]
            if len(inner) == 1:
                return [f"{name}[{int(inner[0])}]"]
            if len(inner) == 3 and inner[1] == ":":
                high, low = int(inner[0]), int(inner[2])
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
        raise CheckError(f"unparsed expression {' '.join(tokens[:8])}")


def matching(tokens, index):
    pairs = {"(": ")", "{": "}", "[": "]"}
    opener = tokens[index]
    depth = 0
    for position in range(index, len(tokens)):
        if tokens[position] == opener:
            depth += 1
        elif tokens[position] == pairs[opener]:
            depth -= 1
            if depth == 0:
                return position
    raise CheckError(f"unbalanced '{opener}'")


def split_top(tokens, separator):
    parts = [[]]
    depth = 0
    for token in tokens:
        if token in ("(", "{", "["):
            depth += 1
        elif token in (")", "}", "]"):
            depth -= 1
        if token == separator and depth == 0:
            parts.append([])
        else:
            parts[-1].append(token)
    return parts


# ============================================================================
# Counting the islands
# ============================================================================

def revision_ties(netlist):
    """{(bit, side): (instance, master, output net or None)} of the REVISION pairs found."""
    ties = {}
    for bit in range(REVISION_BITS):
        for side in ("hi", "lo"):
            name = TIE_PAIR.format(bit=bit, side=side)
            if name in netlist.cells:
                nets = [net for _, net in netlist.connections[name]]
                ties[(bit, side)] = (name, netlist.cells[name], nets[0] if len(nets) == 1 else None)
    return ties


def run_count(netlist, pattern, any_vt):
    out = [f"Spare-cell islands of {netlist.path}", ""]
    islands = group_islands(netlist.cells, pattern)
    faults, lines, summary = judge_islands(islands, any_vt)
    out.append(f"{'island':<28} {'cells':>5}  {'flops':<22} state")
    out += lines
    out += ["", summary, "", "REVISION tie cells"]
    ties = revision_ties(netlist)
    for bit in range(REVISION_BITS):
        for side in ("hi", "lo"):
            if (bit, side) not in ties:
                faults.append(f"REVISION tie {TIE_PAIR.format(bit=bit, side=side)} absent")
                continue
            name, master, net = ties[(bit, side)]
            if split_master(master)[0] != TIE_FAMILY[side]:
                faults.append(f"REVISION tie {name} is {master}")
            out.append(f"  {name:<34} {master:<22} {net or 'unconnected'}")
    return faults, out


# ============================================================================
# Tie cones of the CONFIG read
# ============================================================================

class Graph:
    """Drivers and loads of every net bit of a netlist, from the Liberty directions."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        self.unknown = defaultdict(set)
        self.conflicts = []
        for bit, direction in netlist.ports.items():
            if direction == "input":
                self._drive(bit, ("port", bit, None))
            else:
                self.loads[bit].append(("port", bit, None))
        for left, right in netlist.assigns:
            self._drive(left, ("assign", left, right))
            self.loads[right].append(("assign", left, right))
        for name, pins in netlist.connections.items():
            master = netlist.cells[name]
            for pin, net in pins:
                direction = library.direction(master, pin)
                if direction == "output":
                    self._drive(net, ("cell", name, pin))
                elif direction == "input":
                    self.loads[net].append(("cell", name, pin))
                else:
                    self.unknown[net].add(f"{name} ({master} {pin})")

    def _drive(self, net, source):
        if net in self.driver and self.driver[net] != source:
            self.conflicts.append(net)
        self.driver[net] = source

    def cone(self, start):
        """Nets read in the combinational fan-in of a net, with the readers of each, and the sources at its edge."""
        readers = defaultdict(list)
        edge = {}
        frontier = [start]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if is_constant(net):
                edge[net] = ("constant", net)
                continue
            source = self.driver.get(net)
            if source is None:
                if self.unknown.get(net):
                    raise CheckError(f"driver of {net} unknown: no Liberty pin for {sorted(self.unknown[net])[0]}")
                edge[net] = ("undriven", net)
                continue
            kind, name, pin = source
            if kind == "port":
                edge[net] = ("port", name)
                continue
            if kind == "assign":
                readers[pin].append(f"assign {name}")
                frontier.append(pin)
                continue
            master = self.netlist.cells[name]
            if self.library.is_tie(master):
                edge[net] = ("tie", name)
                continue
            if self.library.is_sequential(master):
                edge[net] = ("sequential", name)
                continue
            inputs = [(cell_pin, cell_net) for cell_pin, cell_net in self.netlist.connections[name]
                      if self.library.direction(master, cell_pin) == "input"]
            for cell_pin, cell_net in inputs:
                readers[cell_net].append(f"{name}/{cell_pin}")
                frontier.append(cell_net)
        return readers, edge


def run_ties(netlist, library, revision):
    out = [f"REVISION ties in {netlist.path} at revision {revision}", ""]
    faults = []
    graph = Graph(netlist, library)
    if graph.conflicts:
        faults.append(f"{len(graph.conflicts)} nets with two drivers, such as {graph.conflicts[0]}")
    ties = revision_ties(netlist)
    tie_nets = {}
    for (bit, side), (name, master, net) in ties.items():
        if net is None or is_constant(net):
            faults.append(f"tie {name} has no output net")
            ties[(bit, side)] = (name, master, None)
        else:
            tie_nets[net] = (bit, side, name)

    for bit in range(REVISION_BITS):
        side = "hi" if (revision >> bit) & 1 else "lo"
        port = f"ahb_hrdata[{CONFIG_LSB + bit}]"
        label = f"bit {bit} ({port}, {side})"
        if ties.get((bit, side)) is None:
            faults.append(f"{label}: tie {TIE_PAIR.format(bit=bit, side=side)} absent")
            out.append(f"{label}: tie absent")
            continue
        name, _, net = ties[(bit, side)]
        if port not in netlist.ports:
            faults.append(f"{label}: no output port {port}")
            continue
        if net is None:
            continue
        if not graph.loads.get(net):
            faults.append(f"{label}: net {net} of {name} has no load")
        readers, edge = graph.cone(port)
        if net == port:
            readers[net].append(f"port {port}")
        own = readers.get(net, [])
        if own:
            out.append(f"{label}: {name} drives {net}, read by {', '.join(sorted(own))}")
        else:
            faults.append(f"{label}: the cone of {port} does not read {net} of {name}")
            out.append(f"{label}: {name} drives {net}, not read by the cone of {port}")
        for other_net, (other_bit, other_side, other_name) in sorted(tie_nets.items()):
            if other_net == net or other_net not in readers:
                continue
            where = "its own pair's other tie" if other_bit == bit else f"bit {other_bit}'s tie"
            faults.append(f"{label}: the cone of {port} reads {other_net} of {other_name}, {where}")
        constants = sorted(source for kind, source in edge.values() if kind == "constant")
        sources = Counter(kind for kind, _ in edge.values())
        out.append(f"    cone: {len(readers)} nets read; edge " + ", ".join(f"{count} {kind}" for kind, count in sorted(sources.items()))
                   + (f" ({', '.join(constants)})" if constants else ""))
        other = ties.get((bit, "lo" if side == "hi" else "hi"))
        if other and other[2] is not None:
            out.append(f"    unused {other[0]} drives {other[2]} with {len(graph.loads.get(other[2], []))} loads")
    return faults, out


# ============================================================================
# Self-test
# ============================================================================

SELFTEST_CASE = ROOT / "tests" / "cases" / "r14_ties_folded.v"
SELFTEST_COUNT = "u_cmd.u_spare lacks u_xor2_0"
SELFTEST_TIES = ("bit 0 (ahb_hrdata[8], lo): the cone of ahb_hrdata[8] does not read",
                 "bit 0 (ahb_hrdata[8], lo): net u_regs.revision[0] of u_regs.u_rev_id.g_bit[0].u_lo has no load",
                 "bit 3 (ahb_hrdata[11], lo): the cone of ahb_hrdata[11] reads u_regs.revision[2]")


def run_selftest(args):
    netlist = Netlist(str(SELFTEST_CASE), args.top)
    pattern = spare_pattern(args.settings)
    library = Library(args.lib or default_libs())
    count_faults, _ = run_count(netlist, pattern, args.any_vt)
    tie_faults, tie_lines = run_ties(netlist, library, REVISION)
    results = []
    results.append(("count", any(SELFTEST_COUNT in fault for fault in count_faults), SELFTEST_COUNT))
    for text in SELFTEST_TIES:
        results.append(("ties", any(fault.startswith(text) for fault in tie_faults), text))
    passing = [fault for fault in tie_faults if fault.startswith(("bit 1 ", "bit 2 "))]
    results.append(("ties", not passing, "bits 1 and 2 read their own ties alone"))
    out = [f"Self-test on {SELFTEST_CASE.relative_to(ROOT)}", ""]
    out += [f"  count: {fault}" for fault in count_faults if SELFTEST_COUNT in fault]
    out += [f"  ties: {fault}" for fault in tie_faults]
    out += [f"  {line}" for line in tie_lines if line.startswith("bit ")]
    out.append("")
    for command, seen, text in results:
        out.append(f"  {'seen' if seen else 'MISSED'}  {command}: {text}")
    missed = [text for _, seen, text in results if not seen]
    if missed:
        return [f"self-test missed {len(missed)} expected results, such as: {missed[0]}"], out
    return [], out + ["", "self-test: both subcommands fail on the broken case as expected"]


# ============================================================================
# Command line
# ============================================================================

def finish(faults, out, report):
    if faults:
        out += [""] + [f"FAIL  {fault}" for fault in faults]
    else:
        out += ["", "PASS"]
    text = "\n".join(out) + "\n"
    sys.stdout.write(text)
    if report:
        Path(report).write_text(text)
    return 1 if faults else 0


def main():
    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--settings", default=str(ROOT / "flow" / "settings.tcl"))
    common.add_argument("--lib", nargs="+", help="Liberty files (default: the kit's SS corner and the macros)")
    common.add_argument("--top", default="sgpm")
    common.add_argument("--any-vt", action="store_true", help="accept island cells of any Vt (counted in the report)")
    common.add_argument("--report", help="file for the report")
    parser = argparse.ArgumentParser(description="Count the spare-cell islands and trace the REVISION ties of a netlist.",
                                     parents=[common])
    parser.add_argument("--selftest", action="store_true", help="run both subcommands on the broken case and expect them to fail")
    commands = parser.add_subparsers(dest="command")
    count = commands.add_parser("count", parents=[common], help="islands and their cells")
    count.add_argument("--netlist", required=True)
    ties = commands.add_parser("ties", parents=[common], help="REVISION tie cones of ahb_hrdata[11:8]")
    ties.add_argument("--netlist", required=True)
    ties.add_argument("--revision", type=int, default=REVISION)
    args = parser.parse_args()

    try:
        if args.selftest:
            faults, out = run_selftest(args)
        elif args.command == "count":
            faults, out = run_count(Netlist(args.netlist, args.top), spare_pattern(args.settings), args.any_vt)
        elif args.command == "ties":
            library = Library(args.lib or default_libs())
            faults, out = run_ties(Netlist(args.netlist, args.top), library, args.revision)
        else:
            parser.error("give count, ties or --selftest")
    except CheckError as error:
        print(f"FAIL  {error}")
        return 1
    except Exception:
        traceback.print_exc()
        print("FAIL  spare_check.py stopped on an internal error")
        return 2
    return finish(faults, out, args.report)


if __name__ == "__main__":
    sys.exit(main())
