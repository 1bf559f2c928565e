# Local proof of the netlist patch: release 1.0's final netlist with the patch spliced in, against the resynthesized patched RTL
import argparse
import glob
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--sites", required=True)
parser.add_argument("--final", required=True, help="release 1.0's 6_final.v")
parser.add_argument("--patch", required=True, help="the patch synthesized alone")
parser.add_argument("--full", required=True, help="the patched RTL resynthesized whole")
parser.add_argument("--libs", required=True, help="the restricted Liberty folder")
parser.add_argument("--work", required=True)
parser.add_argument("--all", action="store_true", help="compare every register and macro input")
arguments = parser.parse_args()

MACRO_LIBRARIES = sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM/fake*.lib")))
MACROS = ("fakeram7_256x256", "fakeregfile_128x64", "fakeram_256x64", "fakeram7_256x32")
os.makedirs(arguments.work, exist_ok=True)


def fail(message):
    print("check_patch: FAIL " + message)
    sys.exit(1)


def run_yosys(script, log_name):
    path = os.path.join(arguments.work, log_name)
    with open(path + ".ys", "w") as handle:
        handle.write(script)
    with open(path + ".log", "w") as log:
        result = subprocess.run(["yosys", "-q", "-l", path + ".log", "-s", path + ".ys"],
                                stdout=subprocess.DEVNULL, stderr=log)
    return result.returncode


def library_reads(functional):
    lines = []
    for path in sorted(glob.glob(os.path.join(arguments.libs, "*_SS.lib"))):
        sequential = "_SEQ_" in os.path.basename(path)
        option = "-lib" if sequential or not functional else "-ignore_miss_func"
        lines.append(f"read_liberty {option} -overwrite {path}")
    for path in MACRO_LIBRARIES:
        lines.append(f"read_liberty -lib -overwrite {path}")
    return "\n".join(lines)


# Netlists as BLIF, one net per bit and every cell with its name
def to_blif(verilog, top, name):
    blif = os.path.join(arguments.work, name + ".blif")
    script = library_reads(False) + f"""
read_verilog {verilog}
hierarchy -top {top}
write_blif -conn -cname {blif}
"""
    if run_yosys(script, name + "_blif") != 0:
        fail(f"yosys could not read {verilog}")
    return blif


def parse_blif(path):
    netlist = {"inputs": [], "outputs": [], "cells": [], "conns": []}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.split("\n"):
        words = line.split()
        if not words:
            continue
        if words[0] == ".inputs":
            netlist["inputs"] += words[1:]
        elif words[0] == ".outputs":
            netlist["outputs"] += words[1:]
        elif words[0] == ".subckt":
            pins = dict(word.split("=", 1) for word in words[2:])
            netlist["cells"].append({"type": words[1], "name": None, "pins": pins})
        elif words[0] == ".cname":
            netlist["cells"][-1]["name"] = " ".join(words[1:])
        elif words[0] == ".conn":
            netlist["conns"].append((words[1], words[2]))
        elif words[0] == ".names" and words[1:] not in (["$false"], ["$true"], ["$undef"]):
            fail(f"unexpected .names in {path}: {line}")
    return netlist


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def is_register(cell):
    return cell["type"].startswith(("DFFHQN", "SDFH"))


def is_macro(cell):
    return cell["type"] in MACROS


# Release 1.0 without its physical-only cells, which have no pins
final = os.path.join(arguments.work, "final.v")
with open(arguments.final) as source, open(final, "w") as target:
    for line in source:
        if not re.match(r"^ \S+ \S+ \(\);$", line):
            target.write(line)

start = parse_blif(to_blif(final, "itm", "start"))
patch = parse_blif(to_blif(arguments.patch, "itm_eco1_patch", "patch"))
full = parse_blif(to_blif(arguments.full, "itm", "full"))
sites = json.load(open(arguments.sites))

# Splice: resolve every input on the start netlist, then intercept the output pins
cells = {cell["name"]: cell for cell in start["cells"]}
port_nets = {}
for port, site in sites["inputs"].items():
    if "register_n" in site:
        cell = cells.get(unescape(site["register_n"]))
        if cell is None or "QN" not in cell["pins"]:
            fail(f"no register {site['register_n']}")
        port_nets[port] = cell["pins"]["QN"]
    else:
        instance, pin = unescape(site["pin"]).rsplit("/", 1)
        if instance not in cells or pin not in cells[instance]["pins"]:
            fail(f"no pin {site['pin']}")
        port_nets[port] = cells[instance]["pins"][pin]
port_nets[sites["clock"]] = "pix_clk"

for port, targets in sites["outputs"].items():
    port_nets[port] = "eco1_patch/" + port
    for target in targets:
        instance, pin = unescape(target["pin"]).rsplit("/", 1)
        if instance not in cells or pin not in cells[instance]["pins"]:
            fail(f"no pin {target['pin']}")
        cells[instance]["pins"][pin] = port_nets[port]

unmapped = [port for port in patch["inputs"] + patch["outputs"] if port not in port_nets]
if unmapped:
    fail("patch ports without a site: " + " ".join(unmapped))


def patch_net(net):
    if net in port_nets:
        return port_nets[net]
    if net.startswith("$"):
        return net
    return "eco1_patch/" + net


for cell in patch["cells"]:
    start["cells"].append({"type": cell["type"], "name": cell["name"],
                           "pins": {pin: patch_net(net) for pin, net in cell["pins"].items()}})
for driver, load in patch["conns"]:
    start["conns"].append((patch_net(driver), patch_net(load)))
new_registers = [cell["name"] for cell in patch["cells"] if is_register(cell)]


# Cut at registers and macros. Each QN and macro output becomes a free input shared by
# name and each D pin and macro input an output, so the miter holds for every state. D
# pins are compared as in functional mode, with scan enable at 0.
def cut(netlist):
    rename = {}
    points = {}
    for cell in netlist["cells"]:
        if is_register(cell):
            rename[cell["pins"]["QN"]] = "state:" + cell["name"]
            points["next:" + cell["name"]] = cell["pins"]["D"]
        elif is_macro(cell):
            for pin, net in cell["pins"].items():
                base = pin.split("[")[0]
                if base.endswith("_out"):
                    rename[net] = f"macro:{cell['name']}/{pin}"
                elif "clk" not in base:
                    points[f"macro:{cell['name']}/{pin}"] = net
    logic = [cell for cell in netlist["cells"] if not is_register(cell) and not is_macro(cell)]
    return {"rename": rename, "points": points, "logic": logic,
            "inputs": netlist["inputs"], "conns": netlist["conns"]}


gold = cut(full)
gate = cut(start)

changed = set()
for targets in sites["outputs"].values():
    for target in targets:
        instance, pin = unescape(target["pin"]).rsplit("/", 1)
        changed.add(f"macro:{instance}/{pin}" if pin != "D" else "next:" + instance)
changed |= {"next:" + name for name in new_registers}
one_sided = sorted(set(gold["points"]) ^ set(gate["points"]))
if one_sided:
    fail("registers or macro pins in one netlist only: " + " ".join(one_sided[:10]))
compared = sorted(gold["points"]) if arguments.all else sorted(changed)
missing = [point for point in compared if point not in gold["points"] or point not in gate["points"]]
if missing:
    fail("compare points missing: " + " ".join(missing[:10]))
free = sorted(set(gold["rename"].values()) | set(gate["rename"].values())
              | set(gold["inputs"]) | set(gate["inputs"]))


def identifier(net):
    if net == "$false":
        return "1'b0"
    if net in ("$true",):
        return "1'b1"
    if net == "$undef":
        return "1'bx"
    return "\\" + net + " "


def write_cut(design, module, path):
    nets = set()

    def use(net):
        net = design["rename"].get(net, net)
        if not net.startswith("$"):
            nets.add(net)
        return identifier(net)

    body = []
    for index, cell in enumerate(design["logic"]):
        connections = ", ".join(f".{pin}({use(net)})" for pin, net in sorted(cell["pins"].items()))
        body.append(f"  {cell['type']} cell_{index} ({connections});")
    for driver, load in design["conns"]:
        body.append(f"  assign {use(load)} = {use(driver)};")
    outputs = []
    for index, point in enumerate(compared):
        outputs.append(f"point_{index}")
        body.append(f"  assign point_{index} = {use(design['points'][point])};")
    ports = [identifier(net) for net in free] + outputs
    with open(path, "w") as handle:
        handle.write(f"module {module} (" + ", ".join(ports) + ");\n")
        for net in free:
            handle.write(f"  input {identifier(net)};\n")
        for output in outputs:
            handle.write(f"  output {output};\n")
        for net in sorted(nets - set(free)):
            handle.write(f"  wire {identifier(net)};\n")
        handle.write("\n".join(body) + "\nendmodule\n")


write_cut(gold, "gold", os.path.join(arguments.work, "gold.v"))
write_cut(gate, "gate", os.path.join(arguments.work, "gate.v"))
with open(os.path.join(arguments.work, "points.txt"), "w") as handle:
    for index, point in enumerate(compared):
        handle.write(f"point_{index} {point}\n")

# Miter over the compare points, proved by ABC's cec. The miter is built without
# -ignore_gold_x, which made yosys's sat, with no undefined-value modelling, pass a patch
# that lacked the LAST_MEAN fix.
miter_aiger = os.path.join(arguments.work, "miter.aig")
script = library_reads(True) + f"""
read_verilog {arguments.work}/gold.v {arguments.work}/gate.v
hierarchy -check
flatten gold gate
opt_clean
miter -equiv -flatten gold gate miter
hierarchy -top miter
techmap
aigmap
opt_clean
write_aiger -zinit {miter_aiger}
"""
if run_yosys(script, "miter") != 0:
    fail(f"no miter, see {arguments.work}/miter.log")
result = subprocess.run(["yosys-abc", "-c", f"read_aiger {miter_aiger}; &get; &cec -m"],
                        capture_output=True, text=True)
with open(os.path.join(arguments.work, "cec.log"), "w") as handle:
    handle.write(result.stdout + result.stderr)
verdicts = re.findall(r"Networks are ([A-Za-z ]+?)\.", result.stdout)
print(f"check_patch: {len(compared)} points, {len(new_registers)} new registers, "
      f"{len(free)} free inputs")
if result.returncode == 0 and verdicts and verdicts[-1] == "equivalent":
    print("check_patch: PASS every compared point is equal for every state")
    sys.exit(0)

# A counterexample names the points that differ
script = library_reads(True) + f"""
read_verilog {arguments.work}/gold.v {arguments.work}/gate.v
hierarchy -check
flatten gold gate
miter -equiv -flatten -make_outputs gold gate miter
hierarchy -top miter
sat -prove trigger 0 -show-outputs miter
"""
run_yosys(script, "counterexample")
values = {}
with open(os.path.join(arguments.work, "counterexample.log")) as handle:
    for line in handle:
        words = line.split()
        if len(words) == 4 and re.match(r"\\(gold|gate)_point_\d+$", words[0]):
            values[words[0][1:]] = words[1]
differing = [compared[index] for index in range(len(compared))
             if values.get(f"gold_point_{index}") != values.get(f"gate_point_{index}")]
fail(f"cec says {verdicts[-1] if verdicts else 'nothing'}, differing in the counterexample: "
     + " ".join(differing))
