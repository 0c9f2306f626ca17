#!/usr/bin/env python3
#==============================================================================
# drop_reals.py : remove real-valued variables from a VCD
#==============================================================================

# The SRAM's behavioural model holds real variables (read_time, write_time),
# and OpenSTA's VCD reader stops on their values with "Error: stoll". They
# carry no cell activity, so they are removed before the power run.

import os
import re
import sys


def fail(text):
    sys.exit(f"drop_reals: {text}")


def main():
    if len(sys.argv) != 2:
        fail("usage: drop_reals.py VCD")
    path = sys.argv[1]
    temporary = path + ".part"
    declaration = re.compile(r"\s*\$var\s+real\s+\d+\s+(\S+)\s")
    reals = set()
    dropped = 0
    definitions = True
    with open(path) as source, open(temporary, "w") as target:
        for line in source:
            if definitions:
                match = declaration.match(line)
                if match:
                    reals.add(match.group(1))
                    continue
                if line.startswith("$enddefinitions"):
                    definitions = False
            elif line[:1] in "rR":
                fields = line.split()
                if len(fields) != 2 or fields[1] not in reals:
                    fail(f"{path}: real value of an undeclared variable: {line.strip()}")
                dropped += 1
                continue
            target.write(line)
    if definitions:
        fail(f"{path} has no end of definitions")
    os.replace(temporary, path)
    print(len(reals), dropped)


if __name__ == "__main__":
    main()
