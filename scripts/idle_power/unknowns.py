#!/usr/bin/env python3
#==============================================================================
# unknowns.py : unknown values among the value changes of a VCD
#==============================================================================

import sys


def fail(text):
    sys.exit(f"unknowns: {text}")


def main():
    if len(sys.argv) != 2:
        fail("usage: unknowns.py VCD")
    path = sys.argv[1]
    handle = open(path)
    for line in handle:
        if line.startswith("$enddefinitions"):
            break
    else:
        fail(f"{path} has no end of definitions")

    # Scalar and vector changes, and the signals that are ever unknown
    changes = 0
    unknown = 0
    signals = set()
    for line in handle:
        head = line[:1]
        if head in "01":
            changes += 1
        elif head in "xXzZ":
            changes += 1
            unknown += 1
            signals.add(line[1:].strip())
        elif head in "bB":
            changes += 1
            value, code = line[1:].split()
            if set(value.lower()) & {"x", "z"}:
                unknown += 1
                signals.add(code)
    if changes == 0:
        fail(f"{path} has no value changes")
    print(f"{changes} {unknown} {len(signals)}")


if __name__ == "__main__":
    main()
