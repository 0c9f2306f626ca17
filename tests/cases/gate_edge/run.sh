#!/usr/bin/env bash
#==============================================================================
# run.sh : root clock gate edges in Verilator and Icarus
#==============================================================================

set -euo pipefail
export TMPDIR=/tmp

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

lane_database=${1:-build/cfg_lane/final.odb}
out=${2:-build/gate_edge}
kit_models=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
bench=tests/cases/gate_edge/gate_edge_tb.sv

fail() {
  echo "gate_edge: FAIL $*"
  exit 1
}

for tool in openroad verilator iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -f "$lane_database" ] || fail "$lane_database is missing"
rm -rf "$out"
mkdir -p "$out"

NETLIST_DB=$lane_database NETLIST_OUT=$out/cfg_lane.v \
  openroad -threads 2 -no_init -exit scripts/lookup_bound/write_netlist.tcl > "$out/netlist.log" 2>&1 \
  || fail "openroad could not write the lane netlist (see $out/netlist.log)"
sources=("$kit_models/primitives.v" "$kit_models/sky130_fd_sc_hd.v" "$out/cfg_lane.v" "$bench")
flop_models=scripts/idle_activity/flop_models.v
[ -f "$flop_models" ] || fail "$flop_models is missing"

# Icarus with 1 ps on every flop output, as in the idle power and idle
# activity checks
for input in good bad; do
  iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0.001 -DGATE_EDGE_LANE \
    -Pgate_edge_tb.LANE_CLOCK_DELAY_PS=$([ $input = bad ] && echo 1000 || echo 0) -s gate_edge_tb \
    -o "$out/icarus_$input.vvp" "${sources[@]}" > "$out/icarus_${input}_build.log" 2>&1 \
    || fail "iverilog could not compile the $input bench (see $out/icarus_${input}_build.log)"
done

# Verilator at zero delay with the idle activity check's flop models, and
# once with the kit's own UDP flops, which is shown and not judged
build_verilator() {
  local name=$1 delay=$2
  shift 2
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module gate_edge_tb -DFUNCTIONAL \
    -DUNIT_DELAY= -DGATE_EDGE_LANE -GLANE_CLOCK_DELAY_PS=$delay --x-initial unique --x-assign unique \
    -Mdir "$out/$name" "$@" "${sources[@]}" > "$out/${name}_build.log" 2>&1 \
    || fail "Verilator could not build the bench $name (see $out/${name}_build.log)"
}
build_verilator verilator_good 0 "$flop_models"
build_verilator verilator_bad 1000 "$flop_models"
build_verilator verilator_kit_udp 0
for primitive in 'dff$P' 'dff$PR' 'dff$PS'; do
  grep -q -F "Duplicate declaration of primitive: 'sky130_fd_sc_hd__udp_$primitive'" "$out/verilator_good_build.log" \
    || fail "Verilator did not replace the kit's udp_$primitive with $flop_models"
done

for input in good bad; do
  (cd "$out" && vvp -n icarus_$input.vvp) > "$out/icarus_$input.log" 2>&1 || fail "the Icarus run of the $input input crashed"
done
for name in verilator_good verilator_bad verilator_kit_udp; do
  "$out/$name/Vgate_edge_tb" +verilator+rand+reset+2 > "$out/$name.log" 2>&1 || fail "the Verilator run $name crashed"
done

# Both simulators must give the circuit's edges on the good input and
# miss them on the bad one.
verdict=PASS
for run in icarus_good verilator_good icarus_bad verilator_bad verilator_kit_udp; do
  grep -E '^GATE_EDGE (edge [4-6]|edge (9|12)|[lS]|PASS|FAIL)' "$out/$run.log" | sed "s/^GATE_EDGE/gate_edge: $run/"
done
for run in icarus_good verilator_good; do
  grep -q '^GATE_EDGE PASS$' "$out/$run.log" || { echo "gate_edge: $run missed the edges of the good input"; verdict=FAIL; }
done
for run in icarus_bad verilator_bad; do
  grep -q '^GATE_EDGE FAIL$' "$out/$run.log" || { echo "gate_edge: $run passed the bad input"; verdict=FAIL; }
done
echo "gate_edge: Verilator with the kit's UDP flops $(grep -E '^GATE_EDGE (PASS|FAIL)$' "$out/verilator_kit_udp.log" \
  | cut -d' ' -f2) (not judged)"
echo "gate_edge: $verdict"
[ $verdict = PASS ]
