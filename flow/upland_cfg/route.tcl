#==============================================================================
# route.tcl : detailed routing of the top
#==============================================================================

source flow/upland_cfg/setup.tcl

set report_dir $build_dir/route
file mkdir $report_dir
set start [clock seconds]

read_db [setting TOP_INPUT $build_dir/global_route.odb]
read_guides $build_dir/global_route.guide
set_routing_layers -signal met1-met5 -clock met3-met5

detailed_route -output_drc $report_dir/drc.rpt \
    -droute_end_iter [setting TOP_ROUTE_ITERATIONS 64] -verbose 1

set markers 0
if {[file exists $report_dir/drc.rpt]} {
    set handle [open $report_dir/drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
puts "route: $markers router violations"
puts "route: [expr {[clock seconds] - $start}] s"

stage_done route [setting TOP_OUTPUT $build_dir/route.odb]
