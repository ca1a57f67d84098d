#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# def_wires.py : routed wiring of named nets from a DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def fail(message):
    sys.exit(f"def_wires: FAIL, {message}")


def net_statements(path):
    """Yield (name, text) of each statement of the NETS section."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = text.find("\nEND NETS", start.end() if start else 0)
    if not start or end < 0:
        fail(f"{path} has no NETS section")
    for statement in text[start.end():end].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("- "):
            fail(f"unparsed statement in NETS: {statement[:80]}")
        name = statement.split()[1]
        yield name.replace("\\", ""), statement


def wiring(name, statement):
    """Operations that rebuild the net's wire: path, point, via, rect."""
    match = re.search(r"\+ ROUTED\s(.*?)(?=\n\s*\+ (?!ROUTED)|\Z)", statement, re.S)
    if not match:
        return []
    tokens = re.findall(r"\(|\)|[^\s()]+", match.group(1))
    operations = []
    index = 0
    x = y = None
    expect_layer = True
    while index < len(tokens):
        token = tokens[index]
        if token == "NEW":
            expect_layer = True
            index += 1
            continue
        if expect_layer:
            operations.append(("path", token))
            x = y = None
            expect_layer = False
            index += 1
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                fail(f"{name}: unparsed point {values}")
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            if x is None or y is None:
                fail(f"{name}: a point repeats a coordinate before any is given")
            operations.append(("point", x, y) + ((int(values[2]),) if len(values) == 3 else ()))
            index = close + 1
            continue
        if token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                fail(f"{name}: unparsed RECT")
            operations.append(("rect",) + tuple(int(value) for value in tokens[index + 2:index + 6]))
            index += 7
            continue
        if token in ("MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL", "SHAPE"):
            fail(f"{name}: {token} in the wiring is not handled")
        if re.match(r"[A-Za-z_]", token):
            operations.append(("via", token))
            index += 1
            continue
        fail(f"{name}: unparsed token {token!r}")
    return operations


def main():
    parser = argparse.ArgumentParser(description="Wiring of named nets from a DEF, as operations for the wire encoder.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    wanted = [line.split()[0] for line in open(args.nets) if line.strip() and not line.startswith("#")]
    found = {}
    for name, statement in net_statements(args.def_file):
        if name in wanted:
            found[name] = wiring(name, statement)
    missing = [name for name in wanted if name not in found]
    if missing:
        fail(f"nets not in {args.def_file}: {' '.join(missing[:10])}")
    unrouted = [name for name in wanted if not found[name]]
    if unrouted:
        fail(f"nets without wiring: {' '.join(unrouted[:10])}")

    with open(args.out, "w") as handle:
        for name in wanted:
            handle.write(f"net {{{name}}}\n")
            for operation in found[name]:
                handle.write(" ".join(str(value) for value in operation) + "\n")
    print(f"def_wires: {len(wanted)} nets, {sum(len(found[name]) for name in wanted)} operations")


if __name__ == "__main__":
    main()
