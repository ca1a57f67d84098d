#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# design_copy.py : design description of the patched copy of release 1.3
# ----------------------------------------------------------------------------
#
# The copy under build/eco_r13/src holds the patched RTL, bench, model and
# cases. The sign-off reads every path of a design description from the
# project's root, so the copy's description names the copy's files: each
# RTL, bench and model path that exists in the copy is prefixed with it.
# The specification stays the project's own.

import argparse
import json
import os
import sys


def moved(path, prefix, root):
    copied = os.path.join(prefix, path)
    if not os.path.exists(os.path.join(root, copied)):
        sys.exit(f"design_copy: {copied} is missing from the copy")
    return copied


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description of release 1.0")
    parser.add_argument("--prefix", required=True, help="folder of the copy, from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    root = os.getcwd()
    with open(args.design) as handle:
        design = json.load(handle)

    design["files"] = [moved(path, args.prefix, root) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, args.prefix, root) for path in bench["files"]]
    bench["data"] = [moved(path, args.prefix, root) for path in bench["data"]]
    design["model"] = moved(design["model"], args.prefix, root)
    design["flow"]["sdc"] = [moved(path, args.prefix, root) for path in design["flow"]["sdc"]]

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
