#!/usr/bin/env python3
"""Cells, nets and sites of a synthesized netlist patch, for the ECO's insertion step.

The output has one record a line, fields separated by single spaces:

    cell INSTANCE MASTER PIN=NET ...
    net NET
    input NET register_n INSTANCE
    input NET pin INSTANCE PIN
    output NET pin INSTANCE PIN
    clock NET
"""

import argparse
import collections
import json
import re
import sys

PREFIX = "eco1_"
FLOP = re.compile(r"^DFFHQNx[123]_ASAP7_75t_\w+$")


def fail(message):
    sys.exit(f"eco_patch_netlist: {message}")


def bit_names(name, bits):
    if len(bits) == 1:
        return [(name, bits[0])]
    return [(f"{name}[{index}]", bit) for index, bit in enumerate(bits)]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", help="the patch netlist as Yosys JSON")
    parser.add_argument("sites", help="sites.json of the patch")
    parser.add_argument("output")
    args = parser.parse_args()

    sites = json.load(open(args.sites))
    for key in ("top", "files", "clock", "inputs", "outputs"):
        if key not in sites:
            fail(f"{args.sites} has no '{key}'")
    # Inputs name one site, outputs a list of pins to intercept
    sites["sites"] = dict(sites["inputs"])
    for name, pins in sites["outputs"].items():
        if name in sites["sites"]:
            fail(f"port bit {name} is both an input and an output")
        if not isinstance(pins, list) or not pins:
            fail(f"output {name} names no list of pins")
        sites["sites"][name] = pins
    modules = json.load(open(args.netlist))["modules"]
    if sites["top"] not in modules:
        fail(f"the netlist has no module {sites['top']}")
    top = modules[sites["top"]]

    # Port bits and their sites
    records = []
    port_nets = {}
    seen = set()
    clock_bit = None
    for port, body in top["ports"].items():
        for name, bit in bit_names(port, body["bits"]):
            if not isinstance(bit, int):
                fail(f"port {name} is tied to {bit}")
            if name == sites["clock"]:
                if body["direction"] != "input":
                    fail(f"the clock {name} is not an input")
                clock_bit = bit
                port_nets[bit] = f"{PREFIX}{name}"
                records.append(f"clock {PREFIX}{name}")
                continue
            site = sites["sites"].get(name)
            if site is None:
                fail(f"port bit {name} has no site")
            seen.add(name)
            if bit in port_nets:
                fail(f"port bit {name} shares its net with another port bit")
            if body["direction"] == "output":
                if not isinstance(site, list):
                    fail(f"output {name} is listed among the inputs")
                for target in site:
                    if "pin" not in target or target["pin"].count("/") < 1:
                        fail(f"output {name} has an unusable pin: {target}")
                    instance, pin = target["pin"].rsplit("/", 1)
                    records.append(f"output {PREFIX}{name} pin {instance} {pin}")
            elif isinstance(site, dict) and "register_n" in site:
                records.append(f"input {PREFIX}{name} register_n {site['register_n']}")
            elif isinstance(site, dict) and "pin" in site and site["pin"].count("/") >= 1:
                instance, pin = site["pin"].rsplit("/", 1)
                records.append(f"input {PREFIX}{name} pin {instance} {pin}")
            else:
                fail(f"port bit {name} ({body['direction']}) has no usable site: {site}")
            port_nets[bit] = f"{PREFIX}{name}"
    if clock_bit is None:
        fail(f"the clock {sites['clock']} is not a port of {sites['top']}")
    unknown = set(sites["sites"]) - seen
    if unknown:
        fail(f"sites name no port bit of {sites['top']}: {', '.join(sorted(unknown))}")

    # Internal nets, named after their first public name
    names = {}
    for name, body in sorted(top["netnames"].items()):
        if body.get("hide_name"):
            continue
        for bit_name, bit in bit_names(name, body["bits"]):
            if isinstance(bit, int) and bit not in port_nets:
                names.setdefault(bit, f"{PREFIX}{bit_name}")

    def net_of(bit):
        if not isinstance(bit, int):
            fail(f"a cell pin is tied to {bit}; ties must be cells")
        if bit not in port_nets and bit not in names:
            names[bit] = f"{PREFIX}net_{bit}"
        return port_nets.get(bit) or names[bit]

    # Cells
    # Flops keep their synthesized names, which equal those of the resynthesized block.
    counts = collections.Counter()
    clock_loads = 0
    for name, cell in sorted(top["cells"].items()):
        master = cell["type"]
        if master in modules and not modules[master].get("attributes", {}).get("blackbox"):
            fail(f"cell {name} is an instance of the module {master}; the netlist must be flat")
        instance = name if FLOP.match(master) else f"{PREFIX}{name}"
        pins = []
        for pin, bits in sorted(cell["connections"].items()):
            if len(bits) != 1:
                fail(f"pin {pin} of {name} is {len(bits)} bits wide")
            if bits[0] == clock_bit:
                if not FLOP.match(master) or pin != "CLK":
                    fail(f"the clock reaches {name}/{pin}, which is not a flop clock pin")
                clock_loads += 1
            pins.append(f"{pin}={net_of(bits[0])}")
        records.append(f"cell {instance} {master} {' '.join(pins)}")
        kind = "flops" if FLOP.match(master) else "buffers" if master.startswith("BUF") else \
            "ties" if master.startswith("TIE") else "logic"
        counts[kind] += 1
    for net in sorted(set(names.values())):
        records.append(f"net {net}")

    with open(args.output, "w") as handle:
        handle.write("\n".join(records) + "\n")
    total = sum(counts.values())
    print(f"eco_patch_netlist: {total} cells ({counts['flops']} flops, {counts['logic']} logic, "
          f"{counts['buffers']} buffers, {counts['ties']} ties), {clock_loads} clock loads, "
          f"{len(seen)} port bits with sites")


if __name__ == "__main__":
    main()
