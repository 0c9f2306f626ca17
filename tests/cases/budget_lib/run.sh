#!/usr/bin/env bash
#==============================================================================
# run.sh : budget Liberty of the lane in OpenSTA, good and perturbed
#==============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

usage="usage: run.sh IMPLEMENTATION_DIR BUDGET_DIR WORK_DIR [bad]"
implementation=${1:?$usage}
budget=${2:?$usage}
work=${3:?$usage}
only=${4:-all}
corners="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"
sta_run="sta -no_init -exit -threads 1"
mkdir -p "$work"
status=0

# $1 implementation Liberty, $2 budget Liberty, $3 log; status of check.tcl
run_check() {
  BUDGET_IMPLEMENTATION_LIB=$1 BUDGET_LIB=$2 $sta_run tests/cases/budget_lib/check.tcl > "$3" 2>&1
}

for corner in $corners; do
  for file in "$implementation/cfg_lane_$corner.lib" "$budget/cfg_lane_budget_$corner.lib"; do
    test -s "$file" || { echo "check_budget_lib: $file is missing"; exit 1; }
  done
done

#------------------------------------------------------------------------------
# Every corner as written
#------------------------------------------------------------------------------

if [ "$only" != bad ]; then
  for corner in $corners; do
    source_lib=$implementation/cfg_lane_$corner.lib
    budget_lib=$budget/cfg_lane_budget_$corner.lib

    # Pins, directions, buses, capacitances and clock
    BUDGET_PINS_LIB=$source_lib $sta_run tests/cases/budget_lib/pins.tcl 2>&1 | grep '^pin ' > "$work/pins_$corner.txt"
    BUDGET_PINS_LIB=$budget_lib $sta_run tests/cases/budget_lib/pins.tcl 2>&1 | grep '^pin ' > "$work/budget_pins_$corner.txt"
    count=$(wc -l < "$work/pins_$corner.txt")
    if [ "$count" -eq 0 ]; then
      echo "check_budget_lib: $corner: no pins read from $source_lib"
      status=1
    elif ! diff "$work/pins_$corner.txt" "$work/budget_pins_$corner.txt" > "$work/pins_$corner.diff"; then
      head -10 "$work/pins_$corner.diff"
      echo "check_budget_lib: $corner: the pins differ from the implementation"
      status=1
    else
      echo "check_budget_lib: $corner: $count pins and buses match the implementation"
    fi

    # Budget edges
    if run_check "$source_lib" "$budget_lib" "$work/check_$corner.log"; then
      grep -E '^check: (clock|every)' "$work/check_$corner.log" | sed "s/^check:/check_budget_lib: $corner:/"
    else
      grep -E '^check: .*(FAIL|failed)|^Error' "$work/check_$corner.log" | head -20
      echo "check_budget_lib: $corner: the budget Liberty failed its check"
      status=1
    fi
  done
fi

#------------------------------------------------------------------------------
# One value perturbed
#------------------------------------------------------------------------------

# The setup constraint of in_valid at the slow corner is raised by the setup
# uncertainty, as if it were counted twice. The check must fail on it.
corner=ss_100C_1v60
bad_lib=$work/cfg_lane_budget_${corner}_bad.lib
awk '
  /pin \("in_valid"\)/ { pin = 1 }
  pin && /timing_type : setup_rising;/ { setup = 1 }
  setup && !done && /values \("/ {
    match($0, /-?[0-9]+\.[0-9]+/)
    value = substr($0, RSTART, RLENGTH)
    $0 = substr($0, 1, RSTART - 1) sprintf("%.5f", value + 0.4) substr($0, RSTART + RLENGTH)
    done = 1
  }
  { print }
  END { if (!done) exit 1 }' "$budget/cfg_lane_budget_$corner.lib" > "$bad_lib" \
  || { echo "check_budget_lib: no setup constraint of in_valid to perturb"; exit 1; }
changed=$(diff "$budget/cfg_lane_budget_$corner.lib" "$bad_lib" | grep -c '^>')
if [ "$changed" -ne 1 ]; then
  echo "check_budget_lib: the perturbed Liberty differs in $changed lines, not one"
  exit 1
fi
if run_check "$implementation/cfg_lane_$corner.lib" "$bad_lib" "$work/check_bad.log"; then
  echo "check_budget_lib: the perturbed Liberty passed"
  status=1
elif [ "$(grep -cE '^check: (propagated|ideal) in_valid at budget +max slack +-0\.4000 ns, expected +0\.0000  FAIL$' "$work/check_bad.log")" = 2 ]; then
  grep -E '^check: .*FAIL' "$work/check_bad.log"
  echo "check_budget_lib: the perturbed Liberty failed, as it must"
else
  tail -5 "$work/check_bad.log"
  echo "check_budget_lib: the perturbed Liberty failed, but not at in_valid setup"
  status=1
fi

exit $status
