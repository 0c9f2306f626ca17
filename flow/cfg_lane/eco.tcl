#==============================================================================
# eco.tcl : cfg_lane timing repair on the routed database
#==============================================================================

source flow/cfg_lane/back_settings.tcl

read_stage route {slow fast}
set start [clock seconds]

# LANE_ECO=0 passes the routed database on untouched, for a run that stops
# ahead of the repair.
if {![setting LANE_ECO 1]} {
    puts "eco: skipped by LANE_ECO=0, the routed database is passed on unchanged"
    write_db $build_dir/eco.odb
    exit
}
file mkdir $build_dir/reports
set_routing_layers -signal $signal_layers -clock $clock_layers

# Extracted parasitics
kit_extract $build_dir/eco_parasitics/before {slow fast} $build_dir/route.odb
report_slacks eco_before {slow fast}

# A routed lane without violations is passed on unchanged.
set setup_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold_slack  [expr {min([sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]], \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]])}]
if {$setup_slack >= 0 && $hold_slack >= 0} {
    puts "eco: no violations, the routed database is passed on unchanged"
    write_db $build_dir/eco.odb
    exit
}

#------------------------------------------------------------------------------
# Repair
#------------------------------------------------------------------------------

# Unchanged cells are locked, so that only new and resized cells move.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

set before [instance_names]
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin_ns
repair_timing -hold -hold_margin $hold_margin_ns
set added [adopt_new_cells $before]
global_connect
pad_replicas $::detail_pad_sites
set_placement_padding -masters $::kit_tie_cell -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Nets whose pins changed or moved lose their wires and are routed again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_iterations 30 -allow_congestion
puts "eco: $added new cells, [dict size $touched] nets rerouted"

# A repair's detailed route reconnects the nets that it touched. Markers
# that the main route left are not its work, and iterating on them could
# take as long as the main route.
set repair_iterations [setting LANE_REPAIR_ITERATIONS 8]
set_thread_count $route_threads
detailed_route -output_drc $build_dir/reports/eco_drc.rpt \
    -droute_end_iter $repair_iterations -verbose 1

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

# The database is written ahead of extraction, which drops the router's
# patches.
write_db $build_dir/eco.odb
kit_extract $build_dir/eco_parasitics/after {slow fast}
report_cells eco
report_slacks eco {slow fast}
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 > $build_dir/reports/eco_setup.txt
puts "eco: [expr {[clock seconds] - $start}] s"
