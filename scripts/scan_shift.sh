#!/usr/bin/env bash
#==============================================================================
# scan_shift.sh : scan shift simulation of the placed lane
#==============================================================================

set -euo pipefail
export TMPDIR=/tmp

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=build/verif/scan_shift
database=build/cfg_lane/placed.odb
netlist=
while [ $# -gt 0 ]; do
  case $1 in
    --out)      out=$2; shift 2 ;;
    --database) database=$2; shift 2 ;;
    --netlist)  netlist=$2; shift 2 ;;
    *)          echo "usage: scripts/scan_shift.sh [--out DIR] [--database ODB | --netlist FILE]" >&2; exit 2 ;;
  esac
done

fail() {
  echo "scan_shift: FAIL $*" >&2
  exit 1
}

for tool in python3 openroad iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
kit_models=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in $kit_models/primitives.v $kit_models/sky130_fd_sc_hd.v; do
  [ -f "$file" ] || fail "$file is missing"
done

rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)

#------------------------------------------------------------------------------
# Netlist
#------------------------------------------------------------------------------

if [ -z "$netlist" ]; then
  [ -f "$database" ] || fail "$database is missing (make lane-place builds it)"
  netlist=$out/cfg_lane.v
  cat > "$out/write_netlist.tcl" <<EOF
read_db $database
write_verilog $netlist
EOF
  openroad -threads 3 -no_init -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
    || { tail -20 "$out/write_netlist.log"; fail "openroad could not write the netlist"; }
  echo "scan_shift: netlist of $database written to $netlist"
fi
[ -f "$netlist" ] || fail "$netlist is missing"

lengths=$(python3 scripts/scan_shift/chain_lengths.py "$netlist") || fail "no chain lengths from $netlist"
echo "scan_shift: expected lengths" $lengths

#------------------------------------------------------------------------------
# Compile and run
#------------------------------------------------------------------------------

# Flops get the kit's unit delay on Q, so that a flop behind a clock gate,
# whose edge comes a few events later, still samples the old value of its
# neighbour.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o "$out/sim.vvp" \
  "$kit_models/primitives.v" "$kit_models/sky130_fd_sc_hd.v" "$netlist" \
  scripts/scan_shift/scan_shift_tb.sv > "$out/compile.log" 2>&1 \
  || { tail -20 "$out/compile.log"; fail "iverilog could not compile the netlist (see $out/compile.log)"; }
if grep -q -i -E 'sorry|error|warning' "$out/compile.log"; then
  head -20 "$out/compile.log"
  fail "iverilog reported a problem (see $out/compile.log)"
fi

status=0
# shellcheck disable=SC2086
vvp -n "$out/sim.vvp" $lengths > "$out/sim.log" 2>&1 || status=$?
grep '^scan_shift:' "$out/sim.log" || true
seconds=$(( $(date +%s) - start ))

if [ $status -ne 0 ] || ! grep -q '^scan_shift: PASS$' "$out/sim.log"; then
  fail "a chain did not shift its pattern through in exactly its length, ${seconds} s (see $out/sim.log)"
fi
echo "scan_shift: passed in ${seconds} s"
