#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# base_check.py : 1.4 base against its release digests
# ----------------------------------------------------------------------------

import argparse
import hashlib
import shutil
import struct
import subprocess
import sys
import tempfile
from pathlib import Path

# GDS records whose payload is the time of writing: BGNLIB and BGNSTR
DATED_RECORDS = (0x0102, 0x0502)


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_digest(path):
    """SHA-256 of the stream with the dates of its library and cells zeroed."""
    digest = hashlib.sha256()
    data = Path(path).read_bytes()
    index = 0
    while index < len(data):
        if index + 4 > len(data):
            raise ValueError(f"{path}: stream ends inside a record header")
        length, record = struct.unpack(">HH", data[index:index + 4])
        if length < 4 or index + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {index}")
        chunk = data[index:index + length]
        if record in DATED_RECORDS:
            chunk = chunk[:4] + bytes(length - 4)
        digest.update(chunk)
        index += length
        if record == 0x0400:
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest()


def digests(base):
    return {
        "def": file_digest(f"{base}.def"),
        "netlist": file_digest(f"{base}.v"),
        "gds": gds_digest(f"{base}.gds"),
    }


def read_expected(path):
    expected = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        kind, value = line.split()[:2]
        expected[kind] = value
    return expected


def check(base, expected_path):
    expected = read_expected(expected_path)
    missing = [kind for kind in ("def", "netlist", "gds") if kind not in expected]
    if missing:
        print(f"base: FAIL, {expected_path} has no digest of {' '.join(missing)}")
        return False
    try:
        found = digests(base)
    except (OSError, ValueError) as error:
        print(f"base: FAIL, {error}")
        return False
    passed = True
    for kind in ("def", "netlist", "gds"):
        verdict = "same" if found[kind] == expected[kind] else "DIFFERS"
        passed &= verdict == "same"
        print(f"  {kind:<8} {found[kind][:16]}  release {expected[kind][:16]}  {verdict}")
    print(f"base: {'PASS' if passed else 'FAIL'}, {base} {'is' if passed else 'is not'} the 1.4 layout as released")
    return passed


def selftest(base, expected_path):
    """The check must stop on a base whose DEF differs by one byte."""
    with tempfile.TemporaryDirectory() as folder:
        copy = Path(folder) / "6_final"
        for suffix in (".def", ".v", ".gds"):
            shutil.copyfile(f"{base}{suffix}", f"{copy}{suffix}")
        data = bytearray(Path(f"{copy}.def").read_bytes())
        position = len(data) // 2
        data[position] = ord("0") if data[position] != ord("0") else ord("1")
        Path(f"{copy}.def").write_bytes(bytes(data))
        print(f"selftest: byte {position} of the DEF changed")
        result = subprocess.run([sys.executable, __file__, "--base", str(copy), "--expected", expected_path],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode == 0:
            print("selftest: FAIL, the check passed a changed base")
            return False
    print("selftest: PASS, the check stopped on the changed base")
    return True


def main():
    parser = argparse.ArgumentParser(description="Compare the base layout with the digests of its release run.")
    parser.add_argument("--base", required=True, help="path of the base without suffix (.def, .v, .gds)")
    parser.add_argument("--expected", required=True, help="file of committed digests")
    parser.add_argument("--write", action="store_true", help="print the digests of the base and stop")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    if args.write:
        for kind, value in digests(args.base).items():
            print(f"{kind:<8} {value}")
        return 0
    if args.selftest:
        return 0 if selftest(args.base, args.expected) else 1
    return 0 if check(args.base, args.expected) else 1


if __name__ == "__main__":
    sys.exit(main())
