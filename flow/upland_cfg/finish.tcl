#==============================================================================
# finish.tcl : antenna closure, fill and final database of the top
#==============================================================================

source flow/upland_cfg/setup.tcl

set sdc_file [setting TOP_SDC constraints/upland_cfg.sdc]
set lane_views [setting TOP_LANE_VIEWS $views_dir]
set report_dir $build_dir/finish
file mkdir $report_dir
set start [clock seconds]

read_db [setting TOP_INPUT $build_dir/route.odb]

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
set_routing_layers -signal met1-met5 -clock met3-met5

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

#------------------------------------------------------------------------------
# Antennas
#------------------------------------------------------------------------------

# A round of repair costs another detailed route, which redoes only the
# nets that it touched.
set violations [check_antennas -report_file $report_dir/antenna_route.rpt]
puts "finish: $violations antenna violations after detailed routing"
# The router can stop a round with DRT-1231 on a pin whose net the repair
# did not touch (u_ring.reply_rdata[4] RESET_B in run R4). That net's wires
# are taken up, and the round is routed again.
proc route_round {round} {
    global block report_dir
    set log $report_dir/route_round$round.log
    for {set attempt 1} {$attempt <= 8} {incr attempt} {
        set command [list detailed_route -output_drc $report_dir/drc_round$round.rpt -droute_end_iter 64 -verbose 1]
        if {![catch {tee -file $log $command} message]} return
        set source [open $log]
        set text [read $source]
        close $source
        if {![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $text -> inst_name pin_name]} {
            error "finish: detailed route of round $round failed: $message"
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { error "finish: $inst_name of DRT-1231 not found" }
        set net [[$inst findITerm $pin_name] getNet]
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        puts "finish: round $round, $inst_name/$pin_name had no access point, net [$net getName] routed again"
    }
    error "finish: round $round still stopped with DRT-1231 after 8 attempts"
}

set rounds [setting TOP_ANTENNA_ROUNDS 2]
set round 0
while {$violations && $round < $rounds} {
    incr round
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    global_connect
    route_round $round
    set violations [check_antennas -report_file $report_dir/antenna_round$round.rpt]
    puts "finish: $violations antenna violations after repair round $round"
}

#------------------------------------------------------------------------------
# Fill
#------------------------------------------------------------------------------

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

#------------------------------------------------------------------------------
# Database
#------------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
set output [setting TOP_OUTPUT $build_dir/final.odb]
write_def [file rootname $output].def
write_verilog [file rootname $output].v
stage_done finish $output

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

# The kit's extraction rules of each corner, near sign-off's extraction but
# not equal to it.
kit_extract $build_dir/parasitics {slow fast}
foreach scene {slow fast} {
    set handle [sta::find_scene $scene]
    puts [format "finish: %-4s setup WNS %7.3f TNS %9.3f ns, hold WNS %7.3f TNS %9.3f ns" $scene \
        [sta::time_sta_ui [sta::worst_slack_scene $handle max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $handle min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle min]]]
    report_checks -path_delay max -scenes $scene -group_path_count 5 -digits 3 > $report_dir/setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 5 -digits 3 > $report_dir/hold_$scene.rpt
}
report_clock_skew -setup > $report_dir/skew.rpt
report_clock_skew -hold >> $report_dir/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

set cells 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || $name eq $kit_tap_cell || [string match *__fill_* $name]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
puts [format "finish: %d cells without taps and fill, %.0f um2" $cells $area]
puts "finish: [expr {[clock seconds] - $start}] s"
