#!/usr/bin/env python3
#==============================================================================
# chain_lengths.py : expected scan chain lengths of a lane netlist
#==============================================================================

# Chains 0 to 2 hold the scan flops of replicas u_rep0 to u_rep2 and chain 3
# those of the common logic. The lengths come from instance names alone, not
# from the stitching, so a broken or misjoined chain cannot set its own
# expected length.

import re
import sys

CHAINS = ["u_rep0", "u_rep1", "u_rep2", "common"]
INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: chain_lengths.py NETLIST")
    counts = dict.fromkeys(CHAINS, 0)
    plain = 0
    with open(sys.argv[1]) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match:
                continue
            cell, name = match.groups()
            if re.fullmatch(r"sky130_fd_sc_hd__sdf\w+_\d+", cell):
                group = name.lstrip("\\").split("/")[0]
                counts[group if group in counts else "common"] += 1
            elif re.fullmatch(r"sky130_fd_sc_hd__df\w+_\d+", cell):
                plain += 1
    if plain:
        print(f"chain_lengths: {plain} flip-flops without scan", file=sys.stderr)
    for index, group in enumerate(CHAINS):
        if counts[group] == 0:
            sys.exit(f"chain_lengths: no scan flops in {group}")
        print(f"+chain{index}={counts[group]}")


if __name__ == "__main__":
    main()
