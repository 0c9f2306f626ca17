#!/usr/bin/env python3
#==============================================================================
# generate.py : lane netlist with its replicas merged
#==============================================================================

# Bad input of check_replicas. The lane is synthesized flat, where opt_merge
# already merges replica registers whose next state comes from equal voters.
# Each remaining register of u_rep1 and u_rep2 is then folded into its twin
# in u_rep0, as a synthesis that merges sequentially equivalent registers
# would do, and opt folds the voters, whose three inputs have become one.

import json
import os
import re
import subprocess
import sys
import tempfile

design = json.load(open(os.environ["SYNTH_DESIGN_JSON"]))
liberty = os.environ["SYNTH_LIBERTY"]
netlist = os.environ["SYNTH_OUT"]
files = " ".join(design["files"])


def yosys(script):
    subprocess.run(["yosys", "-q", "-p", script], check=True)


with tempfile.TemporaryDirectory(dir="/tmp") as scratch:
    flat = os.path.join(scratch, "flat.json")
    merged = os.path.join(scratch, "merged.json")

    yosys(f"read_liberty -lib {liberty}; "
          f"read_slang -D SYNTHESIS --ignore-assertions --threads 4 --top cfg_lane {files}; "
          f"setattr -unset init; hierarchy -check -top cfg_lane; synth -top cfg_lane -flatten; "
          f"splitnets; rename -wire t:*DFF*; write_json {flat}")

    top = json.load(open(flat))
    module = top["modules"]["cfg_lane"]
    cells = module["cells"]
    registers = {name: cell for name, cell in cells.items() if cell["type"].startswith(("$_DFF", "$_SDFF", "$_ALDFF", "$_DLATCH"))}

    flat_counts = {replica: sum(name.startswith(replica + ".") for name in registers)
                   for replica in ("u_rep0", "u_rep1", "u_rep2")}
    print(f"generate: flat synthesis leaves {flat_counts} register bits in the replicas")

    replace = {}
    for name, cell in registers.items():
        match = re.match(r"^u_rep[12]\.(.*)$", name)
        if not match or f"u_rep0.{match.group(1)}" not in registers:
            continue
        twin = registers[f"u_rep0.{match.group(1)}"]
        for bit, kept in zip(cell["connections"]["Q"], twin["connections"]["Q"]):
            replace[bit] = kept
        del cells[name]
    print(f"generate: folded {len(replace)} register bits of u_rep1 and u_rep2 into u_rep0")

    for cell in cells.values():
        for pin, bits in cell["connections"].items():
            cell["connections"][pin] = [replace.get(bit, bit) for bit in bits]
    for port in module["ports"].values():
        port["bits"] = [replace.get(bit, bit) for bit in port["bits"]]
    for net in module["netnames"].values():
        net["bits"] = [replace.get(bit, bit) for bit in net["bits"]]
    top["modules"] = {name: entry for name, entry in top["modules"].items()
                      if not entry.get("attributes", {}).get("blackbox")}
    json.dump(top, open(merged, "w"))

    yosys(f"read_liberty -lib {liberty}; read_json {merged}; hierarchy -top cfg_lane; "
          f"opt -full; opt_merge -share_all; opt -full; clean -purge; "
          f"dfflibmap -liberty {liberty}; abc -liberty {liberty}; opt_clean -purge; "
          f"hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO; "
          f"write_verilog -noexpr -noattr {netlist}")
