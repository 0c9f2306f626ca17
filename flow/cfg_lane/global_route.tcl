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
# early one from 11.5 um), so they are blocked on every routing layer. Each
# blockage stops one spacing short of the core, since wires at the core's
# edge were otherwise too close to it (run L6: 34 spacing markers).
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
foreach name {met1 met2 met3 met4} {
    set layer [[ord::get_db_tech] findLayer $name]
    set spacing [$layer getSpacing]
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [expr {[$core xMin] - $spacing}] [$die yMax]
    odb::dbObstruction_create $block $layer [expr {[$core xMax] + $spacing}] [$die yMin] [$die xMax] [$die yMax]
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
# the rerouted nets. The estimate also reads below the extracted wires: run
# L6 met every limit here and had 2,167 pins over the slew limit once
# extracted, so slew and capacitance are repaired with a margin.
set before [instance_names]
global_route -start_incremental -allow_congestion
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
puts "global_route: [adopt_new_cells $before] cells from repair_design"
set before [instance_names]
global_connect
legalize
global_route -end_incremental -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing

for {set round 1} {$round <= 2} {incr round} {
    global_route -start_incremental -allow_congestion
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
# Antennas
#------------------------------------------------------------------------------

# Jumpers and diodes can go in on the global routes, so that detailed
# routing starts without antenna violations. The lane leaves this off
# (LANE_GRT_ANTENNA_ITERATIONS=0) and repairs antennas in its finish stage:
# at 50%, 105 jumpers and 697 diodes for 399 nets left the incremental route
# after legalization with GRT-0232 (run L7), as 185 diodes did in run L4.
# Diodes may go on the ports' own nets, which repair must otherwise leave
# alone (ODB-0373 on ctl_hold).
if {$grt_antenna_iterations > 0} {
    set kept {}
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            lappend kept $net
            $net setDoNotTouch 0
        }
    }
    set before [instance_names]
    repair_antennas $diode_cell -iterations $grt_antenna_iterations -ratio_margin $antenna_margin_pct
    foreach net $kept { $net setDoNotTouch 1 }
    global_route -start_incremental -allow_congestion
    puts "global_route: [adopt_by_region $before] antenna diodes"
    global_connect
    legalize
    global_route -end_incremental -congestion_iterations 30 -allow_congestion
}

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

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

# The DEF lists every object by name, whatever order the database holds,
# and the flags that DEF does not carry go beside it. The route read them
# in run L13, and reads the database again since run R4.
write_def $build_dir/global_route.def
set kept {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} { lappend kept "\[\$block findNet {[$net getName]}\] setDoNotTouch 1" }
}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} { lappend kept "\[\$block findInst {[$inst getName]}\] setDoNotTouch 1" }
}
set keep [open $build_dir/global_route_keep.tcl w]
puts $keep [join [lsort $kept] \n]
close $keep
