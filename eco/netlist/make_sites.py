# Writes sites.json, the netlist patch's ports mapped onto release 1.0's routed database (run by openroad -python)
import argparse
import json
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("output")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()


def fail(message):
    print("make_sites: " + message, file=sys.stderr)
    sys.exit(1)


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# Registers by their RTL name, whatever cell suffix synthesis gave them
registers = {}
for instance in block.getInsts():
    name = instance.getName()
    if "$" in name:
        registers.setdefault(name.split("$")[0], []).append(instance)


def register(rtl_name):
    found = registers.get(escaped(rtl_name), [])
    if len(found) != 1:
        fail(f"{len(found)} registers named {rtl_name}")
    instance = found[0]
    if instance.findITerm("QN") is None:
        fail(f"{instance.getName()} has no QN pin")
    return instance


def macro(master_name):
    found = [instance for instance in block.getInsts() if instance.getMaster().getName() == master_name]
    if len(found) != 1:
        fail(f"{len(found)} instances of {master_name}")
    return found[0]


def pin(instance, pin_name):
    iterm = instance.findITerm(pin_name)
    if iterm is None or iterm.getNet() is None:
        fail(f"{instance.getName()}/{pin_name} is missing or unconnected")
    return f"{instance.getName()}/{pin_name}"


def port_bits(port, values):
    if len(values) == 1:
        return [(port, values[0])]
    return [(f"{port}[{bit}]", value) for bit, value in enumerate(values)]


inputs = {}
outputs = {}

# Register inputs, least significant bit first
register_inputs = [
    ("rst_n_qn", ["u_curve_generator.rst_n"]),
    ("state_qn", [f"u_curve_generator.state[{bit}]" for bit in range(3)]),
    ("sof_accepted_qn", ["sof_accepted"]),
    ("frame_tag_qn", [f"frame_tag[{bit}]" for bit in range(8)]),
    ("luma_valid_qn", ["luma_valid"]),
    ("histogram_read_valid_qn", ["u_histogram.read_valid"]),
    ("histogram_data_valid_qn", ["u_histogram.data_valid"]),
    ("histogram_add_valid_qn", ["u_histogram.add_valid"]),
    ("histogram_write_valid_qn", ["u_histogram.write_valid"]),
    ("bin_tag_qn", [f"bin_word[{bit}]" for bit in range(56, 64)]),
    # The zone statistics' previous_valid has the histogram's read_valid as its twin,
    # and synthesis kept only the latter.
    ("zone_previous_valid_qn", ["u_histogram.read_valid"]),
    ("zone_job_pending_qn", ["u_zone_stats.job_pending"]),
    ("zone_read_valid_qn", ["u_zone_stats.read_valid"]),
    ("zone_merge_valid_qn", ["u_zone_stats.merge_valid"]),
    ("zone_add_valid_qn", ["u_zone_stats.add_valid"]),
    ("zone_write_valid_qn", ["u_zone_stats.write_valid"]),
    ("zone_tag_qn", [f"u_curve_generator.zone_word[{bit}]" for bit in range(56, 64)]),
]
for port, names in register_inputs:
    for key, name in port_bits(port, names):
        inputs[key] = {"register_n": register(name).getName()}

# Pins taken over, each with its old net as an input
histogram = macro("fakeregfile_128x64")
zone = macro("fakeram_256x64")
histogram_read_issued = register("u_histogram.u_sram.read_issued")
zone_read_issued = register("u_zone_stats.u_sram.read_issued")
mean_pending = register("u_curve_generator.mean_pending")

intercepted = [
    ("histogram_read", [pin(histogram, "ren_in")]),
    ("histogram_read_address", [pin(histogram, f"raddr_in[{bit}]") for bit in range(7)]),
    ("histogram_write", [pin(histogram, "wen_in")]),
    ("histogram_write_address", [pin(histogram, f"waddr_in[{bit}]") for bit in range(7)]),
    ("histogram_write_tag", [pin(histogram, f"wdata_in[{bit}]") for bit in range(56, 64)]),
    ("histogram_read_issued_next", [pin(histogram_read_issued, "D")]),
    ("zone_enable", [pin(zone, "ce_in")]),
    ("zone_write", [pin(zone, "we_in")]),
    ("zone_address", [pin(zone, f"addr_in[{bit}]") for bit in range(8)]),
    ("zone_write_tag", [pin(zone, f"wd_in[{bit}]") for bit in range(56, 64)]),
    ("mean_pending_next", [pin(mean_pending, "D")]),
]
for port, pins in intercepted:
    for key, name in port_bits(port, pins):
        inputs["old_" + key] = {"pin": name}
        outputs[key] = [{"pin": name}]

# The zone RAM's read flag follows the new enable and write alone
outputs["zone_read_issued_next"] = [{"pin": pin(zone_read_issued, "D")}]

sites = {
    "top": "itm_eco1_patch",
    "files": [
        "eco/netlist/itm_eco1_patch.sv",
        "eco/netlist/itm_eco1_curve_generator.sv",
        "eco/netlist/itm_eco1_histogram.sv",
        "eco/netlist/itm_eco1_zone_stats.sv",
        "build/eco1/source/rtl/itm_tag_scrub.sv",
    ],
    "clock": "clk",
    "inputs": inputs,
    "outputs": outputs,
}
with open(arguments.output, "w") as handle:
    json.dump(sites, handle, indent=2)
    handle.write("\n")
print(f"make_sites: {len(inputs)} input bits, {len(outputs)} output bits")
