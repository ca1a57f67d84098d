#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare.py : Liberty simulation of the metal-only change
# ----------------------------------------------------------------------------

import argparse
import re
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "r13"))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / "scripts"))

import eco_patch  # noqa: E402
from cell_models import Netlist  # noqa: E402

WIDTH = eco_patch.WIDTH
MASK = eco_patch.MASK
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# Scan and test pins are left out: the change is compared in functional mode
SKIPPED_PINS = {"SE", "SI", "CLK", "CLKN"}
WORD_STATUS = 2


def load(path, liberty):
    netlist = Netlist(path)
    masters = {master for master, _ in netlist.instances.values() if not PHYSICAL.match(master)}
    cells = eco_patch.read_liberty(liberty, masters)
    return eco_patch.Design(path, cells, PHYSICAL)


def constant_ports(values):
    """Variables with named input ports held at a constant."""
    base = eco_patch.Variables("r15")

    def variables(key):
        if key[0] == "port" and key[1] in values:
            return MASK if values[key[1]] else 0
        return base(key)
    return variables


# ============================================================================
# Edited netlist against the resynthesised one
# ============================================================================

def support(design, net, held):
    """Boundary keys that a net reads."""
    keys = set()
    stack = [net]
    seen = set()
    while stack:
        top = stack.pop()
        if top in seen or top in eco_patch.CONSTANTS:
            continue
        seen.add(top)
        key = design.boundary_key(top)
        if key is not None:
            if not (key[0] == "port" and key[1] in held):
                keys.add(key)
            continue
        name, pin = design.driver[top]
        if name == "=":
            stack.append(pin)
            continue
        master, pins = design.instances[name]
        stack.extend(pins[i] for i in design.cells[master]["outputs"][pin][1] if pins.get(i) is not None)
    return keys


def exhaustive(old, new, points, held, limit):
    """Every point whose inputs number limit or fewer, over all their values.

    Random vectors rarely reach a decode of ten address bits together with
    one ERROR bit, so such small cones are enumerated in full instead.
    """
    saved = eco_patch.MASK, dict(eco_patch.CONSTANTS)
    differ = []
    done = 0
    try:
        for label, old_net, new_net in points:
            keys = sorted(support(old, old_net, held) | support(new, new_net, held))
            if len(keys) > limit:
                continue
            size = 1 << len(keys)
            mask = (1 << size) - 1
            eco_patch.MASK = mask
            eco_patch.CONSTANTS.update({"1'b0": 0, "1'b1": mask, "1'h0": 0, "1'h1": mask})
            patterns = {}
            for index, key in enumerate(keys):
                block = 1 << (index + 1)
                half = ((1 << (1 << index)) - 1) << (1 << index)
                patterns[key] = half * (mask // ((1 << block) - 1))

            def variables(key):
                if key[0] == "port" and key[1] in held:
                    return mask if held[key[1]] else 0
                return patterns[key]
            old.values = {}
            new.values = {}
            done += 1
            if old.value(old_net, variables) != new.value(new_net, variables):
                differ.append(f"{label} (all {size} values of {len(keys)} inputs)")
    finally:
        eco_patch.MASK = saved[0]
        eco_patch.CONSTANTS.clear()
        eco_patch.CONSTANTS.update(saved[1])
        old.values = {}
        new.values = {}
    return done, differ


def compare(edited, resynthesised, liberty, limit=20):
    old = load(edited, liberty)
    new = load(resynthesised, liberty)
    held = {"scan_en": 0}
    variables = constant_ports(held)
    pairs = []
    old_registers = old.registers()
    new_registers = new.registers()
    common = sorted(old_registers & new_registers)
    differ = []
    points = 0
    for name in common:
        old_master, old_pins = old.instances[name]
        new_master, new_pins = new.instances[name]
        inputs = (set(old.cells[old_master]["inputs"]) & set(new.cells[new_master]["inputs"])) - SKIPPED_PINS
        for pin in sorted(inputs):
            old_net, new_net = old_pins.get(pin), new_pins.get(pin)
            points += 1
            if old_net is None or new_net is None:
                if old_net != new_net:
                    differ.append(f"register {name} {pin}: connected on one side only")
                continue
            pairs.append((f"register {name} {pin}", old_net, new_net))
            if old.value(old_net, variables) != new.value(new_net, variables):
                differ.append(f"register {name} {pin}")
    ports = [port for port in new.output_ports() if not port.startswith("scan_out")]
    for port in ports:
        points += 1
        if port not in old.netlist.ports:
            differ.append(f"port {port}: missing from {edited}")
        else:
            pairs.append((f"port {port}", port, port))
            if old.value(port, variables) != new.value(port, variables):
                differ.append(f"port {port}")
    print(f"compare: {len(common)} common registers, {points} points on {WIDTH} random vectors")
    done, missed = exhaustive(old, new, pairs, held, limit)
    differ.extend(line for line in missed if line.split(" (")[0] not in differ)
    print(f"compare: {done} points with {limit} inputs or fewer over all their values")
    only_old = sorted(old_registers - new_registers)
    only_new = sorted(new_registers - old_registers)
    for name in only_old[:10]:
        differ.append(f"register {name} only in {edited}")
    for name in only_new[:10]:
        differ.append(f"register {name} only in {resynthesised}")
    for line in differ[:40]:
        print(f"  differs: {line}")
    hrdata = [port for port in ports if port.startswith("ahb_hrdata[")]
    print(f"compare: ahb_hrdata bits compared: {len(hrdata)}")
    passed = not differ and len(hrdata) == 32
    print(f"compare: {'PASS' if passed else 'FAIL'}, {len(differ)} points differ")
    return passed


def selftest(edited, resynthesised, liberty, instance, pin, net):
    """A wrong edit, one pin moved to another net, must fail the compare."""
    text = Path(edited).read_text()
    escaped = "\\" + instance + " "
    start = text.find(escaped)
    if start < 0:
        print(f"selftest: FAIL, {instance} not in {edited}")
        return False
    end = text.index(";", start)
    statement = text[start:end]
    wrong, count = re.subn(r"(\." + re.escape(pin) + r"\()\s*[^)]*?\s*(\))", r"\g<1>" + net + r"\2", statement)
    if count != 1:
        print(f"selftest: FAIL, pin {pin} of {instance} not found")
        return False
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "wrong.v"
        path.write_text(text[:start] + wrong + text[end:])
        print(f"selftest: {instance}/{pin} moved to {net}")
        if compare(str(path), resynthesised, liberty):
            print("selftest: FAIL, the compare passed a wrong edit")
            return False
    print("selftest: PASS, the compare failed on the wrong edit")
    return True


# ============================================================================
# STATUS decode in the base
# ============================================================================

def decode(base, liberty, word_pattern, net_name):
    """Find every net equal to data_word == STATUS and prove the one named.

    The vectors take every value of the ten data_word flops eight times over,
    with all other state random. The named net must equal the decode on all
    of them and read no state but data_word, which makes the match a proof.
    """
    design = load(base, liberty)
    pattern = re.compile(word_pattern)
    bits = {}
    for name in design.registers():
        match = pattern.fullmatch(name)
        if match:
            bits[name] = int(match.group(1))
    if sorted(bits.values()) != list(range(10)):
        print(f"decode: FAIL, data_word flops found: {sorted(bits)}")
        return False
    base_variables = eco_patch.Variables("r15-decode")

    def word_vector(bit):
        value = 0
        for position in range(WIDTH):
            if (position % 1024) >> bit & 1:
                value |= 1 << position
        return value

    vectors = {name: word_vector(bit) for name, bit in bits.items()}
    support = set()

    def variables(key):
        if key[0] == "state" and key[1] in vectors:
            value = vectors[key[1]]
            return value ^ MASK if key[2] == "QN" else value
        support.add(key)
        return base_variables(key)

    target = 0
    for position in range(WIDTH):
        if position % 1024 == WORD_STATUS:
            target |= 1 << position

    equal = []
    for net in sorted(design.driver):
        try:
            value = design.value(net, variables)
        except SystemExit:
            continue
        if value == target:
            equal.append(net)
    print(f"decode: nets equal to data_word == {WORD_STATUS}: {' '.join(equal) if equal else 'none'}")
    if net_name not in equal:
        print(f"decode: FAIL, {net_name} is not data_word == {WORD_STATUS}")
        return False

    # Support of the named net alone
    support.clear()
    design.values = {}
    design.value(net_name, variables)
    if support:
        print(f"decode: FAIL, {net_name} also reads {sorted(support)[:5]}")
        return False
    print(f"decode: PASS, {net_name} reads only the ten data_word flops and equals data_word == {WORD_STATUS} "
          f"for all 1024 values")
    return True


def main():
    parser = argparse.ArgumentParser(description="Liberty simulation of the metal-only change.")
    sub = parser.add_subparsers(dest="command", required=True)
    run = sub.add_parser("compare", help="edited netlist against the resynthesised one")
    run.add_argument("--liberty", nargs="+", required=True)
    run.add_argument("--edited", required=True)
    run.add_argument("--resynthesised", required=True)
    run.add_argument("--selftest", nargs=3, metavar=("INSTANCE", "PIN", "NET"),
                     help="move one pin of the edited netlist to another net and expect a failure")
    find = sub.add_parser("decode", help="the STATUS decode net of the base")
    find.add_argument("--liberty", nargs="+", required=True)
    find.add_argument("--base", required=True)
    find.add_argument("--net", required=True)
    find.add_argument("--word", default=r"u_regs\.data_word\[(\d)\]\$_DFFE_PP_")
    args = parser.parse_args()

    if args.command == "decode":
        return 0 if decode(args.base, args.liberty, args.word, args.net) else 1
    if args.selftest:
        return 0 if selftest(args.edited, args.resynthesised, args.liberty, *args.selftest) else 1
    return 0 if compare(args.edited, args.resynthesised, args.liberty) else 1


if __name__ == "__main__":
    sys.exit(main())
