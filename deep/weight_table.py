#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# weight_table.py : expected GPM weight rows at 8 lanes
# ----------------------------------------------------------------------------

import argparse
import importlib
import sys
from pathlib import Path

SPLITS = 64
SIZES = (8, 16, 32)
LANES = 8


class TableError(Exception):
    pass


# ============================================================================
# Model
# ============================================================================

def load_model(folder):
    folder = Path(folder)
    for name in ("sgpm_model.py", "sgpm_beats.py"):
        if not (folder / name).is_file():
            raise TableError(f"no {name} in {folder}")
    sys.path.insert(0, str(folder.resolve()))
    model = importlib.import_module("sgpm_model")
    beats = importlib.import_module("sgpm_beats")
    for module, name in ((model, "gpm_weight"), (model, "weight_map"), (beats, "block_major_words")):
        if not callable(getattr(module, name, None)):
            raise TableError(f"{module.__name__} in {folder} has no {name}()")
    if tuple(model.SIZES) != SIZES:
        raise TableError(f"model sizes {model.SIZES}, expected {SIZES}")
    return model, beats


# ============================================================================
# Word mapping
# ============================================================================

# Block and row pair of a word as the unit decodes in_word
def word_place(size_code, word):
    if size_code == 0:
        block_x, block_y = 0, 0
    elif size_code == 1:
        block_x, block_y = word >> 2 & 1, word >> 3 & 1
    else:
        block_x, block_y = word >> 2 & 3, word >> 4 & 3
    return block_x, block_y, word & 3


def unit_rows(model, split, size_code, word):
    n = SIZES[size_code]
    block_x, block_y, pair = word_place(size_code, word)
    rows = []
    for row in range(2):
        y = 8 * block_y + 2 * pair + row
        rows.append([model.gpm_weight(split, n, 8 * block_x + lane, y) for lane in range(LANES)])
    return rows


# The unit's decode must give the words of the original stream, two rows of
# one 8x8 block each, so both are built and compared.
def split_rows(model, beats, split):
    rows = []
    for size_code, n in enumerate(SIZES):
        weights = model.weight_map(split, n)
        stream = beats.block_major_words(n, weights)
        if len(stream) != n * n // 16:
            raise TableError(f"split {split} size {n}: {len(stream)} words, expected {n * n // 16}")
        for word, samples in enumerate(stream):
            expected = [samples[:LANES], samples[LANES:2 * LANES]]
            decoded = unit_rows(model, split, size_code, word)
            if decoded != expected:
                raise TableError(f"split {split} size {n} word {word}: decoded rows {decoded}, stream {expected}")
            for row, lanes in enumerate(expected):
                if any(not 0 <= value <= 8 for value in lanes):
                    raise TableError(f"split {split} size {n} word {word} row {row}: weight out of 0..8 in {lanes}")
                rows.append((size_code, word, row, lanes))
    return rows


def row_hex(lanes):
    value = 0
    for lane, weight in enumerate(lanes):
        value |= weight << (4 * lane)
    return f"{value:0{LANES}x}"


# ============================================================================
# Table
# ============================================================================

def write_table(model, beats, out):
    lines = []
    count = 0
    for split in range(SPLITS):
        lines.append(f"// split {split}")
        for size_code, word, row, lanes in split_rows(model, beats, split):
            lines.append(row_hex(lanes))
            count += 1
    expected = SPLITS * sum(2 * n * n // 16 for n in SIZES)
    if count != expected:
        raise TableError(f"{count} rows, expected {expected}")

    out = Path(out)
    out.parent.mkdir(parents=True, exist_ok=True)
    temporary = out.with_suffix(out.suffix + ".new")
    temporary.write_text("\n".join(lines) + "\n")
    temporary.replace(out)
    return count


def main():
    parser = argparse.ArgumentParser(description="Write the expected weight rows of the GPM weight unit")
    parser.add_argument("--model", required=True, help="folder of sgpm_model.py and sgpm_beats.py")
    parser.add_argument("--out", required=True, help="hex file, one row of eight weights a line, lane 0 lowest")
    args = parser.parse_args()

    try:
        model, beats = load_model(args.model)
        count = write_table(model, beats, args.out)
    except TableError as error:
        print(f"weight table: FAIL, {error}", file=sys.stderr)
        return 1
    print(f"weight table: {count} rows of {LANES} weights, {SPLITS} splits at sizes "
          f"{', '.join(str(n) for n in SIZES)}, to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
