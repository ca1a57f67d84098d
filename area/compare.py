#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare.py : release 3.1 against release 3.0 at the ports
# ----------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WRAPPER = ROOT / "area" / "compare" / "sgpm_compare.sv"

REFERENCE_PREFIX   = "ref30_"
RELEASE_TOP        = "rel31_sgpm"
REFERENCE_REVISION = 6
RELEASE_REVISION   = 7
LANES              = 8
SAMPLE_MAX         = 1023

# The bench's stalls test loads the case stalls_SEED, so the bound CUs run
# through 3.1's bench unchanged under a seed that no case of the copy uses
BOUND_ARGS = "+test=stalls +seed=9"
BOUND_CASE = "stalls_9"
BOUND_SEED = 163

# Largest sums of one 8x8 block's patterns: (pattern, sum it fills, value)
BOUND_PATTERNS = (("group", "group", 98208), ("pair", "pair", 139128), ("block", "block", 294624))

# Copies of 3.1 with one SATD sum a bit short of its bound: name, file, line,
# replacement, and the best cost of the first CU that reaches the bound, on
# 3.0 and on the copy. Each copy must pass the 11 runs and fail the bound run
# first on that result.
NARROW_COPIES = (
    ("group_16", "sgpm_satd.sv", "  localparam int GROUP_BITS = COL_BITS + 1;", "  localparam int GROUP_BITS = 16;",
     98208, 98208 - (1 << 16)),
    ("pair_17", "sgpm_satd.sv", "  localparam int PAIR_BITS  = 19;", "  localparam int PAIR_BITS  = 17;",
     139128, 139128 - (1 << 17)),
    ("cost_22", "sgpm_satd.sv", "  assign total_next     = total + COST_BITS'(pair_sum);",
     "  assign total_next     = COST_BITS'(22'(total + COST_BITS'(pair_sum)));", 4713984, 4713984 - (1 << 22)),
)
NARROW_MISMATCH = re.compile(r"^compare: MISMATCH at clk cycle \d+, .* on res_data: "
                             r"3\.0 ([0-9a-f]{16}), 3\.1 ([0-9a-f]{16})$")
COST_MASK = (1 << 23) - 1


class CompareError(Exception):
    pass


def need(path, what):
    path = Path(path)
    if not path.exists():
        raise CompareError(f"no {what} {path}")
    return path


def plain_text(text):
    text = re.sub(r"//[^\n]*", "", text)
    return re.sub(r"/\*.*?\*/", "", text, flags=re.S)


# ============================================================================
# Designs
# ============================================================================

def design_files(source):
    """RTL of design.json in its order, from the copy's own rtl folder."""
    design = json.loads(need(source / "design.json", "design file").read_text())
    names = design.get("files") or []
    if not names:
        raise CompareError(f"no files in {source}/design.json")
    if design.get("top") != "sgpm":
        raise CompareError(f"top of {source}/design.json is {design.get('top')}, not sgpm")
    files = []
    for name in names:
        parts = Path(name).parts
        if len(parts) < 2 or parts[-2] != "rtl":
            raise CompareError(f"{name} of {source}/design.json is not in an rtl folder")
        files.append(need(source / "rtl" / parts[-1], "RTL file"))
    runs = design.get("bench", {}).get("plusargs") or []
    if not runs:
        raise CompareError(f"no bench runs in {source}/design.json")
    return files, runs


def single_value(path, pattern, what):
    values = re.findall(pattern, plain_text(need(path, "RTL file").read_text()), flags=re.M)
    if len(values) != 1:
        raise CompareError(f"{len(values)} {what} lines in {path}, expected one")
    return int(values[0])


def output_ports(path):
    """Output ports of module sgpm, in their order, with their widths."""
    text = plain_text(need(path, "top level").read_text())
    header = re.search(r"^\s*module\s+sgpm\b.*?\)\s*;", text, flags=re.M | re.S)
    if header is None:
        raise CompareError(f"no module sgpm header in {path}")
    ports = re.findall(r"\boutput\s+logic\s*(\[[^\]]*\])?\s*(\w+)", header.group(0))
    if not ports:
        raise CompareError(f"no output ports in the sgpm header of {path}")
    return [(name, re.sub(r"\s", "", width)) for width, name in ports]


def check_designs(reference, release):
    for source, revision in ((reference, REFERENCE_REVISION), (release, RELEASE_REVISION)):
        lanes = single_value(source / "rtl" / "sgpm.sv", r"^\s*parameter\s+int\s+LANES\s*=\s*(\d+)", "LANES")
        if lanes != LANES:
            raise CompareError(f"{source}/rtl/sgpm.sv has LANES {lanes} by default, expected {LANES}")
        found = single_value(source / "rtl" / "sgpm_regs.sv",
                             r"^\s*localparam\s+logic\s*\[3:0\]\s*REVISION\s*=\s*4'd(\d+)\s*;", "REVISION")
        if found != revision:
            raise CompareError(f"{source}/rtl/sgpm_regs.sv holds REVISION {found}, expected {revision}")

    # The wrapper must carry and check every output of both tops
    ports = output_ports(reference / "rtl" / "sgpm.sv")
    if output_ports(release / "rtl" / "sgpm.sv") != ports:
        raise CompareError("the output ports of the two tops differ")
    if output_ports(WRAPPER) != ports:
        raise CompareError(f"the output ports of {WRAPPER} differ from those of the tops")
    checked = re.findall(r'check_port\("(\w+)"', plain_text(WRAPPER.read_text()))
    if sorted(checked) != sorted(name for name, _ in ports):
        raise CompareError(f"{WRAPPER} checks {', '.join(checked)}, not the {len(ports)} outputs of the tops")
    return ports


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def macro_models(reference, release):
    """The release's RAM models, which must be release 3.0's own."""
    models = sorted(need(release / "models", "model folder").glob("*.sv"))
    if not models:
        raise CompareError(f"no models in {release}/models")
    for model in models:
        other = need(reference / "models" / model.name, "model")
        if digest(other) != digest(model):
            raise CompareError(f"{model} differs from {other}")
    return models


# ============================================================================
# Renamed copies
# ============================================================================

def defined_names(files):
    names = []
    for path in files:
        names += re.findall(r"^\s*(?:module|package|interface|program)\s+(?:automatic\s+|static\s+)?(\w+)",
                            plain_text(path.read_text()), flags=re.M)
    if len(set(names)) != len(names):
        raise CompareError("a module or package is defined twice in " + " ".join(str(path) for path in files))
    return names


def renamed_copy(files, folder, mapping):
    """Writes the files to folder with every name of mapping replaced."""
    folder.mkdir(parents=True, exist_ok=True)
    pattern = re.compile(r"(?<![\w$])(" + "|".join(sorted(map(re.escape, mapping), key=len, reverse=True))
                         + r")(?![\w$])")
    copies = []
    for path in files:
        copy = folder / path.name
        text = pattern.sub(lambda match: mapping[match.group(1)], path.read_text())
        if pattern.search(text):
            raise CompareError(f"{copy} still names {pattern.search(text).group(1)}")
        copy.write_text(text)
        copies.append(copy.resolve())
    renamed = defined_names(copies)
    if sorted(renamed) != sorted(mapping.get(name, name) for name in defined_names(files)):
        raise CompareError(f"the copies in {folder} do not define the renamed modules")
    return copies


def narrow_copy(release, folder, file_name, line, replacement):
    """3.1's RTL with one line replaced, which must be its only difference."""
    original = need(release / "rtl" / file_name, "RTL file")
    lines = original.read_text().split("\n")
    if lines.count(line) != 1:
        raise CompareError(f"no single line '{line.strip()}' in {original}")
    rtl = folder / "rtl"
    rtl.mkdir(parents=True, exist_ok=True)
    for path in sorted((release / "rtl").glob("*.sv")):
        text = path.read_text()
        if path.name == file_name:
            edited = list(lines)
            edited[lines.index(line)] = replacement
            text = "\n".join(edited)
        (rtl / path.name).write_text(text)
    changed = [path.name for path in sorted(rtl.glob("*.sv")) if digest(path) != digest(release / "rtl" / path.name)]
    if changed != [file_name]:
        raise CompareError(f"{rtl} differs from {release}/rtl in {changed}, expected {file_name} alone")
    return folder


# ============================================================================
# Kit cells
# ============================================================================

def cell_models(files, models, work, yosys, liberty):
    sys.path.insert(0, str(ROOT / "scripts"))
    from cell_models import CheckError, build_cell_models
    from reset_xcheck import rtl_cells

    modelled = set()
    for path in models:
        modelled.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), flags=re.M))
    cells = [cell for cell in rtl_cells([str(path) for path in files]) if cell not in modelled]
    try:
        built, _ = build_cell_models(liberty, work, yosys, cells)
    except CheckError as error:
        raise CompareError(f"kit cell models not built: {error}") from error
    return Path(built[0]).resolve()


# ============================================================================
# Bound CUs
# ============================================================================

def pattern_sample(pattern, row, column):
    row, column = row % 8, column % 8
    if pattern == "group":
        return SAMPLE_MAX if row % 4 != 3 else 0
    if pattern == "pair":
        return SAMPLE_MAX if row < 3 or column % 2 == 0 else 0
    # (r0 c0) xor (r1 c1) xor (r2 c2) is the parity of r & c
    return SAMPLE_MAX if bin(row & column).count("1") % 2 == 0 else 0


def block_sums(block):
    """Largest group and pair sums and the block sum, in the SATD's order."""
    def hadamard(values):
        return [sum(values[index] * (-1) ** bin(index & point).count("1") for index in range(8))
                for point in range(8)]

    rows = [hadamard(row) for row in block]
    columns = [hadamard([rows[row][column] for row in range(8)]) for column in range(8)]
    groups = [sum(abs(value) for value in columns[column][4 * half:4 * half + 4])
              for column in range(8) for half in range(2)]
    pairs = [groups[4 * pair] + groups[4 * pair + 1] + groups[4 * pair + 2] + groups[4 * pair + 3]
             for pair in range(4)]
    return {"group": max(groups), "pair": max(pairs), "block": sum(pairs)}


def write_bound_case(release, folder):
    """Zero neighbours and originals of 0 and 1023, three patterns on each size."""
    tests = need(release / "tests" / "gen_cases.py", "case generator").parent
    sys.path.insert(0, str(tests))
    import gen_cases
    model = gen_cases.model

    case = gen_cases.Case(BOUND_CASE, BOUND_SEED)
    rng = case.rng
    candidates = (8, 1, 5, 8, 2, 7, 8, 3, 8)
    lines = []
    index = 0
    for size in (0, 1, 2):
        n = model.SIZES[size]
        grid = (1, 2, 4)[size]
        for pattern, filled, bound in BOUND_PATTERNS:
            original = [[pattern_sample(pattern, row, column) for column in range(n)] for row in range(n)]
            sums = block_sums([[-value for value in row[:8]] for row in original[:8]])
            if sums[filled] != bound:
                raise CompareError(f"pattern {pattern} fills its {filled} sum to {sums[filled]}, expected {bound}")
            command = gen_cases.random_command(rng, size, rng.randrange(0, 8, grid), rng.randrange(0, 8, grid),
                                               rng.randint(1, 4), candidates[index], model.AVAIL_ALL)
            result = case.add_cu(command, [0] * (4 * n + 1), original)
            cost = sums["block"] * (n // 8) ** 2
            if any(any(row) for blend in result.blends for row in blend):
                raise CompareError(f"bound CU {index} has a prediction other than 0")
            if set(result.costs) != {cost} or result.errors:
                raise CompareError(f"bound CU {index} costs {sorted(set(result.costs))} in the model, expected {cost}")
            lines.append(f"  {index:2d}  {n:2d}x{n:<2d}  {pattern:5s}  {command.ncand:5d}  {sums['group']:7,d}  "
                         f"{sums['pair']:7,d}  {sums['block']:7,d}  {cost:9,d}")
            index += 1
    case.write(str(folder))
    return lines


# ============================================================================
# Runs
# ============================================================================

def case_folder(bench):
    found = re.findall(r'^\s*localparam\s+string\s+CASE_DIR\s*=\s*"([^"]+)"\s*;', bench.read_text(), flags=re.M)
    if len(found) != 1 or found[0].startswith("/"):
        raise CompareError(f"no single relative CASE_DIR in {bench}")
    return found[0]


def run_folder(release, bench, work):
    """Run folder whose case path leads to the copy's cases and the bound case."""
    cases = need(release / "tests" / "cases", "case folder")
    folder = work / "run" / case_folder(bench)
    folder.mkdir(parents=True, exist_ok=True)
    if list(cases.glob(f"{BOUND_CASE}.*")):
        raise CompareError(f"{cases} already holds a case {BOUND_CASE}")
    for path in sorted(cases.iterdir()):
        (folder / path.name).symlink_to(path.resolve())
    return work / "run", folder


def simulate(sim, file_list, args, log, run_dir, limit):
    command = shlex.split(sim) + ["-f", str(file_list), "--top", "sgpm_tb", "--seed", "1", "--threads", "1",
                                  "--build-threads", "1"] + shlex.split(args) + ["+period_ns=1"]
    began = time.time()
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=run_dir,
                                       start_new_session=True)
        except OSError as error:
            return {"verdict": "ERROR", "line": f"cannot start {command[0]}: {error}", "seconds": 0.0}
        try:
            status = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return {"verdict": "ERROR", "line": f"ran past {limit} s", "seconds": time.time() - began}
    result = judge(Path(log).read_text(errors="replace").splitlines(), status)
    result["seconds"] = time.time() - began
    return result


def judge(lines, status):
    """PASS, MISMATCH, BENCH (the bench failed, the outputs agree) or ERROR."""
    passes = [line for line in lines if line.startswith("compare: PASS, ")]
    mismatches = [line for line in lines if line.startswith("compare: MISMATCH ")]
    bench_passes = [line for line in lines if line == "BENCH PASS"]
    bench_fails = [line for line in lines if line.startswith("BENCH FAIL ")]
    errors = [line for line in lines if re.search(r"^(ERROR|FATAL)\b|\b(error|fatal):", line)]
    if status == 0 and len(passes) == 1 and len(bench_passes) == 1 and not mismatches and not bench_fails \
            and not errors:
        return {"verdict": "PASS", "line": passes[0]}
    if status != 0 and mismatches and not passes:
        return {"verdict": "MISMATCH", "line": mismatches[0]}
    if status != 0 and bench_fails and len(passes) == 1:
        return {"verdict": "BENCH", "line": bench_fails[0]}
    first = (mismatches + bench_fails + errors + [line for line in lines if line.startswith("compare: ")]
             + [f"exit code {status}, no verdict"])[0]
    return {"verdict": "ERROR", "line": first}


def file_list(path, files):
    path.write_text("".join(f"{Path(name).resolve()}\n" for name in files))
    return path


def run_design(label, sim, files, runs, work, run_dir, jobs, limit):
    logs = work / "logs" / label
    logs.mkdir(parents=True, exist_ok=True)
    listing = file_list(work / f"{label}.f", files)
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(simulate, sim, listing, args, logs / f"run{index + 1:02d}.log", run_dir, limit)
                   for index, args in enumerate(runs)]
        results = [future.result() for future in futures]
    for args, result in zip(runs, results):
        result["args"] = args
    return results


def show(results, bound):
    for result in results:
        name = result["args"] + (" (bound CUs)" if result["args"] == bound else "")
        line = result["line"]
        if result["verdict"] == "PASS":
            line = re.sub(r"^compare: PASS, ", "", line)
        print(f"  {result['verdict']:8s} {name:42s} {result['seconds']:5.1f} s  {line}")


# ============================================================================
# Main
# ============================================================================

def main():
    # The copies' sums list their files, so no bytecode is written beside them
    sys.dont_write_bytecode = True
    parser = argparse.ArgumentParser(description="Compare release 3.1 with release 3.0 at the ports.")
    parser.add_argument("--sim", required=True, help="simulator command line")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the kit cells")
    parser.add_argument("--reference", type=Path, required=True, help="release 3.0 copy")
    parser.add_argument("--release", type=Path, required=True, help="release 3.1 copy")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--limit", type=int, default=120, help="seconds per run")
    parser.add_argument("--negative", action="store_true", help="run the copies with a narrow SATD sum")
    args = parser.parse_args()

    began = time.time()
    try:
        verdict = compare(args)
    except CompareError as error:
        print(f"compare: FAIL {error}")
        return 2
    print(f"{verdict}, in {time.time() - began:.0f} s")
    return 0 if verdict.startswith("compare: PASS") or verdict.startswith("compare negative: PASS") else 1


def compare(args):
    if not 1 <= args.jobs <= 4:
        raise CompareError(f"--jobs {args.jobs} outside 1..4")
    reference = need(args.reference, "release 3.0 copy")
    release = need(args.release, "release 3.1 copy")
    need(WRAPPER, "wrapper")
    bench = need(release / "tb" / "sgpm_tb.sv", "testbench")
    icg = need(release / "tb" / "scan" / "icg_cells.sv", "clock gate models")

    reference_files, reference_runs = design_files(reference)
    release_files, runs = design_files(release)
    if reference_runs != runs:
        raise CompareError(f"the bench runs of {reference} and {release} differ")
    if any(re.search(r"\+test=stalls\b", run) and re.search(r"\+seed=9\b", run) for run in runs):
        raise CompareError(f"the bench runs of {release} already hold {BOUND_ARGS}")
    ports = check_designs(reference, release)
    models = macro_models(reference, release)

    work = args.work.resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # Release 3.0 with every module and package renamed
    names = defined_names(reference_files)
    if "sgpm" not in names:
        raise CompareError(f"no module sgpm in the RTL of {reference}")
    reference_copy = renamed_copy(reference_files, work / "reference",
                                  {name: REFERENCE_PREFIX + name for name in names})

    cells = cell_models(reference_files + release_files, models, work / "cells", args.yosys, args.liberty)
    run_dir, cases = run_folder(release, bench, work)
    bound = write_bound_case(release, cases)
    all_runs = runs + [BOUND_ARGS]
    bench_files = [cells] + models + [icg, bench, WRAPPER]

    def release_run(label, rtl, run_list):
        files = [need(rtl / path.name, "RTL file") for path in release_files]
        copy = renamed_copy(files, work / label / "renamed", {"sgpm": RELEASE_TOP})
        return run_design(label, args.sim, reference_copy + copy + bench_files, run_list, work, run_dir,
                          args.jobs, args.limit)

    print(f"compare: release 3.0 {reference} against release 3.1 {release}, {len(ports)} output ports, "
          f"{len(all_runs)} runs, {args.jobs} jobs")
    print(f"bound CUs in case {BOUND_CASE}, every neighbour 0 (run {BOUND_ARGS}):")
    print("  CU  size   pattern  ncand    group     pair    block       cost")
    print("\n".join(bound))

    if not args.negative:
        results = release_run("release", release / "rtl", all_runs)
        print(f"release 3.1 {release}:")
        show(results, BOUND_ARGS)
        failed = [result for result in results if result["verdict"] != "PASS"]
        if failed:
            return f"compare: FAIL, {len(failed)} of {len(results)} runs not identical or not run"
        return f"compare: PASS, {len(results)} of {len(results)} runs identical at the ports " \
               f"({len(runs)} bench runs and the bound CUs)"

    # The bound run must pass on 3.1 itself for a failure on a copy to count
    misses = 0
    baseline = release_run("release", release / "rtl", [BOUND_ARGS])
    print(f"release 3.1 {release}, bound run alone:")
    show(baseline, BOUND_ARGS)
    if baseline[0]["verdict"] != "PASS":
        misses += 1
    for name, file_name, line, replacement, cost, narrow_cost in NARROW_COPIES:
        copy = narrow_copy(release, work / name, file_name, line, replacement)
        results = release_run(name, copy / "rtl", all_runs)
        print(f"{name}: {file_name} '{line.strip()}' as '{replacement.strip()}':")
        show(results, BOUND_ARGS)
        normal = [result for result in results if result["args"] != BOUND_ARGS]
        caught = [result for result in results if result["args"] == BOUND_ARGS][0]
        values = NARROW_MISMATCH.match(caught["line"]) if caught["verdict"] == "MISMATCH" else None
        costs = tuple(int(value, 16) & COST_MASK for value in values.groups()) if values else None
        if any(result["verdict"] != "PASS" for result in normal):
            print(f"  MISS     {name}: a bench run does not pass, so the bound CUs are not shown to be needed")
            misses += 1
        elif costs != (cost, narrow_cost):
            print(f"  MISS     {name}: the bound run is not caught on a best cost of {cost:,d} "
                  f"read as {narrow_cost:,d}")
            misses += 1
        else:
            print(f"  CAUGHT   {name}: the {len(normal)} bench runs pass, the bound run's first mismatch is a best "
                  f"cost of {cost:,d} read as {narrow_cost:,d}")
    if misses:
        return f"compare negative: FAIL, {misses} misses"
    return f"compare negative: PASS, {len(NARROW_COPIES)} narrow copies caught by the bound CUs alone"


if __name__ == "__main__":
    sys.exit(main())
