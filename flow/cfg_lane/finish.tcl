#==============================================================================
# finish.tcl : cfg_lane antenna closure, fill and final database
#==============================================================================

source flow/cfg_lane/back_settings.tcl

read_stage eco {slow fast}
set start [clock seconds]
file mkdir $build_dir/reports
set_routing_layers -signal $signal_layers -clock $clock_layers

# A repair's detailed route reconnects the nets that it touched. Markers
# that the main route left are not its work, and iterating on them could
# take as long as the main route.
set repair_iterations [setting LANE_REPAIR_ITERATIONS 8]

#------------------------------------------------------------------------------
# Antennas
#------------------------------------------------------------------------------

# Diodes may go on the ports' own nets, which repair must otherwise leave
# alone.
set kept {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
        lappend kept $net
        $net setDoNotTouch 0
    }
}

set violations [check_antennas -report_file $build_dir/reports/antenna_route.rpt]
set round 0

# Each round of repair needs another detailed route, which only redoes the
# nets that it touched.
while {$violations && $round < $antenna_rounds} {
    incr round
    set before [instance_names]
    repair_antennas $diode_cell -ratio_margin $antenna_margin_pct -diode_only
    puts "finish: round $round, [adopt_by_region $before] diodes for $violations nets"
    global_connect
    set_thread_count $route_threads
    detailed_route -output_drc $build_dir/reports/finish_drc.rpt \
        -droute_end_iter $repair_iterations -verbose 1
    set violations [check_antennas -report_file $build_dir/reports/antenna_final.rpt]
}
puts "finish: $violations antenna violations after $round repair rounds"
foreach net $kept { $net setDoNotTouch 1 }

#------------------------------------------------------------------------------
# Fill
#------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect

#------------------------------------------------------------------------------
# Database
#------------------------------------------------------------------------------

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

if {[catch {check_placement -verbose} message]} {
    puts "finish: check_placement failed: $message"
}

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

# The kit's extraction rules of each corner, close to but not the same as
# sign-off's extraction.
kit_extract $build_dir/parasitics {slow fast}
report_cells finish
report_slacks finish {slow fast}
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 > $build_dir/reports/final_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $build_dir/reports/final_hold.txt
puts "finish: [expr {[clock seconds] - $start}] s"
