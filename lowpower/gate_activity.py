#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_activity.py : open cycles of the release 2.1 clock gates
# ----------------------------------------------------------------------------

import argparse
import re
import shutil
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from breakdown import GATE_PROBE, CheckError, fail, gate_records, simulate  # noqa: E402

SELFTEST_GATE = "u_status_xfer.u_snap_gate"
SELFTEST_FILE = "sgpm_status_xfer.sv"


# ============================================================================
# Expected shares
# ============================================================================

def read_expected(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} not found")
    expected = {}
    header = None
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            if fields != ["gate", "enable", "open_cycles", "cycles", "expected_share"]:
                fail(f"{path}:{number}: unexpected header {line!r}")
            header = fields
            continue
        try:
            if len(fields) != 5:
                raise ValueError
            gate, enable = fields[0], fields[1]
            open_cycles, cycles, share = int(fields[2]), int(fields[3]), float(fields[4])
            if cycles <= 0 or not 0 <= open_cycles <= cycles or abs(share - open_cycles / cycles) > 1e-6:
                raise ValueError
        except ValueError:
            fail(f"{path}:{number}: unparsed line {line!r}")
        if gate in expected:
            fail(f"{path}:{number}: {gate} listed twice")
        expected[gate] = {"enable": enable, "open_cycles": open_cycles, "cycles": cycles, "share": share}
    if not expected:
        fail(f"{path}: no gates")
    return expected


# ============================================================================
# Open cycles against the expected shares
# ============================================================================

def compare(expected, measured, cycles, tolerance):
    rows = []
    failures = []
    for gate, entry in expected.items():
        if gate not in measured:
            failures.append((gate, "missing from the design"))
            rows.append((gate, entry, None, "FAIL missing"))
            continue
        share = measured[gate] / cycles
        causes = []
        if measured[gate] == cycles:
            causes.append("open in every cycle")
        if abs(share - entry["share"]) * 100 > tolerance:
            causes.append(f"{100 * (share - entry['share']):+.2f} points from its enable on release 2.0")
        failures += [(gate, cause) for cause in causes]
        rows.append((gate, entry, measured[gate], "FAIL " + ", ".join(causes) if causes else "pass"))
    return rows, failures


def report(rows, measured, expected, cycles, tolerance, source):
    lines = [f"Open cycles of the clock gates on {source}, {cycles} clk cycles of the workload, sampled at the",
             f"rising edge of clk. A new gate fails when it is missing, open in every cycle, or more than",
             f"{tolerance} points of the cycles away from its enable's share on release 2.0. Gates that",
             f"the expected table does not list are given without a verdict.", ""]
    width = max(len(gate) for gate in list(measured) + list(expected))
    lines.append(f"{'New gate':<{width}}  {'Expected %':>10}  {'Measured %':>10}  {'Cycles':>7}  Verdict")
    for gate, entry, open_cycles, verdict in rows:
        shown = f"{100 * open_cycles / cycles:10.2f}" if open_cycles is not None else f"{'-':>10}"
        count = f"{open_cycles:7d}" if open_cycles is not None else f"{'-':>7}"
        lines.append(f"{gate:<{width}}  {100 * entry['share']:10.2f}  {shown}  {count}  {verdict}")
    lines += ["", f"{'Other gate':<{width}}  {'Measured %':>10}  {'Cycles':>7}"]
    for gate in sorted(measured):
        if gate not in expected:
            lines.append(f"{gate:<{width}}  {100 * measured[gate] / cycles:10.2f}  {measured[gate]:7d}")
    return "\n".join(lines) + "\n"


def check(args, src, work):
    expected = read_expected(args.expected)
    records, _, seconds = simulate(src, GATE_PROBE, work, args, args.workload.split())
    gates = [record for record in records if record[0] == "gate" and len(record) == 5 and record[4].isdigit()]
    if not gates or int(gates[0][4]) <= 0:
        fail("the probe counted no clk cycles")
    cycles = int(gates[0][4])
    measured = gate_records(records, cycles)
    rows, failures = compare(expected, measured, cycles, args.tolerance)
    text = report(rows, measured, expected, cycles, args.tolerance, src)
    runs = {entry["cycles"] for entry in expected.values()}
    if runs != {cycles}:
        text += f"\nThe expected shares come from a run of {', '.join(map(str, sorted(runs)))} cycles.\n"
    Path(work).mkdir(parents=True, exist_ok=True)
    (Path(work) / "gate_activity.rpt").write_text(text)
    print(text.split("\n\n")[1])
    print(f"The other gates are listed in {Path(work) / 'gate_activity.rpt'}.")
    return failures, measured, cycles, seconds


# ============================================================================
# Self-test
# ============================================================================

def planted_copy(src, work):
    """A copy of the sources with the snapshot gate's enable tied high."""
    copy = Path(work) / "src"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(src, copy, ignore=shutil.ignore_patterns("flow", "r11", "constraints"))
    path = copy / "rtl" / SELFTEST_FILE
    text = path.read_text()
    instance = SELFTEST_GATE.rsplit(".", 1)[1]
    pattern = re.compile(r"(sgpm_clock_gate\s+" + instance + r"\s*\([^;]*?\.enable\s*\()[^)]*(\))", re.S)
    text, count = pattern.subn(r"\g<1>1'b1\g<2>", text)
    if count != 1:
        fail(f"{path}: found {count} enables of {instance} to tie, expected 1")
    path.write_text(text)
    return copy


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Open cycles of the release 2.1 clock gates")
    parser.add_argument("--src", required=True, help="patched source copy of release 2.1")
    parser.add_argument("--expected", required=True, help="expected shares of the new gates (.tsv)")
    parser.add_argument("--sim", required=True, help="simulator command line")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the kit cells")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the workload run")
    parser.add_argument("--workload", default="+test=workload +period_ns=0.909")
    parser.add_argument("--tolerance", type=float, default=0.1, help="largest difference in points of the cycles")
    parser.add_argument("--work", required=True, help="folder of the simulation")
    parser.add_argument("--selftest", action="store_true", help=f"tie {SELFTEST_GATE} open and expect the failure")
    args = parser.parse_args()

    start = time.time()
    try:
        if not (Path(args.src) / "rtl").is_dir():
            fail(f"{args.src}/rtl not found")
        if args.selftest:
            copy = planted_copy(args.src, args.work)
            failures, _, cycles, _ = check(args, copy, Path(args.work) / "sim")
            others = [(gate, cause) for gate, cause in failures if gate != SELFTEST_GATE]
            planted = (SELFTEST_GATE, "open in every cycle") in failures
            if planted and not others:
                print(f"gate_activity: self-test PASS, {SELFTEST_GATE} tied open was caught as open in every one of "
                      f"{cycles} cycles and nothing else failed, in {time.time() - start:.0f} s")
                return 0
            print(f"gate_activity: self-test FAIL, planted gate caught: {'yes' if planted else 'no'}, other failures: "
                  f"{'; '.join(f'{gate} {cause}' for gate, cause in others) or 'none'}")
            return 1
        failures, measured, cycles, _ = check(args, args.src, args.work)
    except CheckError as error:
        print(f"gate_activity: {'self-test ' if args.selftest else ''}FAIL {error}")
        return 1

    expected = read_expected(args.expected)
    elapsed = time.time() - start
    if failures:
        print(f"gate_activity: FAIL {len(failures)} findings on {len(expected)} new gates, such as "
              f"{failures[0][0]} {failures[0][1]}, in {elapsed:.0f} s")
        return 1
    shares = [100 * measured[gate] / cycles for gate in expected]
    print(f"gate_activity: PASS {len(expected)} new gates open in {min(shares):.1f}% to {max(shares):.1f}% of "
          f"{cycles} cycles, each within {args.tolerance} points of its enable on release 2.0, "
          f"{len(measured) - len(expected)} other gates beside them, in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
