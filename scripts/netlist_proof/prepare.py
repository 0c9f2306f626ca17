#!/usr/bin/env python3
#==============================================================================
# prepare.py : reference and faulted lane models for the netlist proof
#==============================================================================

import argparse
import collections
import json
import math
import os
import re
import subprocess
import sys

REGISTER = re.compile(r"^sky130_fd_sc_hd__(s?df|s?edf)\w+$")
LATCH = re.compile(r"^sky130_fd_sc_hd__dl[a-z]*_\d+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
PASS_THROUGH = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf)_\d+$")
VOTER = re.compile(r"^sky130_fd_sc_hd__maj3_\d+$")
EXCLUDED = {
    "differ": re.compile(r"^u_rep[0-2]\.differ\[\d+\]\$"),
    "resync": re.compile(r"^sts_resync(_rep|_frame)?(\[\d+\])?\$"),
}
BUFFER = re.compile(r"^u_rep([0-2])\.buffer\[(\d+)\]\[(\d+)\]\$")
CAPTURED = re.compile(r"^u_rep([0-2])\.(rb_valid_q|inj_mask_q\[([0-2])\])\$")
REPLICAS = 3
WORD_BITS = 32


def fail(message):
    print(f"prepare: FAIL: {message}")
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
parser.add_argument("--models", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)

#------------------------------------------------------------------------------
# Flat netlist
#------------------------------------------------------------------------------

# The kit cells stay black boxes here, so flattening only joins the kept
# hierarchy and no two cells are merged.
flat_json = os.path.join(arguments.out, "flat.json")
yosys(f"read_liberty -lib {arguments.liberty}; read_verilog {arguments.netlist}; "
      f"hierarchy -check -top {arguments.top}; flatten; write_json {flat_json}",
      os.path.join(arguments.out, "flatten.log"))

design = json.load(open(flat_json))
module = design["modules"][arguments.top]
cells = module["cells"]
netnames = module["netnames"]
ports = module["ports"]

if "clk" not in ports or len(ports["clk"]["bits"]) != 1:
    fail("the netlist has no one-bit clk port")
root_clock = ports["clk"]["bits"][0]

drivers = {}
readers = collections.defaultdict(list)
for name, cell in cells.items():
    for pin, bits in cell["connections"].items():
        direction = cell["port_directions"].get(pin)
        if direction is None:
            fail(f"cell {name} of type {cell['type']} has no direction for pin {pin}")
        for bit in bits:
            if not isinstance(bit, int):
                continue
            if direction == "output":
                drivers[bit] = (name, pin)
            else:
                readers[bit].append((name, pin))

#------------------------------------------------------------------------------
# Clock gates
#------------------------------------------------------------------------------

gates = {}
for name, cell in cells.items():
    if LATCH.match(cell["type"]) and not CLOCK_GATE.match(cell["type"]):
        fail(f"latch {name} ({cell['type']}) has no model in the proof")
    if not CLOCK_GATE.match(cell["type"]):
        continue
    connections = cell["connections"]
    if connections["CLK"] != [root_clock]:
        fail(f"clock gate {name} is not on the root clock")
    enable = connections["GATE"][0]
    scan_enable = connections["SCE"][0] if "SCE" in connections else "0"
    gates[connections["GCLK"][0]] = (name, enable, scan_enable)

registers = sorted(name for name, cell in cells.items() if REGISTER.match(cell["type"]))
if not registers:
    fail("the netlist holds no registers")

gated = {}
for name in registers:
    connections = cells[name]["connections"]
    if "CLK" not in connections or "D" not in connections:
        fail(f"register {name} ({cells[name]['type']}) has no CLK and D pins")
    clock = connections["CLK"][0]
    if clock == root_clock:
        continue
    if clock not in gates:
        fail(f"register {name} is clocked by a net that is neither clk nor a clock gate output")
    gated[name] = gates[clock]

for clock, (gate, _, _) in gates.items():
    for reader, pin in readers[clock]:
        if not (REGISTER.match(cells[reader]["type"]) and pin == "CLK"):
            fail(f"gated clock of {gate} reaches {reader} pin {pin}, which is not a register clock")
for reader, pin in readers[root_clock]:
    cell_type = cells[reader]["type"]
    if pin != "CLK" or not (REGISTER.match(cell_type) or CLOCK_GATE.match(cell_type)):
        fail(f"clk reaches {reader} pin {pin}, which is not a clock pin")

#------------------------------------------------------------------------------
# Replica state registers
#------------------------------------------------------------------------------

state_width = len(netnames.get("u_rep0.state", {}).get("bits", []))
if state_width == 0:
    fail("the netlist has no net u_rep0.state")


def source_register(bit):
    while bit in drivers:
        name, pin = drivers[bit]
        cell = cells[name]
        if REGISTER.match(cell["type"]) and pin == "Q":
            return name
        if not PASS_THROUGH.match(cell["type"]):
            return None
        bit = cell["connections"]["A"][0]
    return None


state_bits = []
targets = {}
position_of = {}
bits_of_register = collections.defaultdict(set)
notes = []
for replica in range(REPLICAS):
    bits = netnames.get(f"u_rep{replica}.state", {}).get("bits", [])
    if len(bits) != state_width:
        fail(f"u_rep{replica}.state has {len(bits)} bits, u_rep0.state has {state_width}")
    state_bits += bits
    for index, bit in enumerate(bits):
        position = replica * state_width + index
        register = source_register(bit)
        if register is None:
            notes.append(f"u_rep{replica}.state[{index}] is not driven by a register")
            continue
        bits_of_register[register].add(index)
        if not register.startswith(f"u_rep{replica}."):
            notes.append(f"u_rep{replica}.state[{index}] is driven by {register}")
        elif register in position_of:
            fail(f"{register} drives u_rep{replica}.state bits {position_of[register] % state_width} and {index}")
        else:
            targets[position] = register
            position_of[register] = position

excluded = {}
for group, pattern in EXCLUDED.items():
    members = [name for name in registers if pattern.match(name)]
    if not members:
        fail(f"no register of group {group} was found")
    for name in members:
        excluded[name] = group

#------------------------------------------------------------------------------
# State voters
#------------------------------------------------------------------------------

# A voter of state bit K reads three registers that each drive bit K of a
# replica's state and no other bit. Other voters (the disagreement vote) are
# left as they are.
voters = collections.defaultdict(list)
other_voters = 0
for name, cell in sorted(cells.items()):
    if not VOTER.match(cell["type"]):
        continue
    sources = [source_register(cell["connections"][pin][0]) for pin in ("A", "B", "C")]
    voted = [bits_of_register.get(source, set()) for source in sources]
    if all(len(bits) == 1 for bits in voted) and len(set.union(*voted)) == 1:
        voters[voted[0].copy().pop()].append(name)
    else:
        other_voters += 1
for index in range(state_width):
    if not voters[index]:
        fail(f"state bit {index} has no voter")
canonical = {}
for index, names in voters.items():
    own = [name for name in names if name.startswith("u_rep0.")]
    canonical[index] = own[0] if own else names[0]
voter_list = [(index, name) for index in sorted(voters) for name in voters[index]]

#------------------------------------------------------------------------------
# Buffer copies and captured inputs
#------------------------------------------------------------------------------

buffer_cells = {}
for name in registers:
    match = BUFFER.match(name)
    if match:
        buffer_cells[tuple(int(group) for group in match.groups())] = name
depth = 1 + max((entry for _, entry, _ in buffer_cells), default=-1)
expected = {(replica, entry, bit) for replica in range(REPLICAS) for entry in range(depth)
            for bit in range(WORD_BITS)}
if depth == 0 or set(buffer_cells) != expected:
    fail(f"the buffer copies are not {REPLICAS} x {depth} x {WORD_BITS} registers "
         f"({len(buffer_cells)} found)")

pointer_width = math.ceil(math.log2(depth))
occupancy_width = math.ceil(math.log2(depth + 1))
if state_width != 2 * pointer_width + occupancy_width + 165:
    fail(f"a state vector of {state_width} bits does not fit a buffer of {depth} words")

captured_cells = {}
for name in registers:
    match = CAPTURED.match(name)
    if match:
        slot = 0 if match.group(2) == "rb_valid_q" else 1 + int(match.group(3))
        captured_cells[int(match.group(1)) * 4 + slot] = name
if sorted(captured_cells) != list(range(REPLICAS * 4)):
    fail(f"rb_valid_q and inj_mask_q are not found in every replica ({len(captured_cells)} of 12)")

compared = [name for name in registers if name not in position_of and name not in excluded]

#------------------------------------------------------------------------------
# Reference and faulted modules
#------------------------------------------------------------------------------

used_bits = [bit for net in netnames.values() for bit in net["bits"]]
used_bits += [bit for port in ports.values() for bit in port["bits"]]
used_bits += [bit for cell in cells.values() for bits in cell["connections"].values() for bit in bits]
next_bit = 1 + max(bit for bit in used_bits if isinstance(bit, int))


def new_bit():
    global next_bit
    next_bit += 1
    return next_bit - 1


def q_bit(name):
    return cells[name]["connections"]["Q"][0]


def add_port(target, name, direction, bits):
    target["ports"][name] = {"direction": direction, "bits": bits}
    target["netnames"][name] = {"hide_name": 0, "bits": bits, "attributes": {}}


def replace_bits(target, mapping):
    for cell in target["cells"].values():
        for pin, bits in cell["connections"].items():
            cell["connections"][pin] = [mapping.get(bit, bit) for bit in bits]
    for port in target["ports"].values():
        port["bits"] = [mapping.get(bit, bit) for bit in port["bits"]]
    for net in target["netnames"].values():
        net["bits"] = [mapping.get(bit, bit) for bit in net["bits"]]


# Both copies are cut at the state voters and the faulted copy also at its
# compared registers. Each cut is sound because the proof asserts, in every
# reachable state, that the signal which was cut equals the one that
# replaced it, so by induction over the cycles the cut model and the
# netlist take the same values everywhere.
def build(faulted):
    target = json.loads(json.dumps(module))
    target["attributes"].pop("top", None)
    target_cells = target["cells"]
    for clock, (gate, _, _) in gates.items():
        del target_cells[gate]

    for name, (gate, enable, scan_enable) in gated.items():
        connections = target_cells[name]["connections"]
        selected = new_bit()
        target_cells[f"{name}.enable"] = {
            "hide_name": 0, "type": "netlist_proof_enable", "parameters": {}, "attributes": {},
            "port_directions": {"GATE": "input", "SCE": "input", "D": "input", "Q": "input", "Y": "output"},
            "connections": {"GATE": [enable], "SCE": [scan_enable], "D": connections["D"],
                            "Q": connections["Q"], "Y": [selected]},
        }
        connections["D"] = [selected]
        connections["CLK"] = [root_clock]

    if faulted:
        flip_bits = [new_bit() for _ in range(REPLICAS * state_width)]
        add_port(target, "proof_flip", "input", flip_bits)
        for position, name in targets.items():
            connections = target_cells[name]["connections"]
            flipped = new_bit()
            target_cells[f"{name}.flip"] = {
                "hide_name": 0, "type": "netlist_proof_flip", "parameters": {}, "attributes": {},
                "port_directions": {"A": "input", "FLIP": "input", "Y": "output"},
                "connections": {"A": connections["D"], "FLIP": [flip_bits[position]], "Y": [flipped]},
            }
            connections["D"] = [flipped]

    # voters: the reference reads the u_rep0 voter of each bit, the faulted
    # copy reads the reference's
    outputs = {name: target_cells[name]["connections"]["X"][0] for _, name in voter_list}
    if faulted:
        vote_in = [new_bit() for _ in range(state_width)]
        add_port(target, "proof_vote_in", "input", vote_in)
        expected = {index: vote_in[index] for index in voters}
    else:
        expected = {index: outputs[canonical[index]] for index in voters}
        add_port(target, "proof_vote_out", "output", [expected[index] for index in range(state_width)])
    mapping = {}
    fresh = {}
    for index, name in voter_list:
        if faulted or name != canonical[index]:
            mapping[outputs[name]] = expected[index]
            fresh[name] = new_bit()
    replace_bits(target, mapping)
    for name, bit in fresh.items():
        target_cells[name]["connections"]["X"] = [bit]
    add_port(target, "proof_vote_check", "output",
             [fresh.get(name, outputs[name]) for _, name in voter_list])
    add_port(target, "proof_vote_expected", "output", [expected[index] for index, _ in voter_list])

    # compared registers: the faulted copy reads the reference's
    add_port(target, "proof_next", "output", [target_cells[name]["connections"]["D"][0] for name in compared])
    if faulted:
        add_port(target, "proof_shared", "input", [q_bit(name) for name in compared])
        for name in compared:
            del target_cells[name]

    add_port(target, "proof_state", "output", state_bits)
    if not faulted:
        add_port(target, "proof_registers", "output", [q_bit(name) for name in compared])
        add_port(target, "proof_buffer", "output",
                 [q_bit(buffer_cells[(replica, entry, bit)]) for replica in range(REPLICAS)
                  for entry in range(depth) for bit in range(WORD_BITS)])
        add_port(target, "proof_captured", "output",
                 [q_bit(captured_cells[slot]) for slot in range(REPLICAS * 4)])
    return target


lanes_json = os.path.join(arguments.out, "lanes.json")
json.dump({"creator": "prepare.py", "modules": {"lane_reference": build(False), "lane_faulted": build(True)}},
          open(lanes_json, "w"))

#------------------------------------------------------------------------------
# Cell functions from Liberty
#------------------------------------------------------------------------------

# The Liberty view gives every cell's function except the clock gates',
# which were replaced above. Nothing is optimized here, so the model keeps
# one cell for each cell of the netlist.
model = os.path.join(arguments.out, "model.il")
yosys(f"read_liberty -ignore_miss_func {arguments.liberty}; read_verilog {arguments.models}; "
      f"read_json {lanes_json}; hierarchy -check; flatten lane_reference lane_faulted; "
      f"delete sky130_fd_sc_hd__* netlist_proof_*; delete t:$scopeinfo; opt_clean; check -assert; "
      f"tee -o {os.path.join(arguments.out, 'model_stat.txt')} stat; write_rtlil {model}",
      os.path.join(arguments.out, "model.log"))

#------------------------------------------------------------------------------
# Sizes and listings
#------------------------------------------------------------------------------

with open(os.path.join(arguments.out, "proof_map.svh"), "w") as handle:
    handle.write("// proof_map.svh : sizes of the lane model, written by prepare.py\n")
    handle.write(f"localparam int STATE_BITS = {state_width};\n")
    handle.write(f"localparam int DEPTH      = {depth};\n")
    handle.write(f"localparam int REGISTERS  = {len(compared)};\n")
    handle.write(f"localparam int VOTERS     = {len(voter_list)};\n")

with open(os.path.join(arguments.out, "registers.txt"), "w") as handle:
    for position in range(REPLICAS * state_width):
        handle.write(f"state  {position:5d} {targets.get(position, '-')}\n")
    for index, name in enumerate(compared):
        handle.write(f"compared {index:5d} {name}\n")
    for name, group in sorted(excluded.items()):
        handle.write(f"excluded {group} {name}\n")

for note in notes:
    print(f"prepare: note: {note}")
print(f"prepare: {len(registers)} registers, {len(gated)} behind {len(gates)} clock gates")
print(f"prepare: {len(targets)} replica state registers take a fault input, "
      f"{len(compared)} registers are compared, {len(excluded)} excluded "
      f"({', '.join(f'{group} {list(excluded.values()).count(group)}' for group in EXCLUDED)})")
print(f"prepare: {len(voter_list)} voters of state bits are cut, {other_voters} other voters kept")
print(f"prepare: state vector {state_width} bits, buffer {depth} words, model {model}")
