#!/usr/bin/env python3
"""Design description of a patched source copy, with its paths inside the copy."""

import argparse
import json
import os
import sys


def inside(copy, path):
    """A path of the design as the copy holds it; a path the copy lacks stays as it is."""
    moved = os.path.join(copy, path)
    return moved if os.path.exists(moved) else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the design.json of the copy, as the patches left it")
    parser.add_argument("copy", help="folder of the patched copy, which receives design.json")
    args = parser.parse_args()

    design = json.load(open(args.design))
    listed = set(design["files"])
    for path in design["files"] + design["bench"]["files"]:
        if not os.path.exists(os.path.join(args.copy, path)):
            sys.exit(f"eco_source_design: {path} is missing from {args.copy}")

    # Files that the RTL patch adds
    # They follow the frozen list, so that the packages stay first.
    added = []
    for name in sorted(os.listdir(os.path.join(args.copy, "rtl"))):
        path = f"rtl/{name}"
        if name.endswith(".sv") and path not in listed and not os.path.exists(path):
            added.append(path)
    design["files"] = [inside(args.copy, path) for path in design["files"] + added]

    bench = design["bench"]
    bench["files"] = [inside(args.copy, path) for path in bench["files"]]
    bench["data"] = [inside(args.copy, path) for path in bench["data"]]
    design["model"] = inside(args.copy, design["model"])

    with open(os.path.join(args.copy, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    for path in added:
        print(f"eco_source_design: {path} added to the design")


if __name__ == "__main__":
    main()
