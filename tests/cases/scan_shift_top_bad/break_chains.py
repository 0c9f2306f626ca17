#!/usr/bin/env python3
#==============================================================================
# break_chains.py : cut one top chain and swap two lane chain ends
#==============================================================================

import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(__file__), "../../../scripts/scan_shift_top"))
import chain_trace  # noqa: E402

CUT_CHAIN = 17
SWAP_LANE = "u_lane_sw"
SWAP_BITS = (1, 2)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: break_chains.py NETLIST OUTPUT")
    source, target = sys.argv[1:]
    text = open(source).read()
    top = chain_trace.read_netlist(source)["upland_cfg"]

    # Cut: the middle flop of the chain takes its scan input from a constant
    path = []
    chain_trace.trace(top, f"scan_in[{CUT_CHAIN}]", path=path)
    victim = path[len(path) // 2]
    escaped = "\\" + victim + " " if not re.fullmatch(r"[A-Za-z_]\w*", victim) else victim
    header = re.compile(r"(sky130_fd_sc_hd__\w+\s+" + re.escape(escaped) + r"\s*\((?:[^;])*?\.SCD\()([^()]*?)(\))", re.S)
    text, count = header.subn(r"\g<1>1'b0\g<3>", text)
    if count != 1:
        sys.exit(f"break_chains: changed {count} scan inputs of {victim}, expected 1")
    print(f"break_chains: chain {CUT_CHAIN} cut at {victim}, flop {len(path) // 2 + 1} of {len(path)}, SCD tied low")

    # Swap: two scan_out bits of one lane change places in its connection
    block = re.compile(r"(cfg_lane\s+" + SWAP_LANE + r"\s*\((?:[^;])*?\.scan_out\(\{)([^}]*)(\}\))", re.S)
    match = block.search(text)
    if not match:
        sys.exit(f"break_chains: no scan_out connection on {SWAP_LANE}")
    nets = [net.strip() for net in match.group(2).split(",")]
    if len(nets) != 4:
        sys.exit(f"break_chains: {SWAP_LANE} scan_out has {len(nets)} bits, expected 4")
    first, second = (len(nets) - 1 - bit for bit in SWAP_BITS)
    nets[first], nets[second] = nets[second], nets[first]
    joined = ",\n    ".join(net if not net.startswith("\\") else net + " " for net in nets)
    text = text[:match.start(2)] + joined + text[match.end(2):]
    print(f"break_chains: {SWAP_LANE} scan_out[{SWAP_BITS[0]}] and scan_out[{SWAP_BITS[1]}] swapped")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
