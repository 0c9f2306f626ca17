#!/usr/bin/env python3
#==============================================================================
# cut_chain.py : tie one scan input of a lane netlist low
#==============================================================================

import re
import sys

HEADER = re.compile(r"^\s*(sky130_fd_sc_hd__sdf\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
SCAN_PIN = re.compile(r"\.SCD\((\\\S+ |[^()\s]+)\)")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: cut_chain.py GROUP NETLIST OUTPUT")
    group, source, target = sys.argv[1:]
    lines = open(source).read().split("\n")

    # The middle flop of the group by name, so the cut lies inside the chain
    names = sorted(match.group(2) for match in map(HEADER.match, lines)
                   if match and match.group(2).lstrip("\\").startswith(group + "/"))
    if not names:
        sys.exit(f"cut_chain: no scan flops in {group}")
    victim = names[len(names) // 2]

    inside = False
    cut = 0
    for index, line in enumerate(lines):
        match = HEADER.match(line)
        if match:
            inside = match.group(2) == victim
        if inside and ".SCD(" in line:
            old = SCAN_PIN.search(line)
            lines[index] = SCAN_PIN.sub(".SCD(1'b0)", line)
            print(f"cut_chain: SCD of {victim} moved from {old.group(1).strip()} to 1'b0")
            cut += 1
            inside = False
    if cut != 1:
        sys.exit(f"cut_chain: changed {cut} scan inputs, expected 1")
    open(target, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
