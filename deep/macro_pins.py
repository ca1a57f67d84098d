#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# macro_pins.py : RAM pins of the kit's views against the model
# ----------------------------------------------------------------------------

import argparse
import re
import shutil
import sys
from pathlib import Path

DIRECTIONS = {"input", "output", "inout"}
LEF_TOP = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "UNITS", "MANUFACTURINGGRID"}
LEF_MACRO = {"PROPERTY", "FOREIGN", "SYMMETRY", "SIZE", "CLASS", "ORIGIN", "SITE", "EEQ", "SOURCE"}
LEF_PIN = {"DIRECTION", "USE", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA",
           "ANTENNAMODEL", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}
LEF_SHAPES = {"LAYER", "RECT", "POLYGON", "VIA", "WIDTH", "CLASS", "SPACING", "DESIGNRULEWIDTH"}


class CheckError(Exception):
    pass


def read_text(path, what):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no {what} {path}")
    text = path.read_text()
    if not text.strip():
        raise CheckError(f"{what} {path} is empty")
    return text


# ============================================================================
# LEF
# ============================================================================

def lef_pins(path, macro):
    """Signal pins of MACRO as {name: (direction, width)}."""
    lines = read_text(path, "LEF").splitlines()
    pins = {}
    found = False
    state = "top"
    skip_end = None
    pin = None
    for number, raw in enumerate(lines, start=1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        key = words[0]

        def unparsed():
            raise CheckError(f"{path} line {number}: unparsed '{raw.strip()}'")

        if skip_end is not None:
            if words == ["END", skip_end]:
                skip_end = None
            continue
        if state == "top":
            if key in LEF_TOP:
                continue
            if key == "PROPERTYDEFINITIONS":
                skip_end = "PROPERTYDEFINITIONS"
            elif key == "MACRO" and len(words) == 2:
                if words[1] == macro:
                    found = True
                    state = "macro"
                else:
                    skip_end = words[1]
            elif words == ["END", "LIBRARY"]:
                state = "done"
            else:
                unparsed()
        elif state == "macro":
            if key in LEF_MACRO:
                continue
            if key == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
                state = "pin"
            elif key == "OBS" and len(words) == 1:
                state = "obs"
            elif words == ["END", macro]:
                state = "top"
            else:
                unparsed()
        elif state == "pin":
            if key == "DIRECTION" and len(words) >= 3:
                pin["direction"] = words[1].lower()
            elif key == "USE" and len(words) == 3:
                pin["use"] = words[1]
            elif key in LEF_PIN:
                continue
            elif key == "PORT" and len(words) == 1:
                state = "port"
            elif words == ["END", pin["name"]]:
                if pin["direction"] not in DIRECTIONS:
                    raise CheckError(f"{path} line {number}: pin {pin['name']} has no DIRECTION")
                if pin["use"] in ("SIGNAL", "CLOCK", "ANALOG"):
                    add_bit(pins, pin["name"], pin["direction"], f"{path} line {number}")
                state = "macro"
            else:
                unparsed()
        elif state in ("port", "obs"):
            if key in LEF_SHAPES:
                continue
            if words == ["END"]:
                state = "pin" if state == "port" else "macro"
            else:
                unparsed()
        else:
            unparsed()
    if not found:
        raise CheckError(f"{path}: no MACRO {macro}")
    if state not in ("top", "done"):
        raise CheckError(f"{path}: ends inside MACRO {macro}")
    if not pins:
        raise CheckError(f"{path}: no signal pins in MACRO {macro}")
    return bus_widths(pins, path)


def add_bit(pins, name, direction, where):
    match = re.fullmatch(r"([A-Za-z_]\w*)(?:\[(\d+)\])?", name)
    if not match:
        raise CheckError(f"{where}: pin name {name} not parsed")
    base, index = match.group(1), match.group(2)
    entry = pins.setdefault(base, {"direction": direction, "bits": set(), "scalar": False})
    if entry["direction"] != direction:
        raise CheckError(f"{where}: bits of {base} differ in direction")
    if index is None:
        entry["scalar"] = True
    elif int(index) in entry["bits"]:
        raise CheckError(f"{where}: {name} twice")
    else:
        entry["bits"].add(int(index))


def bus_widths(pins, path):
    result = {}
    for name, entry in pins.items():
        bits = entry["bits"]
        if entry["scalar"] and bits:
            raise CheckError(f"{path}: {name} is both a scalar and a bus")
        if bits and bits != set(range(len(bits))):
            missing = sorted(set(range(max(bits) + 1)) - bits)
            raise CheckError(f"{path}: bus {name} lacks bits {missing[:8]}")
        result[name] = (entry["direction"], len(bits) if bits else 1)
    return result


# ============================================================================
# Verilog
# ============================================================================

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def module_text(path, macro):
    text = strip_comments(read_text(path, "Verilog"))
    match = re.search(rf"\bmodule\s+{macro}\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        raise CheckError(f"{path}: no module {macro}")
    return match.group(1)


def split_top(text, separator):
    parts, depth, current = [], 0, ""
    for char in text:
        depth += char in "([{"
        depth -= char in ")]}"
        if char == separator and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return parts


def header(body, path):
    """Parameter text and port text of the module header."""
    position = 0
    parameters = ""
    match = re.match(r"\s*#\s*\(", body)
    if match:
        end = closing(body, match.end() - 1, path)
        parameters = body[match.end():end]
        position = end + 1
    match = re.compile(r"\s*\(").match(body, position)
    if not match:
        raise CheckError(f"{path}: no port list")
    end = closing(body, match.end() - 1, path)
    return parameters, body[match.end():end], body[end + 1:]


def closing(text, start, path):
    depth = 0
    for position in range(start, len(text)):
        depth += text[position] == "("
        depth -= text[position] == ")"
        if depth == 0:
            return position
    raise CheckError(f"{path}: unbalanced parentheses")


def evaluate(expression, parameters, where):
    names = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: str(parameters.get(m.group(1), m.group(1))), expression)
    if not re.fullmatch(r"[\d\s+\-*/()]+", names):
        raise CheckError(f"{where}: range '{expression}' not evaluated")
    return int(eval(names.replace("/", "//")))


def parameter_values(text, path):
    values = {}
    for name, value in re.findall(r"\bparameter\b(?:\s+(?:int|integer|logic|bit))?\s+(\w+)\s*=\s*([^,;)]+)", text):
        values[name] = evaluate(value.strip(), values, path)
    return values


DECLARATION = re.compile(r"(input|output|inout)\s+(?:(?:wire|reg|logic|var)\s+)?(?:signed\s+)?"
                         r"(?:\[\s*([^\]:]+?)\s*:\s*([^\]]+?)\s*\]\s*)?(\w+(?:\s*,\s*\w+)*)")


def declared(statement, parameters, where):
    match = DECLARATION.fullmatch(statement.strip())
    if not match:
        raise CheckError(f"{where}: unparsed port declaration '{' '.join(statement.split())}'")
    direction, high, low, names = match.groups()
    width = 1
    if high is not None:
        width = abs(evaluate(high, parameters, where) - evaluate(low, parameters, where)) + 1
    return [(name.strip(), direction, width) for name in names.split(",")]


def verilog_ports(path, macro):
    """Ports of module MACRO as {name: (direction, width)}, and its body."""
    body = module_text(path, macro)
    parameter_text, port_text, rest = header(body, path)
    parameters = parameter_values(parameter_text + ";" + rest, path)
    ports = {}
    items = [item.strip() for item in split_top(port_text, ",") if item.strip()]
    if not items:
        raise CheckError(f"{path}: module {macro} has no ports")
    ansi = items[0].split()[0] in DIRECTIONS
    if ansi:
        direction = None
        for item in items:
            if item.split()[0] not in DIRECTIONS:
                if direction is None:
                    raise CheckError(f"{path}: unparsed port '{item}'")
                item = f"{direction} {item}"
            for name, direction, width in declared(item, parameters, path):
                ports[name] = (direction, width)
    else:
        listed = []
        for item in items:
            if not re.fullmatch(r"\w+", item):
                raise CheckError(f"{path}: unparsed port '{item}'")
            listed.append(item)
        for statement in rest.split(";"):
            if statement.split() and statement.split()[0] in DIRECTIONS:
                for name, direction, width in declared(statement, parameters, path):
                    ports[name] = (direction, width)
        undeclared = [name for name in listed if name not in ports]
        if undeclared or len(ports) != len(listed):
            raise CheckError(f"{path}: ports and declarations differ ({undeclared or sorted(ports)})")
    return ports, rest


def write_kind(path, body, ports):
    """How a write changes the stored word: ('replaces' or 'merges', text)."""
    memories = re.findall(r"\b(?:reg|logic)\s*(?:\[[^\]]*\]\s*)?(\w+)\s*\[[^\]]*\]\s*;", body)
    if not memories:
        raise CheckError(f"{path}: no memory array found")
    writes = []
    for memory in memories:
        for target, value in re.findall(rf"\b({memory}\s*\[[^\]]+\])\s*<=\s*([^;]+);", body):
            value = " ".join(value.split())
            if re.fullmatch(r"'[xX]|\d*'[bhd]?[xX]+", value):
                continue
            plain = value
            while re.fullmatch(r"\((.*)\)", plain) and closing(plain, 0, path) == len(plain) - 1:
                plain = plain[1:-1].strip()
            text = f"{' '.join(target.split())} <= {value}"
            if plain in ports and ports[plain][0] == "input":
                writes.append(("replaces", text))
            elif re.search(rf"\b{memory}\b", value):
                writes.append(("merges", text))
            else:
                raise CheckError(f"{path}: write '{text}' not classified")
    if not writes:
        raise CheckError(f"{path}: no write to {', '.join(memories)} found")
    kinds = {kind for kind, _ in writes}
    return ("replaces" if kinds == {"replaces"} else "merges"), "; ".join(text for _, text in writes)


# ============================================================================
# Check
# ============================================================================

def check(kit_verilog, model, lef, macro, out=print):
    """Return the faults, printing the table and the write behaviour."""
    faults = []
    try:
        views = {"LEF": lef_pins(lef, macro)}
        views["kit"], kit_body = verilog_ports(kit_verilog, macro)
        views["model"], model_body = verilog_ports(model, macro)
        kit_write = write_kind(kit_verilog, kit_body, views["kit"])
        model_write = write_kind(model, model_body, views["model"])
    except CheckError as error:
        return [str(error)]

    names = sorted(set().union(*views.values()))
    out(f"{'pin':<10} {'direction':<10} {'LEF':>5} {'kit':>5} {'model':>5}")
    for name in names:
        cells = []
        directions = set()
        for view in ("LEF", "kit", "model"):
            if name in views[view]:
                direction, width = views[view][name]
                directions.add(direction)
                cells.append(str(width))
            else:
                cells.append("-")
                faults.append(f"{name} missing from the {view} view")
        if len(directions) > 1:
            faults.append(f"{name} differs in direction: {sorted(directions)}")
        elif len(set(cells)) > 1 and "-" not in cells:
            faults.append(f"{name} differs in width: LEF {cells[0]}, kit {cells[1]}, model {cells[2]}")
        out(f"{name:<10} {'/'.join(sorted(directions)):<10} {cells[0]:>5} {cells[1]:>5} {cells[2]:>5}")

    bits = sum(width for _, width in views["LEF"].values())
    out(f"macro_pins: {len(views['LEF'])} signal pins, {bits} bits, in the LEF of {macro}")
    if kit_write[0] == "replaces":
        out(f"macro_pins: kit model write replaces the word ({kit_write[1]})")
    else:
        out(f"macro_pins: kit model write does not replace the word, it merges with it ({kit_write[1]})")
    if model_write[0] == "replaces":
        out(f"macro_pins: project model write replaces the word ({model_write[1]})")
    else:
        faults.append(f"the project model's write does not replace the word ({model_write[1]})")
    return faults


# ============================================================================
# Self-test
# ============================================================================

def selftest(args):
    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    lef = Path(args.lef).read_text() if Path(args.lef).is_file() else ""
    model = Path(args.model).read_text() if Path(args.model).is_file() else ""

    def written(name, text):
        path = work / name
        path.write_text(text)
        return path

    def without_pin(text, pin):
        pattern = rf"\n\s*PIN {re.escape(pin)}\n.*?\n\s*END {re.escape(pin)}\n"
        changed = re.sub(pattern, "\n", text, count=1, flags=re.S)
        return changed if changed != text else None

    def replaced(text, old, new):
        return text.replace(old, new, 1) if old in text else None

    clock_out = re.sub(r"(PIN clk\n\s*DIRECTION) INPUT", r"\1 OUTPUT", lef, count=1)
    cases = [
        ("LEF without pin we_in", {"lef": without_pin(lef, "we_in")}),
        ("LEF without rd_out[255]", {"lef": without_pin(lef, "rd_out[255]")}),
        ("LEF with clk as an output", {"lef": clock_out if clock_out != lef else None}),
        ("LEF with an unparsed line", {"lef": replaced(lef, "    USE SIGNAL ;", "    USAGE SIGNAL ;")}),
        ("empty LEF", {"lef": ""}),
        ("model with an unparsed port", {"model": replaced(model, "input  logic [7:0]", "input  logic [7:0")}),
        ("model with a narrow address", {"model": replaced(model, "input  logic [7:0]", "input  logic [6:0]")}),
        ("model whose write merges", {"model": replaced(model, "mem[addr_in] <= wd_in;",
                                                        "mem[addr_in] <= wd_in | mem[addr_in];")}),
        ("empty model", {"model": ""}),
        ("missing kit Verilog", {"kit": work / "missing.v"}),
    ]

    failures = 0
    faults = check(args.kit_verilog, args.model, args.lef, args.macro, out=lambda line: None)
    if faults:
        print(f"selftest: MISS the unchanged views fail: {faults[0]}")
        failures += 1
    else:
        print("selftest: PASS (expected) unchanged views")
    for index, (label, change) in enumerate(cases):
        files = {"kit": Path(args.kit_verilog), "model": Path(args.model), "lef": Path(args.lef)}
        for view, value in change.items():
            if value is None:
                print(f"selftest: MISS {label}, the change does not apply")
                failures += 1
                break
            files[view] = value if isinstance(value, Path) else written(f"case{index}_{view}.txt", value)
        else:
            faults = check(files["kit"], files["model"], files["lef"], args.macro, out=lambda line: None)
            if faults:
                print(f"selftest: FAIL (expected) {label}: {faults[0]}")
            else:
                print(f"selftest: MISS {label} passes")
                failures += 1
    if failures:
        print(f"macro_pins: self-test FAIL, {failures} misses")
        return 1
    print(f"macro_pins: self-test PASS, the unchanged views pass and all {len(cases)} bad views fail")
    return 0


def main():
    parser = argparse.ArgumentParser(description="RAM pins of the kit's views against the model")
    parser.add_argument("--kit-verilog", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="fakeram7_256x256")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--work", default="build/deep/negative/macro_pins")
    args = parser.parse_args()

    if args.selftest:
        return selftest(args)
    faults = check(args.kit_verilog, args.model, args.lef, args.macro)
    for fault in faults:
        print(f"macro_pins: {fault}")
    if faults:
        print(f"macro_pins: FAIL, {len(faults)} faults")
        return 1
    print(f"macro_pins: PASS, the pins of {args.macro} agree in the LEF, the kit's Verilog and the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
