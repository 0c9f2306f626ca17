#==============================================================================
# global_route.tcl : cfg_lane global routing and timing repair
#==============================================================================

source flow/cfg_lane/back_settings.tcl

read_stage cts {slow fast}
set start [clock seconds]
file mkdir $build_dir/reports

#------------------------------------------------------------------------------
# Global routing
#------------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers

# The east and west margins between the die and the core hold no pin. Wires
# routed there lay outside the abstract written from this database, against
# which the top is placed and routed before the lane is routed (run L5: the
# routed lane's abstract obstructed from 0.525 um of its west edge, the
# early one from 11.5 um), so they are blocked on every routing layer.
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
foreach name {met1 met2 met3 met4} {
    set layer [[ord::get_db_tech] findLayer $name]
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$core xMin] [$die yMax]
    odb::dbObstruction_create $block $layer [$core xMax] [$die yMin] [$die xMax] [$die yMax]
}

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_iterations 30 -verbose -allow_congestion \
    -congestion_report_file $build_dir/reports/congestion.rpt

estimate_parasitics -global_routing
report_slacks global_route {slow fast}
report_checks -path_delay max -scenes slow -group_path_count 10 -unique_paths_to_endpoint \
    -fields {slew capacitance fanout} -digits 3 > $build_dir/reports/global_route_setup.txt

#------------------------------------------------------------------------------
# Repair on routed wire lengths
#------------------------------------------------------------------------------

# Voter nets run over a stripe height of wire, which the placement estimate
# undercounts, so slew and timing are repaired again on the global routes.
# Legalizing the repair's new cells moves them, so the repair runs again on
# the rerouted nets.
set before [instance_names]
global_route -start_incremental
repair_design
legalize
global_route -end_incremental -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
for {set round 1} {$round <= 2} {incr round} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin_ns
    repair_timing -hold -hold_margin $hold_margin_ns
    puts "global_route: round $round, [adopt_new_cells $before] cells from repair"
    set before [instance_names]
    global_connect
    legalize
    global_route -end_incremental -congestion_iterations 30 -allow_congestion \
        -congestion_report_file $build_dir/reports/congestion_repaired.rpt
    estimate_parasitics -global_routing
    report_slacks global_route_round_$round {slow fast}
}

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

# Antennas are repaired after detailed routing. Diodes inserted here need an
# incremental global route without overflow, which failed on the lane with
# GRT-0232 after 185 diodes in run L4.
estimate_parasitics -global_routing
report_cells global_route
report_slacks global_route {slow fast}
report_checks -path_delay max -scenes slow -group_path_count 5 \
    -fields {slew capacitance fanout} -digits 3 > $build_dir/reports/global_route_repaired.txt
puts "global_route: [expr {[clock seconds] - $start}] s"

#------------------------------------------------------------------------------
# Database
#------------------------------------------------------------------------------

write_db $build_dir/global_route.odb
write_guides $build_dir/global_route.guide
