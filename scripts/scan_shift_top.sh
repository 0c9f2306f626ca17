#!/usr/bin/env bash
#==============================================================================
# scan_shift_top.sh : scan shift through every chain of the top
#==============================================================================

set -euo pipefail
export TMPDIR=/tmp

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=build/scan_top/run
top_database=build/upland_cfg/final.odb
lane_database=build/cfg_lane/final.odb
top_netlist=
lane_netlist=
while [ $# -gt 0 ]; do
  case $1 in
    --out)           out=$2; shift 2 ;;
    --top-database)  top_database=$2; shift 2 ;;
    --lane-database) lane_database=$2; shift 2 ;;
    --top-netlist)   top_netlist=$2; shift 2 ;;
    --lane-netlist)  lane_netlist=$2; shift 2 ;;
    *)               echo "usage: scripts/scan_shift_top.sh [--out DIR] [--top-database ODB] [--lane-database ODB]" \
                       "[--top-netlist FILE] [--lane-netlist FILE]" >&2; exit 2 ;;
  esac
done

threads=2

fail() {
  echo "scan_shift_top: FAIL $*" >&2
  exit 1
}
trap 'fail "command at line $LINENO stopped the script"' ERR

for tool in python3 openroad iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
kit_models=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_model=tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
for file in $kit_models/primitives.v $kit_models/sky130_fd_sc_hd.v $sram_model \
    scripts/lookup_bound/write_netlist.tcl scripts/scan_shift_top/chain_trace.py scripts/scan_shift_top/scan_shift_top_tb.sv; do
  [ -f "$file" ] || fail "$file is missing"
done

rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)

#------------------------------------------------------------------------------
# Netlists
#------------------------------------------------------------------------------

for level in upland_cfg cfg_lane; do
  if [ $level = upland_cfg ]; then
    database=$top_database netlist=$top_netlist
  else
    database=$lane_database netlist=$lane_netlist
  fi
  if [ -n "$netlist" ]; then
    [ -f "$netlist" ] || fail "$netlist is missing"
    cp "$netlist" "$out/$level.v"
    echo "scan_shift_top: $level netlist taken from $netlist"
    continue
  fi
  [ -f "$database" ] || fail "$database is missing, so its netlist cannot be written"
  NETLIST_DB=$database NETLIST_OUT=$out/$level.v \
    openroad -threads $threads -no_init -exit scripts/lookup_bound/write_netlist.tcl > "$out/netlist_$level.log" 2>&1 \
    || { tail -20 "$out/netlist_$level.log"; fail "openroad could not write the netlist of $database"; }
  [ -s "$out/$level.v" ] || fail "openroad wrote no netlist for $database"
  echo "scan_shift_top: $level netlist written from $database ($(sha256sum "$database" | cut -c1-12))"
done

#------------------------------------------------------------------------------
# Chain lengths from the netlists
#------------------------------------------------------------------------------

# A fault in the trace is held until the simulation has measured every
# chain, so that one report shows both.
trace_status=0
plusargs=$(python3 scripts/scan_shift_top/chain_trace.py --top "$out/upland_cfg.v" --lane "$out/cfg_lane.v" \
  2> "$out/trace.log") || trace_status=$?
cat "$out/trace.log"
[ -n "$plusargs" ] || fail "the trace gave no chain lengths (see $out/trace.log)"
echo "$plusargs" > "$out/plusargs.txt"

#------------------------------------------------------------------------------
# Netlist bench
#------------------------------------------------------------------------------

# Icarus keeps unknown values, which a two-state simulator cannot show. Flops
# get the kit's unit delay on Q because a flop behind a clock gate, whose
# edge comes a few events later, must still sample the old value of its
# neighbour. Verilator at zero delay lets such flops take the new value.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_top_tb -o "$out/sim.vvp" \
  $kit_models/primitives.v $kit_models/sky130_fd_sc_hd.v $sram_model \
  "$out/cfg_lane.v" "$out/upland_cfg.v" scripts/scan_shift_top/scan_shift_top_tb.sv \
  > "$out/compile.log" 2>&1 \
  || { tail -20 "$out/compile.log"; fail "iverilog could not compile the netlists (see $out/compile.log)"; }
if grep -q -i -E 'sorry|error|warning' "$out/compile.log"; then
  head -20 "$out/compile.log"
  fail "iverilog reported a problem (see $out/compile.log)"
fi

#------------------------------------------------------------------------------
# Shift
#------------------------------------------------------------------------------

sim_status=0
# shellcheck disable=SC2086
vvp -n "$out/sim.vvp" $plusargs > "$out/sim.log" 2>&1 || sim_status=$?
grep '^scan_shift_top:' "$out/sim.log" || true
seconds=$(( $(date +%s) - start ))

# The macros' inputs come from the chains in shift, so the SRAM model may
# see a write and a read of one row together. That is reported and allowed,
# and any other message of the simulation fails the check.
conflict='write and read of row [0-9]+ in one cycle'
allowed="^scan_shift_top:|$conflict|^ +Time: [0-9]+ +Scope: [^ ]+/u_sram$|: \\\$finish called at"
conflicts=$(grep -c -E "$conflict" "$out/sim.log" || true)
others=$(grep -v -E "$allowed" "$out/sim.log" | grep -c . || true)
echo "scan_shift_top: $conflicts SRAM read and write conflicts in shift (allowed), $others other messages"

if [ $sim_status -ne 0 ] || ! grep -q '^scan_shift_top: PASS$' "$out/sim.log"; then
  fail "a chain did not return its pattern after exactly its netlist length, ${seconds} s (see $out/sim.log)"
fi
if [ "$others" -ne 0 ]; then
  grep -v -E "$allowed" "$out/sim.log" | head -5
  fail "the simulation printed $others unexpected messages (see $out/sim.log)"
fi
if [ $trace_status -ne 0 ]; then
  fail "the netlist trace found a fault, ${seconds} s (see $out/trace.log)"
fi
echo "scan_shift_top: PASS, 21 chains in ${seconds} s"
