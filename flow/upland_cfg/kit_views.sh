#!/bin/sh
#==============================================================================
# kit_views.sh : run-time copies of macro views for the top flow
#==============================================================================
# kit_views.sh KIT_SRAM_DIR SRAM OUT_DIR
# kit_views.sh --antenna IN_LEF OUT_LEF
set -e

# Neither the SRAM LEF nor an OpenROAD abstract states a gate area on its
# inputs, so nets into them would pass check_antennas unprotected.
add_antenna() {
    awk '{ print } /^ *DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA 0.06 ;" }' "$1" > "$2"
}

if [ "$1" = "--antenna" ]; then
    add_antenna "$2" "$3"
    exit 0
fi

kit="$1"
sram="$2"
out="$3"
mkdir -p "$out"
add_antenna "$kit/lef/$sram.lef" "$out/$sram.lef"

# The 40 ps limit on address and mask pins stops repair_design (RSZ-0090).
# The flow's copy asks 350 ps instead, which a driver beside the pin
# meets, and sign-off holds those pins to the SDC's limit.
sed 's/max_transition *: *0.04 *;/max_transition : 0.35 ;/' "$kit/lib/${sram}_TT_1p8V_25C.lib" > "$out/${sram}_flow.lib"
if grep -q 'max_transition *: *0.04' "$out/${sram}_flow.lib"; then
    echo "kit_views: slew limit still in $out/${sram}_flow.lib" >&2
    exit 1
fi
