#!/usr/bin/env python3
#==============================================================================
# model.py : the routed lane's netlist as a simulation model for the top
#==============================================================================

# The top's gate simulation holds each lane as the [[macro]] model that its
# sign-off configuration names. The lane's final netlist also lists its
# filler and tap cells, which connect nothing and have no simulation model;
# this copy leaves out every instance with an empty pin list and keeps the
# rest line for line.
#
# Usage: model.py FINAL_NETLIST MODEL_NETLIST

import re
import sys

EMPTY = re.compile(r"^\s*sky130_fd_sc_hd__\w+\s+\S+\s*\(\s*\)\s*;\s*$")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: model.py FINAL_NETLIST MODEL_NETLIST")
    source, target = sys.argv[1:]
    kept = dropped = instances = 0
    lines = []
    with open(source) as handle:
        for line in handle:
            if EMPTY.match(line):
                dropped += 1
                continue
            if re.match(r"^\s*sky130_fd_sc_hd__\w+\s+\S+\s*\(", line):
                instances += 1
            lines.append(line)
            kept += 1
    if instances == 0:
        sys.exit(f"model: {source} holds no cell with a connection")
    if not any(line.startswith("module cfg_lane") for line in lines):
        sys.exit(f"model: {source} holds no module cfg_lane")
    with open(target, "w") as handle:
        handle.writelines(lines)
    print(f"model: wrote {target}, {instances} cells, {dropped} cells without pins left out")


if __name__ == "__main__":
    main()
