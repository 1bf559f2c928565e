#!/usr/bin/env python3
"""Cell audit of a netlist against the yield-approved cell list."""

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from make_libs import CLOCK_TREE_MIN_DRIVE, ban_reasons, drive_of, threshold_of  # noqa: E402

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
CLOCK_THROUGH = {"ICG": ("CLK", "GCLK")}


class Netlist:
    """Instances and their pin connections in a flat structural netlist."""

    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.modules = re.findall(r"\bmodule\s+(\\\S+|\w+)", text)
        if len(self.modules) != 1:
            raise ValueError(f"{path}: expected one flat module, found {len(self.modules)}")
        self.instances = {}
        self.aliases = {}
        for statement in text.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens or tokens[0] in ("module", "input", "output", "inout", "wire", "reg", "endmodule"):
                continue
            if tokens[0] == "assign":
                if "=" in tokens:
                    split = tokens.index("=")
                    self.aliases[self.name(tokens[1:split])] = self.name(tokens[split + 1:])
                continue
            if len(tokens) > 3 and tokens[2] == "(":
                self.instances[tokens[1]] = (tokens[0], self.pins(tokens[3:]))

    @staticmethod
    def name(tokens):
        return " ".join(tokens).replace(" [ ", "[").replace(" ]", "]")

    def pins(self, tokens):
        pins = {}
        position = 0
        while position < len(tokens):
            if tokens[position] == "." and position + 2 < len(tokens) and tokens[position + 2] == "(":
                pin = tokens[position + 1]
                depth = 0
                start = position + 3
                position = start
                while position < len(tokens):
                    if tokens[position] in "({":
                        depth += 1
                    elif tokens[position] in ")}":
                        if depth == 0:
                            break
                        depth -= 1
                    position += 1
                pins[pin] = self.name(tokens[start:position])
            position += 1
        return pins

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def clock_tree(netlist, cells, clocks):
    """Instances that carry a clock on to other cells (buffers, inverters, gates), from the clock ports."""
    loads = defaultdict(list)
    for instance, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            loads[netlist.resolve(net)].append((instance, master, pin))
    for alias, net in netlist.aliases.items():
        loads[netlist.resolve(net)].extend(loads.get(alias, []))

    carriers = {}
    frontier = [netlist.resolve(clock) for clock in clocks]
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for instance, master, pin in loads.get(net, []):
            cell = cells.get(master)
            if not cell or pin not in cell["inputs"]:
                continue
            prefix = master.split("x")[0]
            if cell["kind"] in ("buffer", "inverter"):
                outputs = cell["outputs"]
            elif prefix in CLOCK_THROUGH and pin == CLOCK_THROUGH[prefix][0]:
                outputs = [CLOCK_THROUGH[prefix][1]]
            elif cell["kind"] == "logic":
                outputs = cell["outputs"]
            else:
                continue
            carriers[instance] = master
            for output in outputs:
                driven = netlist.resolve(netlist.instances[instance][1].get(output, ""))
                if driven and driven not in seen:
                    seen.add(driven)
                    frontier.append(driven)
    return carriers


def default_clocks():
    try:
        design = json.loads(Path("design.json").read_text())
        return [clock["port"] for clock in design["clocks"]]
    except (OSError, KeyError, ValueError):
        return ["pix_clk", "ring_clk"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--libs", default="build/libs")
    parser.add_argument("--clocks", help="clock ports, comma separated (default: design.json)")
    parser.add_argument("--max-slvt", type=float, default=28.0, help="SLVT share limit in percent")
    parser.add_argument("--show", type=int, default=5, help="instances named per finding")
    args = parser.parse_args()

    libraries = json.loads((Path(args.libs) / "cells.json").read_text())
    kept, removed = libraries["kept"], libraries["removed"]
    cells = {**removed, **kept}
    clocks = args.clocks.split(",") if args.clocks else default_clocks()
    macro_views = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"

    netlist = Netlist(args.netlist)
    findings = defaultdict(list)
    counts = Counter()
    for instance, (master, _) in sorted(netlist.instances.items()):
        if PHYSICAL.match(master):
            counts["physical"] += 1
            continue
        if not STANDARD.search(master):
            if (macro_views / f"{master}.lef").exists():
                counts["macros"] += 1
            else:
                findings["not a cell of the kit"].append((instance, master))
            continue
        counts["cells"] += 1
        if threshold_of(master) == "SLVT":
            counts["slvt"] += 1
        cell = cells.get(master)
        reasons = ban_reasons(master, cell["inputs"] if cell else None, cell["kind"] == "sequential" if cell else None)
        if reasons:
            findings[" and ".join(reasons)].append((instance, master))
        elif master not in kept:
            findings["outside the restricted libraries"].append((instance, master))

    tree = clock_tree(netlist, cells, clocks)
    for instance, master in sorted(tree.items()):
        cell = cells[master]
        if cell["kind"] in ("buffer", "inverter") and (drive_of(master) or 0) < CLOCK_TREE_MIN_DRIVE:
            findings[f"clock-tree {cell['kind']} below drive {CLOCK_TREE_MIN_DRIVE:g}"].append((instance, master))
    gates = Counter(cells[master]["kind"] for master in tree.values())

    share = 100.0 * counts["slvt"] / counts["cells"] if counts["cells"] else 0.0
    print(f"netlist          {args.netlist}")
    print(f"standard cells   {counts['cells']}")
    print(f"macros           {counts['macros']}")
    print(f"physical cells   {counts['physical']}")
    print(f"SLVT cells       {counts['slvt']} ({share:.1f}%, limit {args.max_slvt:g}%)")
    print(f"clock tree       {len(tree)} cells from {', '.join(clocks)} "
          f"({', '.join(f'{count} {kind}' for kind, count in sorted(gates.items())) or 'none'})")
    banned = sum(len(found) for found in findings.values())
    print(f"banned           {banned}")
    for reason, found in sorted(findings.items()):
        named = ", ".join(f"{instance} ({master})" for instance, master in found[:args.show])
        more = f" and {len(found) - args.show} more" if len(found) > args.show else ""
        print(f"  {len(found):6d}  {reason}: {named}{more}")

    failed = banned > 0 or share > args.max_slvt or counts["cells"] == 0
    print("cell audit: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
