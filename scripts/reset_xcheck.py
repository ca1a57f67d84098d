#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_xcheck.py : four-state reset check of RTL and netlist
# ----------------------------------------------------------------------------

import argparse
import re
import shlex
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_models import ICG_MODELS, MACRO_MODELS, CheckError, Netlist, build_cell_models, fail, run  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tb" / "xcheck" / "xcheck_tb.sv"
CONTROL_OUTPUTS = ["cmd_ready", "nbr_ready", "org_ready", "res_valid", "ahb_hreadyout", "ahb_hresp"]
READ_WORDS = [0x000, 0x004, 0x008, 0x00C, 0x010, 0x014, 0x018]
ID_VALUE = "5347504d"


# ============================================================================
# Kit cells in the RTL
# ============================================================================

SV_KEYWORDS = {
    "always", "always_comb", "always_ff", "always_latch", "assert", "assign", "assume", "automatic",
    "begin", "bit", "byte", "case", "casez", "cover", "default", "disable", "do", "else", "end",
    "endcase", "endfunction", "endgenerate", "endmodule", "endtask", "enum", "for", "foreach",
    "forever", "function", "generate", "genvar", "if", "iff", "import", "initial", "inout", "input",
    "int", "integer", "localparam", "logic", "longint", "module", "negedge", "or", "output",
    "packed", "parameter", "posedge", "priority", "property", "reg", "repeat", "return", "shortint",
    "signed", "struct", "task", "typedef", "union", "unique", "unique0", "unsigned", "void", "while",
    "wire",
}


def plain_text(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    return re.sub(r"/\*.*?\*/", "", text, flags=re.S)


def rtl_cells(rtl_files):
    """Masters instantiated in the RTL that neither the RTL nor the ICG and macro models define."""
    defined = set(re.findall(r"^\s*`ICG_CELL\((\w+)\)", ICG_MODELS.read_text(), flags=re.M))
    for path in MACRO_MODELS:
        defined.update(re.findall(r"^\s*module\s+(\w+)", plain_text(path), flags=re.M))
    used = set()
    for path in rtl_files:
        text = plain_text(path)
        defined.update(re.findall(r"^\s*module\s+(\w+)", text, flags=re.M))
        defined.update(re.findall(r"\btypedef\b[^;]*?(\w+)\s*;", text, flags=re.S))
        for master, instance in re.findall(
                r"(?<![\w.$'`])([A-Za-z_]\w*)\s+(?:#\s*\(|([A-Za-z_]\w*)\s*(?:\[[^\]]*\]\s*)?\()", text):
            if master not in SV_KEYWORDS and instance not in SV_KEYWORDS:
                used.add(master)
    return sorted(used - defined)


# ============================================================================
# Simulation and its record
# ============================================================================

def simulate(label, files, work, args, plusargs):
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    file_list.write_text("".join(f"{Path(path).resolve()}\n" for path in files + [TESTBENCH]))
    command = shlex.split(args.sim) + ["-f", str(file_list), "--top", "xcheck_tb", "-nospecify",
                                      "--threads", str(args.threads)] + plusargs
    log_path = work / "sim.log"
    status = run(command, log_path, args.timeout)
    return status, log_path.read_text(errors="replace").splitlines()


def judge(label, status, lines, log_path):
    """Print the status of each output and return True when all are known."""
    records = {}
    reads = {}
    released = None
    done = False
    data = None
    errors = []
    for number, line in enumerate(lines):
        fields = line.split()
        if line.startswith("ERROR:") or line.startswith("FATAL") or "$fatal" in line:
            time = None
            if number + 1 < len(lines):
                match = re.search(r"Time:\s*(\d+)", lines[number + 1])
                time = int(match.group(1)) if match else None
            errors.append((time, line.strip()))
        if len(fields) < 2 or fields[0] != "XCHECK":
            continue
        if fields[1] == "output" and len(fields) == 5:
            records[fields[2]] = (int(fields[3]), int(fields[4]))
        elif fields[1] == "read" and len(fields) == 4:
            reads[int(fields[2], 16)] = fields[3].lower()
        elif fields[1] == "released" and len(fields) == 3:
            released = int(fields[2])
        elif fields[1] == "data" and len(fields) == 5:
            data = (int(fields[3]), int(fields[4]))
        elif fields[1] == "DONE":
            done = True
        elif fields[1] != "info":
            fail(f"{log_path}: unparsed line {line!r}")

    if not done or released is None:
        fail(f"{label}: simulation did not finish (status {status}, log {log_path})")
    late = [text for time, text in errors if time is None or time > released]
    early = [text for time, text in errors if time is not None and time <= released]
    if status not in (0, 1) or (status == 1 and not errors):
        fail(f"{label}: simulator status {status} (log {log_path})")

    passed = True
    print(f"{label}: resets released at {released / 1000:.1f} ns")
    print(f"  {'output':<16}{'samples':>8}{'unknown':>9}  verdict")
    for name in CONTROL_OUTPUTS:
        if name not in records:
            fail(f"{label}: no record of {name} (log {log_path})")
        samples, unknown = records[name]
        verdict = "PASS" if samples > 0 and unknown == 0 else "FAIL"
        passed &= verdict == "PASS"
        print(f"  {name:<16}{samples:>8}{unknown:>9}  {verdict}")
    for word in READ_WORDS:
        if word not in reads:
            fail(f"{label}: no read of 0x{word:03x} (log {log_path})")
        value = reads[word]
        known = re.fullmatch(r"[0-9a-f]{8}", value) is not None
        verdict = "PASS" if known and (word != 0 or value == ID_VALUE) else "FAIL"
        passed &= verdict == "PASS"
        print(f"  {'ahb_hrdata':<11}0x{word:03x}  {value:>12}  {verdict}")
    if data is not None:
        print(f"  res_data while res_valid is low: unknown in {data[1]} of {data[0]} samples (allowed)")
    if early:
        print(f"  {len(early)} assertion messages before the resets were released (state still unknown), "
              f"such as: {early[0]}")
    if late:
        passed = False
        print(f"  FAIL: {len(late)} assertion messages after the resets were released, such as: {late[0]}")
    print(f"  {label}: {'PASS' if passed else 'FAIL'}")
    return passed


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of RTL and netlist")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files, package first")
    parser.add_argument("--netlist", help="gate-level netlist to check as well")
    parser.add_argument("--liberty", nargs="+", help="Liberty files for the netlist's cell models")
    parser.add_argument("--sim", required=True, help="simulator command line")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--work", default="build/checks/xcheck")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--selftest", metavar="ARGS",
                        help="file of testbench plusargs that must make the RTL check fail")
    args = parser.parse_args()

    try:
        return check(args)
    except CheckError as error:
        print(f"ERROR: {error}")
        print("FAIL")
        return 1


def check(args):
    work = Path(args.work)
    plusargs = []
    if args.selftest:
        text = Path(args.selftest).read_text()
        plusargs = [word for line in text.splitlines() for word in line.split("#", 1)[0].split()]
        if not plusargs or not all(word.startswith("+") for word in plusargs):
            fail(f"{args.selftest}: expected plusargs only")
        print(f"self-test: RTL with {' '.join(plusargs)}, must fail")

    for path in args.rtl:
        if not Path(path).is_file():
            fail(f"RTL file {path} not found")
    # The ICG already has its model. Any other kit cell takes the netlist's
    # Liberty models, so a release with spare cells or ties needs --liberty.
    cell_files = []
    cells = rtl_cells(args.rtl)
    if cells:
        if not args.liberty:
            fail(f"the RTL instantiates {len(cells)} kit cells, such as {', '.join(cells[:3])}: "
                 "their models need --liberty")
        files, _ = build_cell_models(args.liberty, work / "cells", args.yosys, cells)
        cell_files = [path for path in files if path != ICG_MODELS and path not in MACRO_MODELS]
        print(f"rtl: Liberty models of {len(cells)} kit cells: {' '.join(cells)}")
    rtl_files = list(args.rtl) + cell_files + MACRO_MODELS + [ICG_MODELS]
    status, lines = simulate("rtl", rtl_files, work / "rtl", args, plusargs)
    verdicts = [judge("rtl", status, lines, work / "rtl" / "sim.log")]

    if args.netlist and not args.selftest:
        if not args.liberty:
            fail("--netlist needs --liberty")
        netlist = Netlist(args.netlist)
        files, _ = build_cell_models(args.liberty, work / "cells", args.yosys, netlist.masters())
        status, lines = simulate("netlist", files + [Path(args.netlist)], work / "netlist", args, [])
        verdicts.append(judge(f"netlist {args.netlist}", status, lines, work / "netlist" / "sim.log"))

    if args.selftest:
        if verdicts[0]:
            print("SELF-TEST FAIL: the check passed")
            return 1
        print("FAIL (expected)")
        return 0
    print("PASS" if all(verdicts) else "FAIL")
    return 0 if all(verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
