#==============================================================================
# global_route.tcl : global routing and antenna repair of the top
#==============================================================================

source flow/upland_cfg/setup.tcl

set sdc_file [setting TOP_SDC constraints/upland_cfg.sdc]
set lane_views [setting TOP_LANE_VIEWS $views_dir]
set report_dir $build_dir/global_route
file mkdir $report_dir
set start [clock seconds]

read_db [setting TOP_INPUT $build_dir/cts.odb]

set corners {slow ss_100C_1v60 fast ff_n40C_1v95}
define_corners {*}[dict keys $corners]
dict for {scene name} $corners {
    read_liberty -corner $scene [dict get $corner_lib $name]
    read_liberty -corner $scene $views_dir/${sram_master}_flow.lib
    read_liberty -corner $scene $lane_views/${lane_master}_$name.lib
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
kit_wire_rc
set_dont_use $kit_dont_use

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc report_slacks {stage} {
    foreach scene {slow fast} {
        set handle [sta::find_scene $scene]
        puts [format "%s: %-4s setup WNS %7.3f TNS %9.3f ns, hold WNS %7.3f TNS %9.3f ns" $stage $scene \
            [sta::time_sta_ui [sta::worst_slack_scene $handle max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $handle min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle min]]]
    }
}

#------------------------------------------------------------------------------
# Global routing
#------------------------------------------------------------------------------

# With met1 at 0.15, detailed routing stalled at 10,000 markers, most of
# them met1 shorts. With met1 at 0.5 and met2 at 0.3, the edge bands full
# of quadrant port buffers overflowed. These lie between.
set_routing_layers -signal met1-met5 -clock met3-met5
foreach {layer adjustment} [setting TOP_GRT_ADJUSTMENTS {met1 0.3 met2 0.15 met3 0.1 met4 0.05 met5 0.0}] {
    set_global_routing_layer_adjustment $layer $adjustment
}
file delete $report_dir/congestion.rpt
global_route -congestion_iterations [setting TOP_GRT_ITERATIONS 30] -allow_congestion -verbose \
    -congestion_report_file $report_dir/congestion.rpt

# Overflow inside the spines is counted apart from the rest of the die.
set upper_left [[$block findInst u_bank0/u_sram] getBBox]
set upper_right [[$block findInst u_bank1/u_sram] getBBox]
set lower_left [[$block findInst u_bank2/u_sram] getBBox]
set spine_x0 [expr {double([$upper_left xMax]) / $dbu}]
set spine_x1 [expr {double([$upper_right xMin]) / $dbu}]
set spine_y0 [expr {double([$lower_left yMin]) / $dbu}]
set spine_y1 [expr {double([$upper_left yMax]) / $dbu}]
set spine_markers 0
set all_markers 0
if {[file exists $report_dir/congestion.rpt]} {
    set handle [open $report_dir/congestion.rpt]
    foreach line [split [read $handle] \n] {
        if {![regexp {\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x0 y0 x1 y1]} continue
        incr all_markers
        set x [expr {($x0 + $x1) / 2.0}]
        set y [expr {($y0 + $y1) / 2.0}]
        if {$x > $spine_x0 && $x < $spine_x1 && $y > $spine_y0 && $y < $spine_y1} { incr spine_markers }
    }
    close $handle
}
puts [format "global_route: %d congested gcells, %d of them in the spines (x %.1f to %.1f um)" \
    $all_markers $spine_markers $spine_x0 $spine_x1]

estimate_parasitics -global_routing
report_slacks global_route

#------------------------------------------------------------------------------
# Antennas
#------------------------------------------------------------------------------

# The ratio margin leaves room for the detours of detailed routing. On a
# congested route each repair round reroutes for many minutes, so a run can
# leave the repair to the routed database (TOP_GRT_ANTENNA_ITERATIONS=0).
set antenna_iterations [setting TOP_GRT_ANTENNA_ITERATIONS 5]
set_placement_padding -masters $kit_tie_cell -left 1 -right 1
if {$antenna_iterations > 0} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations $antenna_iterations -ratio_margin 30
}
global_connect

# Diodes landed beside tie cells inside their padding, so the cells are
# legalized again before the check.
detailed_placement
check_placement -verbose
set antennas [check_antennas -report_file $report_dir/antenna.rpt]
puts "global_route: $antennas antenna violations left after repair"

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_slacks global_route
foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -digits 3 > $report_dir/setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 5 -digits 3 > $report_dir/hold_$scene.rpt
}
set diodes 0
foreach inst [$block getInsts] {
    if {[string match *diode* [[$inst getMaster] getName]]} { incr diodes }
}
puts "global_route: $diodes antenna diodes"
puts "global_route: [expr {[clock seconds] - $start}] s"

write_guides $build_dir/global_route.guide
stage_done global_route [setting TOP_OUTPUT $build_dir/global_route.odb]
