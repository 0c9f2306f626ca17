#!/usr/bin/env bash
#==============================================================================
# run.sh : wait check on a testbench that counts event ticks
#==============================================================================

set -euo pipefail
export TMPDIR=/tmp

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

out=${1:-build/verif/bench_wait_bad}
run=${2:-flow}
rm -rf "$out"
mkdir -p "$out"

for tool in python3 verilator; do
  command -v $tool > /dev/null || { echo "bench_wait_bad: $tool is not on PATH"; exit 1; }
done
kit_models=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_model=tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

# The waits go back to one tick per cycle asked, so a stale tick ends them a
# cycle early. The check at the end of each wait must then fail the run.
python3 - tb/tb_env.sv "$out/tb_env.sv" <<'PYTHON'
import sys
text = open(sys.argv[1]).read()
count = 0
for clock in ("core", "ring"):
    old = f"      while ({clock}_cycle < cycle)\n        @({clock}_tick);\n"
    new = f"      repeat (cycle - {clock}_cycle)\n        @({clock}_tick);\n"
    count += text.count(old)
    text = text.replace(old, new)
if count != 2:
    sys.exit(f"bench_wait_bad: expected to replace the two waits of tb/tb_env.sv, replaced {count}")
open(sys.argv[2], "w").write(text)
PYTHON
diff tb/tb_env.sv "$out/tb_env.sv" || true

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("designs/upland_cfg.json"))["files"]))')
mapfile -t bench < <(python3 -c '
import json
for name in json.load(open("designs/upland_cfg.json"))["bench"]["files"]:
    print(name)' | sed "s|^tb/tb_env.sv\$|$out/tb_env.sv|")
args=$(python3 -c '
import json, sys
runs = [run for run in json.load(open("designs/upland_cfg.json"))["bench"]["plusargs"]
        if "+test=" + sys.argv[1] in run.split()]
print(runs[0] if runs else "")' "$run")
period_ns=$(python3 -c 'import json; print(json.load(open("designs/upland_cfg.json"))["clocks"][0]["period_ns"])')
[ -n "$args" ] || { echo "bench_wait_bad: the testbench has no run $run"; exit 1; }

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module upland_cfg_tb \
  -DFUNCTIONAL -DUNIT_DELAY= -Mdir "$out/obj" \
  $kit_models/primitives.v $kit_models/sky130_fd_sc_hd.v $sram_model "${rtl[@]}" "${bench[@]}" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "bench_wait_bad: Verilator could not build the bench"; exit 1; }

# shellcheck disable=SC2086
"$out/obj/Vupland_cfg_tb" $args +period_ns=$period_ns > "$out/run.log" 2>&1 || true
grep -m3 '^ERROR.*wait for cycle' "$out/run.log" || true
if grep -q '^BENCH PASS' "$out/run.log"; then
  echo "bench_wait_bad: FAIL the run '$args' passed with waits that count event ticks"
  exit 1
fi
if ! grep -q '^ERROR.*wait for cycle [0-9]* of [a-z_]* ended in cycle' "$out/run.log"; then
  echo "bench_wait_bad: FAIL the run '$args' failed, but not on a wait (see $out/run.log)"
  exit 1
fi
echo "bench_wait_bad: PASS the run '$args' failed on a wait that ended early, as it must"
