#==============================================================================
# pdn.tcl : cfg_lane rails and met4 supply stripes
#==============================================================================

source flow/cfg_lane/settings.tcl

read_db $build_dir/floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_w [expr {double([$core xMax] - [$core xMin]) / $dbu}]

#------------------------------------------------------------------------------
# Supply nets
#------------------------------------------------------------------------------

add_lane_supplies
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

#------------------------------------------------------------------------------
# Grid
#------------------------------------------------------------------------------

# Power and ground stripes alternate at half the pitch. The pitch is trimmed
# so that the core holds n and a half pitches and the outer power stripes sit
# a quarter pitch from its edges. The grid then maps onto itself when the lane
# is mirrored about its vertical axis, and the even row count does the same
# for the rails under a flip about the horizontal.
set pairs   [expr {int(round($core_w / $stripe_pitch - 0.5))}]
set pitch   [expr {round($core_w / ($pairs + 0.5) / 0.02) * 0.02}]
set offset  [expr {($core_w - $pairs * $pitch) / 2}]
set spacing [expr {$pitch / 2 - $stripe_width}]
puts [format "pdn: %d stripe pairs at %.2f um, first power stripe centred %.2f um into the core" $pairs $pitch $offset]

define_pdn_grid -name lane -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid lane -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer $top_layer -width $stripe_width -pitch $pitch \
    -spacing $spacing -offset $offset -starts_with POWER
add_pdn_connect -grid lane -layers [list met1 $top_layer]

pdngen

#------------------------------------------------------------------------------
# Checks
#------------------------------------------------------------------------------

check_power_grid -net $power_net
check_power_grid -net $ground_net

write_db $build_dir/pdn.odb
