#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# view_ports.py : port timing of a block's Liberty view by port group
# ----------------------------------------------------------------------------
"""Prints the setup, hold and clock-to-output of each port group and the
insertion delay of each clock, read off a timing view at one slew and load."""

import argparse
import bisect
import re
import sys
from collections import defaultdict


class ViewError(Exception):
    pass


def groups(text, start=0):
    """Yields (head, body) of each brace group at one level of text."""
    pattern = re.compile(r"([A-Za-z_]+)\s*\(([^)]*)\)\s*\{")
    position = start
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                raise ViewError("unbalanced braces")
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        yield match.group(1), match.group(2).strip().strip('"'), text[match.end():index - 1]
        position = index


def numbers(text):
    return [float(value) for value in re.split(r"[,\s\\]+", text.replace('"', " ")) if value]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    low, high = axis[index - 1], axis[index]
    weight = (point - low) / (high - low)
    return values[index - 1] + weight * (values[index] - values[index - 1])


def lookup(templates, name, body, point):
    """Interpolates a table at the point given for each of its variables."""
    values = numbers(re.search(r"values\s*\(([^;]*)\)\s*;", body, re.S).group(1))
    if name == "scalar":
        return values[0]
    variables, indices = templates[name]
    axes = [indices.get(key) or [0.0] for key in ("index_1", "index_2")]
    first = [point[variables[0]]]
    if len(variables) == 1:
        return interpolate(axes[0], values, first[0])
    width = len(axes[1])
    rows = [interpolate(axes[1], values[row * width:(row + 1) * width], point[variables[1]])
            for row in range(len(axes[0]))]
    return interpolate(axes[0], rows, first[0])


def read_view(path, point):
    text = open(path).read()
    library = next(groups(text))
    templates = {}
    pins = {}
    for kind, name, body in groups(library[2]):
        if kind == "lu_table_template":
            variables = re.findall(r"variable_\d\s*:\s*(\w+)", body)
            indices = {key: numbers(value) for key, value in re.findall(r"(index_\d)\s*\(([^)]*)\)", body)}
            templates[name] = (variables, indices)
        elif kind == "cell":
            for pin_kind, pin_name, pin_body in groups(body):
                if pin_kind == "bus":
                    members = [(k, n, b) for k, n, b in groups(pin_body) if k == "pin"]
                    direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                    for _, member, member_body in members:
                        pins[member] = (direction.group(1) if direction else "", member_body)
                elif pin_kind == "pin":
                    direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                    pins[pin_name] = (direction.group(1) if direction else "", pin_body)
    if not pins:
        raise ViewError(f"{path}: no pins")

    arcs = []
    for pin, (direction, body) in pins.items():
        for kind, _, timing in groups(body):
            if kind != "timing":
                continue
            timing_type = re.search(r"timing_type\s*:\s*(\w+)", timing).group(1)
            related = re.search(r'related_pin\s*:\s*"?([\w\[\]]+)"?', timing)
            figures = []
            for table_kind, template, table in groups(timing):
                if table_kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    figures.append(lookup(templates, template, table, point))
            if figures:
                arcs.append((pin, direction, timing_type, related.group(1) if related else pin, figures))
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view")
    parser.add_argument("--slew", type=float, default=20.0, help="slew at the ports, ps")
    parser.add_argument("--load", type=float, default=4.0, help="load on the outputs, fF")
    args = parser.parse_args()
    point = {"related_pin_transition": args.slew, "constrained_pin_transition": args.slew,
             "input_net_transition": args.slew, "total_output_net_capacitance": args.load}
    try:
        arcs = read_view(args.view, point)
    except (ViewError, AttributeError, ValueError, OSError) as error:
        print(f"view_ports: {error}", file=sys.stderr)
        return 1

    table = defaultdict(list)
    for pin, direction, timing_type, related, figures in arcs:
        base = re.sub(r"\[\d+\]$", "", pin)
        if timing_type in ("setup_rising", "hold_rising"):
            table[(base, direction, related, timing_type.split("_")[0])].append(max(figures))
        elif timing_type == "rising_edge":
            table[(base, direction, related, "clock to output")].extend(figures)
        elif timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
            table[(base, direction, related, timing_type.split("_")[0] + " insertion")].extend(figures)
    if not table:
        print("view_ports: no port arcs found", file=sys.stderr)
        return 1

    print(f"{args.view}: slew {args.slew:g} ps, load {args.load:g} fF, times in ps")
    print(f"{'port':16s} {'dir':6s} {'clock':6s} {'figure':16s} {'min':>8s} {'max':>8s} {'bits':>5s}")
    for (base, direction, related, figure), values in sorted(table.items()):
        print(f"{base:16s} {direction:6s} {related:6s} {figure:16s} {min(values):8.1f} {max(values):8.1f} {len(values):5d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
