#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift_sim.py : scan chain flush simulation of a netlist
# ----------------------------------------------------------------------------

import argparse
import re
import shlex
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_models import CheckError, Netlist, build_cell_models, fail, run  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tb" / "scan" / "scan_shift_tb.sv"
CHAINS = 16
WINDOW = 400
WALK_LENGTH = 128
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")


# ============================================================================
# Chains in the netlist
# ============================================================================

def drivers_of(netlist, directions):
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if net and directions.get(master, {}).get(pin) == "output":
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (name, master)
    return drivers


def trace_chain(netlist, drivers, index):
    """Walk back from scan_out[index] to scan_in[index]."""
    net = f"scan_out[{index}]"
    start = f"scan_in[{index}]"
    flops = []
    inverters = 0
    for _ in range(100000):
        if net == start:
            flops.reverse()
            return flops, inverters, None
        if net in netlist.aliases:
            net = netlist.aliases[net]
            continue
        if net not in drivers:
            where = f"at the scan input of {flops[-1]}" if flops else "at scan_out"
            return list(reversed(flops)), inverters, f"net {net} {where} has no driver"
        name, master = drivers[net]
        pins = netlist.instances[name][1]
        if SCAN_FLOP.match(master):
            flops.append(name)
            inverters += 1
            net = pins.get("SI")
        elif INVERTER.match(master):
            inverters += 1
            net = pins.get("A")
        elif BUFFER.match(master):
            net = pins.get("A")
        else:
            return list(reversed(flops)), inverters, f"net {net} is driven by {master} {name}"
        if net is None:
            return list(reversed(flops)), inverters, f"{name} has an open input"
    fail(f"chain {index} does not end")


def read_report(path):
    chains = {}
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].split()[:3] == ["chain", "clock", "length"]:
        fail(f"{path}: unexpected header")
    for line in lines[1:]:
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"{path}: unparsed line {line!r}")
        chains[int(fields[0])] = {"clock": fields[1], "length": int(fields[2]),
                                  "first": fields[3].replace("\\", ""), "last": fields[4].replace("\\", "")}
    return chains


# ============================================================================
# Self-test edits
# ============================================================================

def apply_faults(netlist, fault_path, chains, out_path):
    """Break chains as the fault file lists, on a copy of the netlist.

    skip CHAIN POSITION    the flop after POSITION takes the input of POSITION
    invert CHAIN POSITION  an inverter is put behind the flop at POSITION
    open CHAIN POSITION    the flop after POSITION gets an undriven input
    Positions count flops from scan_in, from 0.
    """
    text = netlist.path.read_text()
    added = []
    expected = set()
    for number, line in enumerate(Path(fault_path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 3 or fields[0] not in ("skip", "invert", "open"):
            fail(f"{fault_path}:{number}: unparsed line {line!r}")
        action, chain, position = fields[0], int(fields[1]), int(fields[2])
        order = chains[chain]["flops"]
        if not 0 <= position < len(order) - 1:
            fail(f"{fault_path}:{number}: chain {chain} has no position {position}")
        target = order[position + 1]
        if action == "skip":
            new_net = netlist.raw_names[chains[chain]["si_nets"][position]]
        else:
            new_net = f"selftest_{action}_{chain}_{position}"
            added.append(f"  wire {new_net};\n")
            if action == "invert":
                added.append(f"  INVx1_ASAP7_75t_R selftest_inverter_{chain}_{position} "
                             f"(.A({netlist.raw_names[chains[chain]['si_nets'][position + 1]]}), .Y({new_net}));\n")
        text, count = replace_si(text, target, new_net)
        if count != 1:
            fail(f"{fault_path}:{number}: SI of {target} not found once in the netlist")
        expected.add(chain)
    end = text.rindex("endmodule")
    Path(out_path).write_text(text[:end] + "".join(added) + text[end:])
    return expected


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def replace_si(text, instance, new_net):
    escaped = re.escape(verilog_name(instance))
    pattern = re.compile(r"(\s" + escaped + r"\s*\((?:[^;]|\\\S*;)*?\.SI\()([^()]*)(\))", re.S)
    return pattern.subn(lambda match: match.group(1) + new_net + match.group(3), text, count=2)


# ============================================================================
# Patterns and their check
# ============================================================================

def chain_pattern(index, cycles):
    offset = 7 * index
    walk = [0] * WALK_LENGTH
    step = 1
    position = offset % 16
    while position < WALK_LENGTH // 2:
        walk[position] = 1
        step += 1
        position += step
    walk[WALK_LENGTH // 2:] = [1 - bit for bit in walk[:WALK_LENGTH // 2]]
    bits = walk[:cycles]
    state = 0x5A5A ^ (index * 0x1D3) or 1
    while len(bits) < cycles:
        feedback = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | feedback) & 0x7FFF
        bits.append(state & 1)
    return bits


def measure(outputs, pattern):
    """Smallest delay and inversion under which the output repeats the input."""
    cycles = len(pattern)
    for delay in range(1, cycles - 32):
        for inverted in (0, 1):
            if all(outputs[cycle] == str(pattern[cycle - delay] ^ inverted) for cycle in range(delay, cycles)):
                return delay, inverted
    return None, None


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan chain flush simulation of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", help="scan chain report of the layout flow")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--sim", required=True, help="simulator command line")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--selftest", metavar="FAULTS",
                        help="break chains as FAULTS lists and expect exactly those to fail")
    args = parser.parse_args()

    try:
        return check(args)
    except CheckError as error:
        print(f"ERROR: {error}")
        print("FAIL")
        return 1


def check(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist_path = Path(args.netlist)
    print(f"netlist: {netlist_path}")

    # Models and chain trace
    netlist = Netlist(netlist_path)
    files, directions = build_cell_models(args.liberty, work / "cells", args.yosys, netlist.masters())
    report = read_report(args.report) if args.report else None
    if report is not None and sorted(report) != list(range(CHAINS)):
        fail(f"{args.report} lists chains {sorted(report)}")

    chains = trace_all(netlist, directions)

    # Self-test netlist
    expected_failures = None
    if args.selftest:
        faulty = work / "selftest.v"
        expected_failures = apply_faults(netlist, args.selftest, chains, faulty)
        print(f"self-test: {args.selftest} applied, chains {sorted(expected_failures)} must fail")
        netlist = Netlist(faulty)
        netlist_path = faulty
        chains = trace_all(netlist, directions)

    # Patterns
    lengths = [len(chain["flops"]) for chain in chains.values()]
    if report is not None:
        lengths += [entry["length"] for entry in report.values()]
    cycles = max(lengths) + WINDOW
    patterns = {index: chain_pattern(index, cycles) for index in range(CHAINS)}
    pattern_path = work / "patterns.txt"
    with open(pattern_path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[index][cycle]) for index in reversed(range(CHAINS))) + "\n")

    # Simulation
    out_path = work / "scan_out.txt"
    out_path.unlink(missing_ok=True)
    file_list = work / "files.f"
    file_list.write_text("".join(f"{path.resolve()}\n" for path in files + [netlist_path, TESTBENCH]))
    command = shlex.split(args.sim) + ["-f", str(file_list), "--top", "scan_shift_tb", "-nospecify",
                                      "--threads", str(args.threads), f"+patterns={pattern_path.resolve()}",
                                      f"+out={out_path.resolve()}", f"+cycles={cycles}"]
    print(f"simulation: {cycles} shift cycles, log {work / 'sim.log'}")
    status = run(command, work / "sim.log", args.timeout)
    log_text = (work / "sim.log").read_text(errors="replace")
    if status != 0 or "SHIFT DONE" not in log_text or not out_path.is_file():
        fail(f"simulation ended with status {status} (log {work / 'sim.log'})")
    rows = out_path.read_text().split()
    if len(rows) != cycles + 1 or any(len(row) != CHAINS for row in rows):
        fail(f"{out_path}: {len(rows)} rows, expected {cycles + 1}")

    # Per chain verdicts
    print(f"{'chain':<6}{'clock':<6}{'expected':>9}{'traced':>8}{'measured':>10}  {'polarity':<10}verdict")
    failed = set()
    failed_in_simulation = set()
    for index in range(CHAINS):
        chain = chains[index]
        outputs = [row[CHAINS - 1 - index] for row in rows[:cycles]]
        delay, inverted = measure(outputs, patterns[index])
        traced = len(chain["flops"])
        expected = report[index]["length"] if report is not None else traced
        clock = report[index]["clock"] if report is not None else "-"
        expected_inverted = expected % 2
        problems = []
        if chain["problem"]:
            problems.append(chain["problem"])
        if traced != expected:
            problems.append(f"traced length {traced}")
        if not chain["problem"] and chain["inversions"] % 2 != expected_inverted:
            problems.append("a link inverts")
        if report is not None and not chain["problem"] and chain["flops"]:
            if chain["flops"][0] != report[index]["first"] or chain["flops"][-1] != report[index]["last"]:
                problems.append("ends differ from the report")
        if delay is None or delay != expected or inverted != expected_inverted:
            failed_in_simulation.add(index)
        if delay is None:
            unknown = sum(1 for bit in outputs[expected:] if bit not in "01")
            problems.append(f"no flush ({unknown} unknown bits after {expected} cycles)")
        else:
            if delay != expected:
                problems.append(f"length {delay}")
            if inverted != expected_inverted:
                problems.append("wrong polarity")
        measured = "-" if delay is None else str(delay)
        polarity = "-" if delay is None else ("inverted" if inverted else "true")
        verdict = "FAIL " + ", ".join(problems) if problems else "PASS"
        if problems:
            failed.add(index)
        print(f"{index:<6}{clock:<6}{expected:>9}{traced:>8}{measured:>10}  {polarity:<10}{verdict}")

    in_chains = [name for index in range(CHAINS) for name in chains[index]["flops"]]
    scan_flops = [name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)]
    other_flops = [name for name, (master, _) in netlist.instances.items() if re.match(r"^(DFF|DHL|DLL)", master)]
    off_chain = len(set(scan_flops) - set(in_chains))
    print(f"scan flops: {len(scan_flops)} in the netlist, {len(in_chains)} in chains, {off_chain} in none")
    whole_problems = []
    if len(set(in_chains)) != len(in_chains):
        whole_problems.append("a flop lies on two chains")
    if off_chain:
        whole_problems.append(f"{off_chain} scan flops lie on no chain")
    if other_flops:
        whole_problems.append(f"{len(other_flops)} flops without scan, such as {other_flops[0]}")
    for problem in whole_problems:
        print(f"FAIL {problem}")
    if expected_failures is not None:
        if failed == expected_failures and failed_in_simulation == expected_failures:
            print(f"self-test: chains {sorted(failed)} failed as expected")
            print("FAIL (expected)")
            return 0
        print(f"self-test: chains {sorted(failed)} failed ({sorted(failed_in_simulation)} in simulation), "
              f"expected {sorted(expected_failures)}")
        print("SELF-TEST FAIL")
        return 1
    passed = not failed and not whole_problems
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


def trace_all(netlist, directions):
    drivers = drivers_of(netlist, directions)
    chains = {}
    for index in range(CHAINS):
        for port in (f"scan_in[{index}]", f"scan_out[{index}]"):
            if port not in netlist.ports:
                fail(f"port {port} missing from the netlist")
        flops, inversions, problem = trace_chain(netlist, drivers, index)
        si_nets = [netlist.instances[name][1].get("SI") for name in flops]
        chains[index] = {"flops": flops, "inversions": inversions, "problem": problem, "si_nets": si_nets}
    return chains


if __name__ == "__main__":
    sys.exit(main())
