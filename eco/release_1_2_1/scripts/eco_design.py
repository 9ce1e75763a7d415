#!/usr/bin/env python3
"""Writes the design description of a patched copy of the sources, with every
path made relative to the project's root."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="the patched copy, relative to the project's root")
    parser.add_argument("--out", required=True, help="design description to write")
    args = parser.parse_args()

    source = os.path.normpath(args.source)
    with open(os.path.join(source, "design.json")) as stream:
        design = json.load(stream)

    def moved(path):
        full = os.path.join(source, path)
        if not os.path.exists(full):
            sys.exit(f"eco_design: {full} is missing")
        return full

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    design["model"] = moved(design["model"])

    # The bench reads its cases from the copy
    cases = os.path.join(source, "tests", "cases")
    if not os.path.isdir(cases):
        sys.exit(f"eco_design: {cases} is missing")
    bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]

    with open(args.out, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main()
