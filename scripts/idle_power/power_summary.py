#!/usr/bin/env python3
#==============================================================================
# power_summary.py : standard-cell power and annotation of one window
#==============================================================================

import json
import re
import sys

# The macro and pad groups are left out, because the SRAMs are not
# standard cells.
GROUPS = ["Sequential", "Combinational", "Clock"]
COMPONENTS = ["internal", "switching", "leakage"]
LANES = ["u_lane_nw", "u_lane_ne", "u_lane_sw", "u_lane_se"]


def fail(text):
    sys.exit(f"power_summary: {text}")


def main():
    if len(sys.argv) != 3:
        fail("usage: power_summary.py DIR WINDOW")
    base = f"{sys.argv[1]}/{sys.argv[2]}"

    # Design power by group
    power = json.load(open(f"{base}.power.json"))
    missing = [group for group in GROUPS if group not in power]
    if missing:
        fail(f"{base}.power.json lacks {' '.join(missing)}")
    watts = sum(float(power[group][component]) for group in GROUPS for component in COMPONENTS)

    # Lanes, each a hierarchical instance of standard cells
    lane_watts = {}
    for line in open(f"{base}.lanes.rpt"):
        fields = line.split()
        if len(fields) == 5 and fields[4] in LANES:
            lane_watts[fields[4]] = float(fields[3])
    if sorted(lane_watts) != sorted(LANES):
        fail(f"{base}.lanes.rpt does not give every lane")

    # Pins annotated from the VCD
    counts = {}
    for line in open(f"{base}.annotation.rpt"):
        if not line.strip():
            continue
        match = re.fullmatch(r"\s*([\w ]+?)\s+(\d+)\s*", line)
        if not match:
            fail(f"unread line in {base}.annotation.rpt: {line.rstrip()}")
        counts[match.group(1)] = int(match.group(2))
    if "vcd" not in counts:
        fail(f"{base}.annotation.rpt has no count of pins annotated from the VCD")

    # Drivers without parasitics, against every output pin
    unannotated = outputs = None
    for line in open(f"{base}.parasitics.rpt"):
        match = re.match(r"Found (\d+) unannotated drivers", line)
        if match:
            unannotated = int(match.group(1))
    for line in open(f"{sys.argv[1]}/power_{sys.argv[2]}.log"):
        match = re.match(r"power: (\d+) output pins", line)
        if match:
            outputs = int(match.group(1))
    if unannotated is None or outputs is None:
        fail(f"no count of drivers without parasitics for {base}")

    print(f"{watts * 1000.0:.4f} {sum(lane_watts.values()) * 1000.0:.4f} {counts['vcd']} "
          f"{sum(counts.values())} {unannotated} {outputs}")


if __name__ == "__main__":
    main()
