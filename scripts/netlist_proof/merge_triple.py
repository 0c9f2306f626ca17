#!/usr/bin/env python3
#==============================================================================
# merge_triple.py : lane netlist with one replica register triple merged
#==============================================================================

# Bad input of the netlist proof. The registers that drive state bit BIT of
# u_rep1 and u_rep2 are removed and their loads moved to u_rep0's register,
# as a synthesis that merges equivalent registers across the replicas would.

import argparse
import json
import os
import re
import subprocess
import sys

REGISTER = re.compile(r"^sky130_fd_sc_hd__(s?df|s?edf)\w+$")
PASS_THROUGH = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf)_\d+$")


def fail(message):
    print(f"merge_triple: FAIL: {message}")
    sys.exit(1)


def yosys(script, log):
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-p", script], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"yosys stopped, see {log}")


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", default="cfg_lane")
parser.add_argument("--liberty", required=True)
parser.add_argument("--bit", type=int, required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
scratch = os.path.dirname(os.path.abspath(arguments.out))
os.makedirs(scratch, exist_ok=True)

flat_json = os.path.join(scratch, "merge_flat.json")
yosys(f"read_liberty -lib {arguments.liberty}; read_verilog {arguments.netlist}; "
      f"hierarchy -check -top {arguments.top}; flatten; write_json {flat_json}",
      os.path.join(scratch, "merge_flatten.log"))

design = json.load(open(flat_json))
module = design["modules"][arguments.top]
cells = module["cells"]

drivers = {}
for name, cell in cells.items():
    for pin, bits in cell["connections"].items():
        if cell["port_directions"].get(pin) == "output":
            for bit in bits:
                drivers[bit] = (name, pin)

#------------------------------------------------------------------------------
# Triple
#------------------------------------------------------------------------------

triple = []
for replica in range(3):
    bits = module["netnames"].get(f"u_rep{replica}.state", {}).get("bits", [])
    if arguments.bit >= len(bits):
        fail(f"u_rep{replica}.state has no bit {arguments.bit}")
    bit = bits[arguments.bit]
    while True:
        if bit not in drivers:
            fail(f"u_rep{replica}.state[{arguments.bit}] has no driver")
        name, pin = drivers[bit]
        if REGISTER.match(cells[name]["type"]) and pin == "Q":
            break
        if not PASS_THROUGH.match(cells[name]["type"]):
            fail(f"u_rep{replica}.state[{arguments.bit}] is driven by {name}, not by a register")
        bit = cells[name]["connections"]["A"][0]
    if not name.startswith(f"u_rep{replica}."):
        fail(f"u_rep{replica}.state[{arguments.bit}] is driven by {name}, outside the replica")
    triple.append(name)

#------------------------------------------------------------------------------
# Merge
#------------------------------------------------------------------------------

kept = cells[triple[0]]["connections"]["Q"][0]
replace = {}
for name in triple[1:]:
    replace[cells[name]["connections"]["Q"][0]] = kept
    del cells[name]

for cell in cells.values():
    for pin, bits in cell["connections"].items():
        cell["connections"][pin] = [replace.get(bit, bit) for bit in bits]
for port in module["ports"].values():
    port["bits"] = [replace.get(bit, bit) for bit in port["bits"]]
for net in module["netnames"].values():
    net["bits"] = [replace.get(bit, bit) for bit in net["bits"]]
design["modules"] = {arguments.top: module}

merged_json = os.path.join(scratch, "merge_merged.json")
json.dump(design, open(merged_json, "w"))
yosys(f"read_liberty -lib {arguments.liberty}; read_json {merged_json}; hierarchy -check -top {arguments.top}; "
      f"write_verilog -noattr {arguments.out}",
      os.path.join(scratch, "merge_write.log"))

print(f"merge_triple: {triple[1]} and {triple[2]} removed, their loads moved to {triple[0]} "
      f"(state bit {arguments.bit})")
