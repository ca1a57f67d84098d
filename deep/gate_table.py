#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_table.py : expected open cycles of release 3.0's clock gates
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "lowpower"))
from breakdown import CheckError, simulate  # noqa: E402

IDENT = re.compile(r"(?<![\w.'$])([A-Za-z_]\w*)")


def strip_comments(text):
    text = re.sub(r"//[^\n]*", "", text)
    return re.sub(r"/\*.*?\*/", "", text, flags=re.S)


def modules(src):
    found = {}
    for entry in json.loads((Path(src) / "design.json").read_text())["files"]:
        text = strip_comments((Path(src) / "rtl" / Path(entry).name).read_text())
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, flags=re.M | re.S):
            found[match.group(1)] = match.group(0)
    return found


def block_span(text, label, start=0):
    match = re.compile(r"\bbegin\s*:\s*" + label + r"\b").search(text, start)
    if not match:
        raise SystemExit(f"block {label} not found")
    depth = 0
    for token in re.finditer(r"\bbegin\b|\bend\b", text[match.start():]):
        depth += 1 if token.group(0) == "begin" else -1
        if depth == 0:
            return match.start(), match.start() + token.end()
    raise SystemExit(f"block {label} not closed")


def genvar_of(text, label):
    match = re.search(r"for\s*\(\s*genvar\s+(\w+)[^)]*\)\s*begin\s*:\s*" + label + r"\b", text)
    return match.group(1) if match else None


def declared(text):
    names = set()
    for match in re.finditer(r"^\s*(?:logic|wire|reg|bit|side_t|group_t|cu_desc_t|\w+_t)\b\s*(?:signed\s*)?"
                             r"((?:\[[^\]]*\]\s*)*)([^;=]*)[;=]", text, flags=re.M):
        for name in match.group(2).split(","):
            name = re.sub(r"\[.*", "", name).strip()
            if re.fullmatch(r"[A-Za-z_]\w*", name):
                names.add(name)
    return names


def enable_of(text, instance):
    match = re.search(r"sgpm_clock_gate\s+" + instance + r"\s*\((.*?)\);", text, flags=re.S)
    if not match:
        raise SystemExit(f"gate {instance} not found")
    body = match.group(1)
    start = re.search(r"\.enable\s*\(", body).end()
    depth = 1
    for index in range(start, len(body)):
        depth += {"(": 1, ")": -1}.get(body[index], 0)
        if depth == 0:
            return " ".join(body[start:index].split())
    raise SystemExit(f"enable of {instance} not closed")


def resolve(path, found):
    """Scope path of the expression's names, the expression shown and the one to evaluate."""
    parts = path.split(".")
    module = found["sgpm"]
    instance_path = ["sgpm_tb", "dut"]
    blocks = []
    for part in parts[:-1]:
        name, index = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", part).groups()
        if name.startswith("u_"):
            text = module if not blocks else module[blocks[-1][1]:blocks[-1][2]]
            match = re.search(r"(\w+)\s*(?:#\s*\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\))?\s*\b" + name + r"\s*\(", text, flags=re.S)
            module = found[match.group(1)]
            instance_path.append(part)
            blocks = []
        else:
            offset = blocks[-1][1] if blocks else 0
            start, end = block_span(module, name, offset)
            blocks.append((part, start, end, genvar_of(module, name), index))
    text = module[blocks[-1][1]:blocks[-1][2]] if blocks else module
    expression = enable_of(text, parts[-1])
    shown = expression
    values = {genvar: index for _, _, _, genvar, index in blocks if genvar}
    for genvar, index in values.items():
        shown = re.sub(r"\b" + genvar + r"\b", index, shown)
        expression = re.sub(r"(\w+)'\(\s*" + genvar + r"\s*\)", index, expression)
        expression = re.sub(r"\b" + genvar + r"\b", index, expression)

    def scope_of(name):
        for depth in range(len(blocks), 0, -1):
            part, start, end, _, _ = blocks[depth - 1]
            inner = module[start:end]
            for _, child_start, child_end, _, _ in blocks[depth:depth + 1]:
                inner = module[start:child_start] + module[child_end:end]
            if name in declared(inner):
                return ".".join(instance_path + [block[0] for block in blocks[:depth]])
        return ".".join(instance_path)

    evaluated = IDENT.sub(lambda match: f"{scope_of(match.group(1))}.{match.group(1)}", expression)
    return shown, evaluated


NEED = """
  // need of the buffer's registers
  longint a_read[2] = '{0, 0};
  longint b_read[2] = '{0, 0};
  longint writes[2] = '{0, 0};
  longint b_change = 0, word_change[2] = '{0, 0}, held_change[2] = '{0, 0}, op_change = 0, write_change[2] = '{0, 0};
  logic [7:0] b_last;
  logic b_set_last;
  logic [159:0] word_last[2], held_last[2], write_last[2];
  logic [319:0] op_last;
  always @(posedge sgpm_tb.clk) begin
    for (int g = 0; g < 2; g++) begin
      if (sgpm_tb.dut.u_pbuf.pr_en === 1'b1 && sgpm_tb.dut.u_pbuf.pr_set == g) begin
        a_read[g]++;
        if (sgpm_tb.dut.u_pbuf.pr_slot_b != sgpm_tb.dut.u_pbuf.pr_slot_a) b_read[g]++;
      end
      if (sgpm_tb.dut.u_pbuf.pw_en === 1'b1 && sgpm_tb.dut.u_pbuf.pw_set == g) writes[g]++;
    end
    if (cycles > 1 && ({sgpm_tb.dut.u_pbuf.b_set, sgpm_tb.dut.u_pbuf.b_word} !== {b_set_last, b_last})) b_change++;
    if (cycles > 1 && sgpm_tb.dut.u_pbuf.g_set[0].word[159:0] !== word_last[0]) word_change[0]++;
    if (cycles > 1 && sgpm_tb.dut.u_pbuf.g_set[1].word[159:0] !== word_last[1]) word_change[1]++;
    if (cycles > 1 && sgpm_tb.dut.u_pbuf.g_set[0].held[159:0] !== held_last[0]) held_change[0]++;
    if (cycles > 1 && sgpm_tb.dut.u_pbuf.g_set[1].held[159:0] !== held_last[1]) held_change[1]++;
    if (cycles > 1 && sgpm_tb.dut.u_pbuf.g_set[0].write_data[159:0] !== write_last[0]) write_change[0]++;
    if (cycles > 1 && sgpm_tb.dut.u_pbuf.g_set[1].write_data[159:0] !== write_last[1]) write_change[1]++;
    if (cycles > 1 && {sgpm_tb.dut.u_pbuf.op_a[159:0], sgpm_tb.dut.u_pbuf.op_b[159:0]} !== op_last) op_change++;
    {b_set_last, b_last} = {sgpm_tb.dut.u_pbuf.b_set, sgpm_tb.dut.u_pbuf.b_word};
    for (int g = 0; g < 2; g++) begin
      word_last[g] = g == 0 ? sgpm_tb.dut.u_pbuf.g_set[0].word[159:0] : sgpm_tb.dut.u_pbuf.g_set[1].word[159:0];
      held_last[g] = g == 0 ? sgpm_tb.dut.u_pbuf.g_set[0].held[159:0] : sgpm_tb.dut.u_pbuf.g_set[1].held[159:0];
      write_last[g] = g == 0 ? sgpm_tb.dut.u_pbuf.g_set[0].write_data[159:0] : sgpm_tb.dut.u_pbuf.g_set[1].write_data[159:0];
    end
    op_last = {sgpm_tb.dut.u_pbuf.op_a[159:0], sgpm_tb.dut.u_pbuf.op_b[159:0]};
  end
  final begin
    for (int g = 0; g < 2; g++) $display("ACTIVITY need set %0d a_read %0d b_read %0d writes %0d", g, a_read[g], b_read[g], writes[g]);
    $display("ACTIVITY change b %0d op %0d", b_change, op_change);
    for (int g = 0; g < 2; g++) $display("ACTIVITY change set %0d word %0d held %0d write_data %0d", g, word_change[g], held_change[g], write_change[g]);
  end
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--src", required=True)
    parser.add_argument("--gates-log", required=True, help="sim.log of a gate probe run, for the gate paths")
    parser.add_argument("--sim", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--workload", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    paths = []
    for line in Path(args.gates_log).read_text().splitlines():
        match = re.match(r"^ACTIVITY gate sgpm_tb\.dut\.(\S+)\.u_lowpower_gate_probe ", line)
        if match:
            paths.append(match.group(1))
    if not paths:
        raise SystemExit("no gates")
    found = modules(args.src)
    gates = [(path,) + resolve(path, found) for path in paths]

    lines = ["module deep_enable_probe;", "  longint cycles = 0;"]
    lines += [f"  longint enabled_{index} = 0;" for index in range(len(gates))]
    lines += ["  always @(posedge sgpm_tb.clk) begin", "    cycles++;"]
    lines += [f"    if (({evaluated}) === 1'b1) enabled_{index}++;" for index, (_, _, evaluated) in enumerate(gates)]
    lines += ["  end", "  final begin", '    $display("ACTIVITY cycles clk %0d", cycles);']
    lines += [f'    $display("ACTIVITY enable {path} %0d", enabled_{index});' for index, (path, _, _) in enumerate(gates)]
    lines += ["  end", NEED, "endmodule", "", "bind sgpm_tb deep_enable_probe u_deep_enable_probe ();", ""]
    try:
        records, length, seconds = simulate(args.src, "\n".join(lines), args.work, args, args.workload.split())
    except CheckError as error:
        raise SystemExit(f"FAIL {error}")
    print(length, f"{seconds:.0f} s")
    cycles = next(int(record[2]) for record in records if record[:2] == ["cycles", "clk"])
    enabled = {record[1]: int(record[2]) for record in records if record[0] == "enable"}
    for record in records:
        if record[0] in ("need", "change"):
            print(" ".join(record))
    need = {int(record[2]): (int(record[4]), int(record[6])) for record in records if record[:2] == ["need", "set"]}
    if set(need) != {0, 1}:
        raise SystemExit("FAIL no read counts of both sets in the probe's output")
    a_reads = sum(reads for reads, _ in need.values())
    b_reads = sum(reads for _, reads in need.values())
    rows = [
        "# written by make deep-gate-table (deep/gate_table.py): the enable of every clock gate of release 3.0,",
        "# each evaluated in its gate's scope at the rising edge of clk, on the workload",
        f"# ({args.workload}, LANES 8) of build/deep/src, {cycles} clk cycles",
        "# u_pbuf.u_b_gate opens on every A read (pr_en), while b_set and b_word are used only after the A reads",
        f"# whose two slots differ ({b_reads} of {a_reads} on this workload)",
        "gate\tenable\topen_cycles\tcycles\texpected_share",
    ]
    for path, shown, _ in sorted(gates):
        rows.append(f"{path}\t{shown}\t{enabled[path]}\t{cycles}\t{enabled[path] / cycles:.6f}")
    Path(args.out).write_text("\n".join(rows) + "\n")
    print(f"wrote {args.out}: {len(gates)} gates, {cycles} cycles")


if __name__ == "__main__":
    main()
