#!/usr/bin/env python3
#==============================================================================
# handoff_sdc.py : constraints per mode, as sign-off reads them
#==============================================================================

import shutil
import sys
import tomllib
from pathlib import Path

config_path, design, out_dir = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])
with config_path.open("rb") as source:
    config = tomllib.load(source)

modes = config.get("mode", [])
if not modes:
    sys.exit(f"handoff_sdc: {config_path} has no [[mode]]")
out_dir.mkdir(parents=True, exist_ok=True)

for mode in modes:
    name, files, variables = mode["name"], mode.get("sdc", []), mode.get("vars", {})
    if not files:
        sys.exit(f"handoff_sdc: mode {name} of {config_path} names no SDC")
    for file in files:
        if not Path(file).is_file():
            sys.exit(f"handoff_sdc: {file} of mode {name} is missing")
    target = out_dir / f"{design}_{name}.sdc"

    # A mode of one file and no variables is handed off as that file.
    if len(files) == 1 and not variables:
        shutil.copyfile(files[0], target)
        print(f"handoff_sdc: {target} is {files[0]}")
        continue

    # Otherwise the mode's variables, which sign-off sets as Tcl and
    # environment variables, lead the files in their order.
    lines = [f"# Mode {name} of {config_path}: the variables that sign-off sets, then {', '.join(files)}"]
    for key, value in variables.items():
        lines.append(f"set ::env({key}) {{{value}}}")
        lines.append(f"set ::{key} {{{value}}}")
    text = "\n".join(lines) + "\n"
    for file in files:
        text += Path(file).read_text()
    target.write_text(text)
    print(f"handoff_sdc: {target} is {', '.join(files)} with {' '.join(f'{k}={v}' for k, v in variables.items())}")
