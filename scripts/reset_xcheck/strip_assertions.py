#!/usr/bin/env python3
#==============================================================================
# strip_assertions.py : concurrent assertions out of RTL copies
#==============================================================================

# Icarus Verilog cannot parse |-> or $past even with -gno-assertions, so each
# "label: assert property (...);" is blanked in a run-time copy. Newlines are
# kept, so messages still point at the lines of the original file.

import pathlib
import re
import sys

START = re.compile(r"(\b\w+\s*:\s*)?\bassert\s+property\s*\(")


def strip(text, name):
    out = []
    pos = 0
    count = 0
    while True:
        match = START.search(text, pos)
        if not match:
            break
        depth = 1
        index = match.end()
        while depth and index < len(text):
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            index += 1
        end = text.find(";", index)
        if depth or end < 0 or text[index:end].strip():
            sys.exit(f"strip_assertions: {name}: cannot find the end of the assertion at offset {match.start()}")
        out.append(text[pos:match.start()])
        out.append("\n" * text.count("\n", match.start(), end + 1))
        pos = end + 1
        count += 1
    out.append(text[pos:])
    result = "".join(out)
    if re.search(r"\b(assert|assume|cover)\s+property\b", result):
        sys.exit(f"strip_assertions: {name}: an assertion is left after stripping")
    return result, count


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: strip_assertions.py OUT_DIR FILE...")
    out_dir = pathlib.Path(sys.argv[1])
    out_dir.mkdir(parents=True, exist_ok=True)
    total = 0
    for name in sys.argv[2:]:
        source = pathlib.Path(name)
        target = out_dir / source.name
        if target.exists() and target.resolve() == source.resolve():
            sys.exit(f"strip_assertions: {name} would overwrite itself")
        text, count = strip(source.read_text(), name)
        target.write_text(text)
        total += count
    print(f"strip_assertions: {total} assertions removed from {len(sys.argv) - 2} files")


if __name__ == "__main__":
    main()
