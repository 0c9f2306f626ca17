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
mode=rtl
top_database=build/upland_cfg/final.odb
lane_database=build/cfg_lane/final.odb
top_netlist=
lane_netlist=
while [ $# -gt 0 ]; do
  case $1 in
    --out)           out=$2; shift 2 ;;
    --replace)       replacements+=("$2"); shift 2 ;;
    --netlist)       mode=netlist; shift ;;
    --top-database)  top_database=$2; mode=netlist; shift 2 ;;
    --lane-database) lane_database=$2; mode=netlist; shift 2 ;;
    --top-netlist)   top_netlist=$2; mode=netlist; shift 2 ;;
    --lane-netlist)  lane_netlist=$2; mode=netlist; shift 2 ;;
    *)
      echo "usage: scripts/reset_xcheck.sh [--out DIR] [--replace FILE]..." >&2
      echo "       scripts/reset_xcheck.sh --netlist [--out DIR] [--top-database ODB | --top-netlist FILE]" \
        "[--lane-database ODB | --lane-netlist FILE]" >&2
      exit 2 ;;
  esac
done

fail() {
  echo "reset_xcheck: FAIL $*" >&2
  exit 1
}

tools="python3 iverilog vvp"
if [ $mode = rtl ]; then
  tools="$tools yosys"
elif [ -z "$top_netlist" ] || [ -z "$lane_netlist" ]; then
  tools="$tools openroad"
fi
for tool in $tools; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
kit_models=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_model=tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
for file in $kit_models/primitives.v $kit_models/sky130_fd_sc_hd.v $sram_model; do
  [ -f "$file" ] || fail "$file is missing"
done
if [ $mode = netlist ] && [ ${#replacements[@]} -gt 0 ]; then
  fail "--replace applies to the RTL alone"
fi

rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)

#------------------------------------------------------------------------------
# Sources
#------------------------------------------------------------------------------

if [ $mode = rtl ]; then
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
fi

#------------------------------------------------------------------------------
# Modules that Icarus cannot elaborate
#------------------------------------------------------------------------------

# Icarus 13 rejects the loop-indexed struct fields of cfg_log and the enum
# conditional of cfg_seq. Both are elaborated by Yosys and written back as
# Verilog with processes and no optimization, so their registers still start
# unknown. An if statement becomes a ?: operator there, which merges both
# arms on an unknown condition where the source takes the else arm. A case
# statement still falls to its default on an unknown select.
if [ $mode = rtl ]; then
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
  testbench=scripts/reset_xcheck/reset_xcheck_tb.sv
  unit_delay=
fi

#------------------------------------------------------------------------------
# Netlists
#------------------------------------------------------------------------------

if [ $mode = netlist ]; then
  for level in upland_cfg cfg_lane; do
    if [ $level = upland_cfg ]; then
      database=$top_database netlist=$top_netlist
    else
      database=$lane_database netlist=$lane_netlist
    fi
    if [ -n "$netlist" ]; then
      [ -f "$netlist" ] || fail "$netlist is missing"
      cp "$netlist" "$out/$level.v"
      echo "reset_xcheck: $level netlist taken from $netlist"
      continue
    fi
    [ -f "$database" ] || fail "$database is missing, so its netlist cannot be written"
    NETLIST_DB=$database NETLIST_OUT=$out/$level.v \
      openroad -threads 2 -no_init -exit scripts/reset_xcheck/write_netlist.tcl > "$out/netlist_$level.log" 2>&1 \
      || { tail -20 "$out/netlist_$level.log"; fail "openroad could not write the netlist of $database"; }
    [ -s "$out/$level.v" ] || fail "openroad wrote no netlist for $database"
    sed -n 's/^write_netlist:/reset_xcheck:/p' "$out/netlist_$level.log"
    echo "reset_xcheck: $level netlist written from $database ($(sha256sum "$database" | cut -c1-12))"
  done

  # Each lane instance must get its cells from the lane netlist, and no
  # statement other than cells and nets may set a value
  grep -q -E '^module cfg_lane\b' "$out/cfg_lane.v" || fail "the lane netlist has no module cfg_lane"
  grep -q -E '^module upland_cfg\b' "$out/upland_cfg.v" || fail "the top netlist has no module upland_cfg"
  if grep -q -E '^module cfg_lane\b' "$out/upland_cfg.v"; then
    fail "the top netlist defines cfg_lane itself"
  fi
  lanes=$(grep -c -E '^ *cfg_lane +[^ ]+ +\(' "$out/upland_cfg.v" || true)
  [ "$lanes" -eq 4 ] || fail "the top netlist has $lanes cfg_lane instances, expected 4"
  for level in upland_cfg cfg_lane; do
    if grep -q -E '^\s*(initial|always\w*|reg|force)\b' "$out/$level.v"; then
      fail "the $level netlist holds behavioural code (see $out/$level.v)"
    fi
  done
  echo "reset_xcheck: 4 cfg_lane instances bound to the lane netlist"

  # The netlists are flat, so an instance path below dut becomes one escaped
  # name there (u_bank0.u_sram is \u_bank0/u_sram)
  testbench=$out/reset_xcheck_tb.sv
  sed -E 's/dut\.(u_[a-z0-9_]+)\.(u_[a-z]+)\./dut.\\\1\/\2 ./g' scripts/reset_xcheck/reset_xcheck_tb.sv > "$testbench"
  if grep -q -E 'dut\.u_[a-z0-9_]+\.' "$testbench"; then
    fail "a probe of the testbench has no flat name (see $testbench)"
  fi
  probes=$(grep -o -E 'dut\.\\[^ ]+ \.' "$testbench" | wc -l)
  [ "$probes" -gt 0 ] || fail "no probe of the testbench was renamed"
  echo "reset_xcheck: $probes probe paths renamed for the flat netlists"

  # Flops get the kit's unit delay on Q because a flop behind a root gate,
  # whose edge comes a few events later, must still sample the old value
  files=("$out/cfg_lane.v" "$out/upland_cfg.v")
  unit_delay='#1'
fi

#------------------------------------------------------------------------------
# Compile and run
#------------------------------------------------------------------------------

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=$unit_delay -s reset_xcheck_tb -o "$out/sim.vvp" \
  "$kit_models/primitives.v" "$kit_models/sky130_fd_sc_hd.v" "$sram_model" \
  "${files[@]}" "$testbench" > "$out/compile.log" 2>&1 \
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
echo "reset_xcheck: passed on the $mode in ${seconds} s"
