#!/usr/bin/env bash
#==============================================================================
# reset_xcheck.sh : four-state reset simulation of upland_cfg
#==============================================================================

set -euo pipefail
export TMPDIR=/tmp

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=build/verif/reset_xcheck
replacements=()
while [ $# -gt 0 ]; do
  case $1 in
    --out)     out=$2; shift 2 ;;
    --replace) replacements+=("$2"); shift 2 ;;
    *)         echo "usage: scripts/reset_xcheck.sh [--out DIR] [--replace FILE]..." >&2; exit 2 ;;
  esac
done

fail() {
  echo "reset_xcheck: FAIL $*" >&2
  exit 1
}

for tool in python3 yosys iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
kit_models=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_model=tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
for file in $kit_models/primitives.v $kit_models/sky130_fd_sc_hd.v $sram_model; do
  [ -f "$file" ] || fail "$file is missing"
done

rm -rf "$out"
mkdir -p "$out/rtl"
start=$(date +%s)

#------------------------------------------------------------------------------
# Sources
#------------------------------------------------------------------------------

mapfile -t sources < <(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/upland_cfg.json)
[ ${#sources[@]} -gt 0 ] || fail "no RTL files in designs/upland_cfg.json"

for replacement in "${replacements[@]}"; do
  [ -f "$replacement" ] || fail "$replacement is missing"
  matched=0
  for index in "${!sources[@]}"; do
    if [ "$(basename "${sources[$index]}")" = "$(basename "$replacement")" ]; then
      sources[$index]=$replacement
      matched=1
    fi
  done
  [ $matched -eq 1 ] || fail "$replacement replaces no RTL file"
  echo "reset_xcheck: $replacement replaces the RTL file of that name"
done

python3 scripts/reset_xcheck/strip_assertions.py "$out/rtl" "${sources[@]}" || fail "assertions could not be stripped"

#------------------------------------------------------------------------------
# Modules that Icarus cannot elaborate
#------------------------------------------------------------------------------

# Icarus 13 rejects the loop-indexed struct fields of cfg_log and the enum
# conditional of cfg_seq. Both are elaborated by Yosys and written back as
# Verilog with processes and no optimization, so their registers still start
# unknown. An if statement becomes a ?: operator there, which merges both
# arms on an unknown condition where the source takes the else arm. A case
# statement still falls to its default on an unknown select.
converted=(cfg_log cfg_seq)
script=$out/convert.ys
: > "$script"
for module in "${converted[@]}"; do
  cat >> "$script" <<EOF
read_slang $out/rtl/$module.sv
proc
opt_clean
write_verilog -noattr $out/$module.v
design -reset
EOF
done
yosys -q -l "$out/convert.log" -s "$script" > /dev/null 2>&1 || fail "Yosys could not convert ${converted[*]} (see $out/convert.log)"

files=()
for source in "${sources[@]}"; do
  module=$(basename "$source" .sv)
  if [[ " ${converted[*]} " == *" $module "* ]]; then
    files+=("$out/$module.v")
  else
    files+=("$out/rtl/$(basename "$source")")
  fi
done

#------------------------------------------------------------------------------
# Compile and run
#------------------------------------------------------------------------------

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s reset_xcheck_tb -o "$out/sim.vvp" \
  "$kit_models/primitives.v" "$kit_models/sky130_fd_sc_hd.v" "$sram_model" \
  "${files[@]}" scripts/reset_xcheck/reset_xcheck_tb.sv > "$out/compile.log" 2>&1 \
  || { tail -20 "$out/compile.log"; fail "iverilog could not compile the design (see $out/compile.log)"; }

# The only message allowed widens the sensitivity of an always_comb, which
# changes no value
if grep -v 'constant selects in always_\* processes are not fully supported' "$out/compile.log" | grep -q -i -E 'sorry|error|warning'; then
  grep -v 'constant selects in always_\* processes' "$out/compile.log" | head -20
  fail "iverilog reported a limitation (see $out/compile.log)"
fi

status=0
vvp -n "$out/sim.vvp" +sram_init_x > "$out/sim.log" 2>&1 || status=$?
grep '^reset_xcheck:' "$out/sim.log" || true
seconds=$(( $(date +%s) - start ))

if [ $status -ne 0 ] || ! grep -q '^reset_xcheck: PASS$' "$out/sim.log"; then
  fail "an output was unknown after reset or the sequence did not complete, ${seconds} s (see $out/sim.log)"
fi
echo "reset_xcheck: passed in ${seconds} s"
