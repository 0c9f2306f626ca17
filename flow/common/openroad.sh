#!/usr/bin/env bash
#==============================================================================
# openroad.sh : OpenROAD in a fixed environment
#==============================================================================

# The top's placement from the same database, views and scripts differed
# when only the process environment differed: one variable of 62 characters
# more changed the first residual of the initial placement (0.00001173 to
# 0.00001304) and the placed DEF, while two runs in the same environment gave
# the same file. OpenROAD's result depends on the size of its environment,
# which a shell, make's flags, HOME and the folder of the clone all change,
# so a route did not repeat from one run to the next. Every stage therefore
# runs with the same variables: a fixed PATH and TMPDIR, the kit's and the
# flow's locations, and the flow's own settings, sorted.
#
# Usage: flow/common/openroad.sh [openroad arguments]

set -euo pipefail

openroad=$(command -v openroad) || { echo "openroad.sh: openroad is not on PATH" >&2; exit 1; }
tool_dir=$(dirname "$openroad")

keep=("PATH=$tool_dir:/usr/local/bin:/usr/bin:/bin" "TMPDIR=/tmp")
for name in PDK_ROOT FLOW_HOME PYTHON_EXE; do
  if [ -n "${!name:-}" ]; then
    keep+=("$name=${!name}")
  fi
done
while IFS= read -r name; do
  keep+=("$name=${!name}")
done < <(compgen -e | grep -E '^(TOP|LANE|FLAT|BUDGET|SYNTH|EXTRACT|MARGIN|NETLIST|IDLE|CONGESTION|SCAN|HOTSPOT|AREA|SRAM|HANDOFF|SEPARATION)_' | LC_ALL=C sort)

exec env -i "${keep[@]}" "$openroad" "$@"
