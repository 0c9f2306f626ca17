#!/usr/bin/env python3
#==============================================================================
# windows.py : activity windows from the testbench's figures
#==============================================================================

import re
import sys

WINDOW_CYCLES = 3000
BUSY_SHARE = 0.95

FIGURE = re.compile(r"^FIGURE (\w+) (\S+)$")
WINDOW = re.compile(r"^IDLE_POWER window (\S+) to (\S+) ns, (\d+) core cycles, (\d+) ring cycles$")
READS = re.compile(r"^IDLE_POWER read-back cycles (\d+) (\d+) (\d+) (\d+)$")
WRITES = re.compile(r"^IDLE_POWER frame-write cycles (\d+) (\d+) (\d+) (\d+)$")
TRAFFIC = re.compile(r"^IDLE_POWER stream words (\d+), ring bytes in (\d+) out (\d+)$")
MATCHED = re.compile(r"^IDLE_POWER outputs matched the RTL run at (\d+) core and (\d+) ring samples$")
FAILURE = re.compile(r"^(ERROR|BENCH FAIL|%Error|%Fatal|.*[Aa]ssertion)")


def figures(log):
    values = {}
    for line in open(log):
        match = FIGURE.match(line.strip())
        if match:
            values[match.group(1)] = float(match.group(2))
    return values


def plan(kind, log, period_ns):
    needed = {
        "sustained": ["scrub_cycles", "scrub_to_ns"],
        "load": ["load_from_ns", "load_to_ns"],
        "idle": ["idle_from_ns", "idle_to_ns"],
    }[kind]
    values = figures(log)
    missing = [name for name in needed if name not in values]
    if missing:
        sys.exit(f"windows: {log} lacks FIGURE {' '.join(missing)}")

    # Sustained and load windows lie in the middle of the scrub pass and of
    # the load, and the idle window is the whole pause.
    if kind == "idle":
        start = values["idle_from_ns"]
        end = values["idle_to_ns"]
    else:
        if kind == "sustained":
            first = values["scrub_to_ns"] - values["scrub_cycles"] * period_ns
            last = values["scrub_to_ns"]
        else:
            first = values["load_from_ns"]
            last = values["load_to_ns"]
        middle = (first + last) / 2.0
        start = middle - WINDOW_CYCLES / 2 * period_ns
        end = middle + WINDOW_CYCLES / 2 * period_ns
    if end - start < 1000 * period_ns:
        sys.exit(f"windows: the {kind} window of {start:.1f} to {end:.1f} ns is under 1000 cycles")
    print(f"{start:.3f} {end:.3f}")


def check(kind, log):
    window = reads = writes = traffic = matched = None
    failures = []
    for line in open(log):
        line = line.strip()
        window = WINDOW.match(line) or window
        reads = READS.match(line) or reads
        writes = WRITES.match(line) or writes
        traffic = TRAFFIC.match(line) or traffic
        matched = MATCHED.match(line) or matched
        if FAILURE.match(line):
            failures.append(line)
    if failures:
        sys.exit(f"windows: the netlist run failed: {failures[0]}")
    if not (window and reads and writes and traffic and matched):
        sys.exit(f"windows: {log} does not report the whole window (the run ended before it)")
    core_samples, ring_samples = (int(value) for value in matched.groups())
    if core_samples == 0 or ring_samples == 0:
        sys.exit("windows: no output of the netlist run was compared with the RTL run")
    cycles = int(window.group(3))
    read_cycles = [int(value) for value in reads.groups()]
    write_cycles = [int(value) for value in writes.groups()]
    words, ring_in, ring_out = (int(value) for value in traffic.groups())
    summary = (f"{cycles} cycles, read-back cycles {' '.join(map(str, read_cycles))}, "
               f"frame-write cycles {' '.join(map(str, write_cycles))}, "
               f"stream words {words}, ring bytes {ring_in} in {ring_out} out, "
               f"outputs equal to RTL at {core_samples} core and {ring_samples} ring samples")
    if kind == "sustained":
        if min(read_cycles) < BUSY_SHARE * cycles:
            sys.exit(f"windows: not every lane scrubs through the sustained window ({summary})")
    elif kind == "load":
        if min(write_cycles) < BUSY_SHARE * cycles or words < BUSY_SHARE * cycles:
            sys.exit(f"windows: the stream does not run at full rate through the load window ({summary})")
    else:
        if sum(read_cycles) + sum(write_cycles) + words > 0:
            sys.exit(f"windows: a lane or the stream is active in the idle window ({summary})")
        if ring_in == 0 or ring_out == 0:
            sys.exit(f"windows: the ring carries no traffic in the idle window ({summary})")
    print(summary)


def main():
    kinds = ["sustained", "load", "idle"]
    if len(sys.argv) == 5 and sys.argv[1] == "plan" and sys.argv[2] in kinds:
        plan(sys.argv[2], sys.argv[3], float(sys.argv[4]))
    elif len(sys.argv) == 4 and sys.argv[1] == "check" and sys.argv[2] in kinds:
        check(sys.argv[2], sys.argv[3])
    else:
        sys.exit("usage: windows.py plan sustained|load|idle LOG PERIOD_NS | check sustained|load|idle LOG")


if __name__ == "__main__":
    main()
