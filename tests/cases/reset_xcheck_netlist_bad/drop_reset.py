#!/usr/bin/env python3
#==============================================================================
# drop_reset.py : ties off the reset of an output's register
#==============================================================================

# The port is followed back through buffers to the flop that drives it, and
# that flop's RESET_B is tied high in a copy of the netlist.

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", re.M)
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd\d|dlymetal6s\ds)_\d+$")
RESET_FLOP = re.compile(r"sky130_fd_sc_hd__s?df\w*r\w*_\d+$")
OUTPUTS = ("X", "Q")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("port")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    #--------------------------------------------------------------------------
    # Drivers and aliases
    #--------------------------------------------------------------------------

    drivers = {}
    for match in STATEMENT.finditer(text):
        cell, name = match.group(1), match.group(2).strip()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        for pin in OUTPUTS:
            if pins.get(pin):
                drivers.setdefault(pins[pin], []).append((cell, name, pins, match))
    aliases = {left.strip(): right.strip() for left, right in ASSIGN.findall(text)}

    #--------------------------------------------------------------------------
    # Trace
    #--------------------------------------------------------------------------

    net = args.port
    path = [net]
    while True:
        net = aliases.get(net, net)
        found = drivers.get(net, [])
        if len(found) != 1:
            sys.exit(f"drop_reset: net {net} has {len(found)} drivers, expected 1 (path {' <- '.join(path)})")
        cell, name, pins, match = found[0]
        path.append(f"{name} ({cell})")
        if BUFFER.fullmatch(cell):
            net = pins["A"]
            continue
        if RESET_FLOP.fullmatch(cell) and "RESET_B" in pins:
            break
        sys.exit(f"drop_reset: {name} ({cell}) is neither a buffer nor a flop with RESET_B (path {' <- '.join(path)})")

    #--------------------------------------------------------------------------
    # Edit
    #--------------------------------------------------------------------------

    body = match.group(0)
    edited, count = re.subn(r"\.RESET_B\(\s*(?:\\\S+\s|[^()\s]*)\s*\)", ".RESET_B(1'b1)", body)
    if count != 1:
        sys.exit(f"drop_reset: {name} has {count} RESET_B connections")
    with open(args.output, "w") as handle:
        handle.write(text[:match.start()] + edited + text[match.end():])
    print(f"drop_reset: {' <- '.join(path)}")
    print(f"drop_reset: RESET_B of {name} was {pins['RESET_B']}, now tied high")


if __name__ == "__main__":
    main()
