#!/usr/bin/env python3
#==============================================================================
# failed_parts.py : parts of the netlist proof false in a trace
#==============================================================================

import re
import sys

PARTS = ["upset_stays_in_replica", "upset_repaired_next_cycle", "quadrant_outputs_masked",
         "other_outputs_masked", "next_state_unchanged", "votes_unchanged", "replicas_agree",
         "captured_inputs_agree", "pointers_consistent", "window_agrees"]

if len(sys.argv) != 2:
    print("usage: failed_parts.py TRACE.vcd")
    sys.exit(2)

# Only the miter's own signals count, one scope below the top.
codes = {}
depth = 0
with open(sys.argv[1]) as trace:
    for line in trace:
        if line.startswith("$scope"):
            depth += 1
        elif line.startswith("$upscope"):
            depth -= 1
        elif line.startswith("$var") and depth == 1:
            fields = line.split()
            if fields[4] in PARTS and fields[2] == "1":
                codes[fields[3]] = fields[4]
        elif line.startswith("$enddefinitions"):
            break

    missing = sorted(set(PARTS) - set(codes.values()))
    if missing:
        print(f"failed_parts: FAIL: the trace lacks {', '.join(missing)}")
        sys.exit(2)

    # A one-bit value comes as 1CODE or as b1 CODE.
    values = {}
    for line in trace:
        fields = line.split()
        if len(fields) == 1 and re.match(r"^[01xz]\S+$", fields[0]) and fields[0][1:] in codes:
            values[codes[fields[0][1:]]] = fields[0][0]
        elif len(fields) == 2 and fields[0].startswith("b") and fields[1] in codes:
            values[codes[fields[1]]] = fields[0][1:]

failed = [part for part in PARTS if values.get(part) != "1"]
print(f"failed_parts: at the end of the trace: {', '.join(failed) if failed else 'none'}")
