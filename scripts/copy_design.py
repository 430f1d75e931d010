#!/usr/bin/env python3
"""Writes the design description of a copy of the sources with its paths taken from the repository's root.

A path of the copy's description that names a file or folder of the copy is moved into the copy; any other path
(the specification, the flow's scripts and constraints) must name one in the repository and stays as it is.
"""

import argparse
import json
import os
import sys


def moved(path, copy):
    inside = os.path.join(copy, path)
    if os.path.exists(inside):
        return inside
    if os.path.exists(path):
        return path
    raise FileNotFoundError(f"{path}: neither in {copy} nor in the repository")


def rewrite(design, copy, plusargs):
    out = dict(design)
    out["files"] = [moved(p, copy) for p in design["files"]]
    out["inc"] = [moved(p, copy) for p in design["inc"]]
    bench = dict(design["bench"])
    bench["files"] = [moved(p, copy) for p in bench["files"]]
    bench["inc"] = [moved(p, copy) for p in bench["inc"]]
    bench["data"] = [moved(p, copy) for p in bench["data"]]
    bench["plusargs"] = [" ".join([entry] + plusargs) for entry in bench["plusargs"]]
    out["bench"] = bench
    for key in ("spec", "model"):
        if design.get(key):
            out[key] = moved(design[key], copy)
    flow = dict(design["flow"])
    flow["config"] = moved(flow["config"], copy)
    flow["sdc"] = [moved(p, copy) for p in flow["sdc"]]
    out["flow"] = flow
    return out


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--copy", required=True, help="root of the copy, relative to the repository's root")
    parser.add_argument("--design", required=True, help="the description inside the copy, relative to its root")
    parser.add_argument("--out", required=True, help="file to write")
    parser.add_argument("--plusarg", action="append", default=[], help="appended to every bench run")
    args = parser.parse_args(argv)
    with open(os.path.join(args.copy, args.design)) as handle:
        design = json.load(handle)
    try:
        out = rewrite(design, args.copy, args.plusarg)
    except FileNotFoundError as error:
        print(f"copy_design: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        json.dump(out, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
