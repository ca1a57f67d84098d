#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# held_check.py : what the metal-only change left as it was
# ----------------------------------------------------------------------------

import argparse
import re
import sys
import tempfile
from pathlib import Path

HELD_SECTIONS = ("DIEAREA", "ROW", "TRACKS", "VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES")


def sections(path):
    """Sections of a DEF by keyword, and its regular nets by name."""
    text = Path(path).read_text()
    found = {}
    for keyword in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES"):
        match = re.search(rf"^{keyword} \d+ ;.*?^END {keyword}$", text, re.M | re.S)
        found[keyword] = match.group(0) if match else ""
    for keyword in ("DIEAREA", "ROW", "TRACKS"):
        found[keyword] = "\n".join(re.findall(rf"^{keyword} .*$", text, re.M))
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS$", text, re.M | re.S)
    if not match:
        raise ValueError(f"{path} has no NETS section")
    nets = {}
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("- "):
            raise ValueError(f"{path}: unparsed statement in NETS: {statement[:60]}")
        nets[statement.split()[1].replace("\\", "")] = statement
    return found, nets


def names(path):
    return {line.split()[0] for line in Path(path).read_text().splitlines()
            if line.strip() and not line.startswith("#")}


def check(base, final, rerouted):
    base_sections, base_nets = sections(base)
    final_sections, final_nets = sections(final)
    passed = True
    for keyword in HELD_SECTIONS:
        same = base_sections[keyword] == final_sections[keyword]
        passed &= same
        print(f"  {keyword:<12} {'same' if same else 'DIFFERS'}")
    changed = sorted(name for name in base_nets.keys() & final_nets.keys() if base_nets[name] != final_nets[name])
    # A net without a wire on either side, like an unloaded tie output, may
    # change its pin without being routed
    unwired = [name for name in changed if "ROUTED" not in base_nets[name] and "ROUTED" not in final_nets[name]]
    changed = [name for name in changed if name not in unwired]
    added = sorted(final_nets.keys() - base_nets.keys())
    removed = sorted(base_nets.keys() - final_nets.keys())
    held = len(base_nets.keys() & final_nets.keys()) - len(changed) - len(unwired)
    unexpected = [name for name in changed + added if name not in rerouted]
    unrouted = sorted(rerouted - set(changed) - set(added))
    print(f"  nets held       {held}")
    print(f"  nets changed    {len(changed)}: {' '.join(changed)}")
    print(f"  nets reconnected without a wire {len(unwired)}: {' '.join(unwired)}")
    print(f"  nets added      {len(added)}: {' '.join(added)}")
    print(f"  nets removed    {len(removed)}: {' '.join(removed)}")
    if unexpected:
        print(f"  changed but not routed by the stage: {' '.join(unexpected[:20])}")
    if unrouted:
        print(f"  routed by the stage but unchanged: {' '.join(unrouted[:20])}")
    passed &= not unexpected and not unrouted
    for name in removed:
        if re.search(r"\(\s*\S+\s+\S+\s*\)\s*\(", base_nets[name]) or "ROUTED" in base_nets[name]:
            print(f"  removed net {name} had more than one pin or a wire")
            passed = False
    print(f"held: {'PASS' if passed else 'FAIL'}, {len(changed) + len(added)} nets routed again, "
          f"every other net and section as in the base")
    return passed


def selftest(base, final, rerouted):
    """A held net with one wire point moved must be found."""
    text = Path(final).read_text()
    nets_start = re.search(r"^NETS \d+ ;", text, re.M).end()
    for match in re.finditer(r"\n    - (\S+) .*?;", text[nets_start:], re.S):
        if match.group(1).replace("\\", "") not in rerouted and "ROUTED" in match.group(0):
            break
    else:
        print("selftest: FAIL, no held net with a wire")
        return False
    statement = match.group(0)
    point = re.search(r"\( (\d+) (\d+|\*) \)", statement)
    moved = statement[:point.start(1)] + str(int(point.group(1)) + 36) + statement[point.end(1):]
    start = nets_start + match.start()
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "moved.def"
        path.write_text(text[:start] + moved + text[start + len(statement):])
        print(f"selftest: a wire point of {match.group(1)} moved by 36 nm")
        if check(base, path, rerouted):
            print("selftest: FAIL, the moved wire was not found")
            return False
    print("selftest: PASS, the moved wire was found")
    return True


def main():
    parser = argparse.ArgumentParser(description="Sections and nets that a metal-only change must leave as they were.")
    parser.add_argument("--base", required=True, help="final DEF of the base")
    parser.add_argument("--final", required=True, help="final DEF of the change")
    parser.add_argument("--rerouted", nargs="+", required=True, help="files listing the nets that the stage routed")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    rerouted = set()
    for path in args.rerouted:
        rerouted |= names(path)
    try:
        if args.selftest:
            return 0 if selftest(args.base, args.final, rerouted) else 1
        return 0 if check(args.base, args.final, rerouted) else 1
    except (OSError, ValueError) as error:
        print(f"held: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
