# ----------------------------------------------------------------------------
# cell_models.py : netlist reader and simulation models from Liberty
# ----------------------------------------------------------------------------

import os
import re
import shlex
import signal
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ICG_MODELS = ROOT / "tb" / "scan" / "icg_cells.sv"
MACRO_MODELS = [ROOT / "models" / "fakeram7_64x256.sv", ROOT / "models" / "fakeregfile_128x64.sv"]
# A release with other macros adds their models, given from the project's root
MACRO_MODELS += [ROOT / path for path in os.environ.get("EXTRA_MACRO_MODELS", "").split()]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def run(command, log_path, timeout, cwd=None, env=None):
    # The simulator forks its compiled model, so a time-out ends the group
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd, env=env,
                                       start_new_session=True)
        except OSError as error:
            fail(f"cannot start {command[0]}: {error}")
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"{shlex.join(command)} ran past {timeout} s (log {log_path})")


# ============================================================================
# Netlist reader
# ============================================================================

def plain_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            fail(f"netlist {path} not found")
        text = self.path.read_text()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;]", text, flags=re.M)
        if modules != ["sgpm"]:
            fail(f"{path}: expected the single flat module sgpm, found {modules[:4]}")
        self.instances = {}
        self.raw_names = {}
        self.aliases = {}
        self.ports = {}
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            self.parse(statement)

    @staticmethod
    def statements(body):
        # Escaped names end at white space and may hold a semicolon
        start = 0
        index = 0
        length = len(body)
        while index < length:
            char = body[index]
            if char == "\\":
                while index < length and not body[index].isspace():
                    index += 1
                continue
            if char == ";":
                yield body[start:index].strip()
                start = index + 1
            index += 1
        if body[start:].strip():
            fail(f"unterminated statement: {body[start:start + 80]!r}")

    def parse(self, statement):
        if not statement:
            return
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(?:wire\s*)?(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if not match:
                fail(f"unparsed port line: {statement[:80]!r}")
            for name in match.group(5).split(","):
                name = plain_name(name)
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = match.group(1)
                else:
                    self.ports[name] = match.group(1)
            return
        if head in ("wire", "reg", "supply0", "supply1"):
            return
        if head == "assign":
            match = re.match(r"assign\s+(\\\S+|[^=\s]+)\s*=\s*(\\\S+|\S+)\s*$", statement, re.S)
            if not match:
                fail(f"unparsed assign: {statement[:80]!r}")
            self.aliases[plain_name(match.group(1))] = plain_name(match.group(2))
            return
        match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match or head in KEYWORDS:
            fail(f"unparsed statement: {statement[:80]!r}")
        master, name, pins_text = match.group(1), plain_name(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins_text):
            pins[pin] = plain_name(net) if net.strip() else None
            if net.strip():
                self.raw_names[pins[pin]] = net.strip() + (" " if net.startswith("\\") else "")
        if name in self.instances:
            fail(f"instance {name} appears twice")
        self.instances[name] = (master, pins)

    def masters(self):
        return sorted({master for master, _ in self.instances.values()})


# ============================================================================
# Cell models
# ============================================================================

def read_ports(verilog_text):
    directions = {}
    for match in re.finditer(r"^module\s+(\S+?)\s*\((.*?)^endmodule", verilog_text, flags=re.S | re.M):
        ports = {}
        for kind, name in re.findall(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*;",
                                     match.group(2), flags=re.M):
            ports[name] = kind
        for kind, name in re.findall(r"(input|output)\s+(?:wire|logic)?\s*(?:\[[^\]]*\]\s*)?(\w+)\s*[,)]",
                                     match.group(2)):
            ports.setdefault(name, kind)
        directions[match.group(1)] = ports
    return directions


def build_cell_models(liberty_files, work_dir, yosys, masters=None, timeout=600):
    """Write cells.v from Liberty and return (model files, pin directions)."""
    work_dir = Path(work_dir)
    work_dir.mkdir(parents=True, exist_ok=True)
    liberty_files = [path for path in liberty_files if not re.search(r"fake(ram|regfile)", path)]
    if not liberty_files:
        fail("no Liberty files given for the cell models")
    for path in liberty_files:
        if not os.path.isfile(path):
            fail(f"Liberty file {path} not found")

    cells_path = work_dir / "cells.v"
    script = work_dir / "cells.ys"
    script.write_text("".join(
        f"read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch {path}\n"
        for path in liberty_files) + f"write_verilog -noattr {cells_path}\n")
    env = dict(os.environ, TMPDIR="/tmp")
    status = run(shlex.split(yosys) + ["-q", "-s", str(script)], work_dir / "cells.log", timeout, env=env)
    if status != 0 or not cells_path.is_file():
        fail(f"cell models not written (see {work_dir / 'cells.log'})")

    directions = read_ports(cells_path.read_text())
    for path in [ICG_MODELS] + MACRO_MODELS:
        text = path.read_text()
        if path == ICG_MODELS:
            for name in re.findall(r"^`ICG_CELL\((\w+)\)", text, flags=re.M):
                directions[name] = {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}
        else:
            directions.update(read_ports(text))
    files = [cells_path, ICG_MODELS] + MACRO_MODELS

    if masters is not None:
        physical = [name for name in masters if PHYSICAL_ONLY.match(name) and name not in directions]
        if physical:
            shell = work_dir / "physical.v"
            shell.write_text("".join(f"module {name}();\nendmodule\n" for name in physical))
            files.append(shell)
            for name in physical:
                directions[name] = {}
        missing = [name for name in masters if name not in directions]
        if missing:
            fail(f"no simulation model for {len(missing)} cells, such as {missing[:5]}")
    return files, directions

