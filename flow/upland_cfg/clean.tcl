#==============================================================================
# clean.tcl : the finish stage's remaining router markers cleared
#==============================================================================

# The finish stage's last detailed route can end with markers that its
# passes no longer clear (route_clean.tcl). This step takes up the nets of
# those markers, routes them again and checks the antenna rule on the
# result; the ECO starts from its database. A database whose report holds
# no marker is passed on unchanged.

source flow/upland_cfg/setup.tcl
source flow/upland_cfg/route_clean.tcl

set report_dir [setting TOP_CLEAN_REPORTS $build_dir/eco/clean]
file mkdir $report_dir
set start [clock seconds]

read_db [setting TOP_INPUT $build_dir/final.odb]
set_routing_layers -signal met1-met5 -clock met3-met5

set report [setting TOP_CLEAN_DRC ""]
if {$report eq ""} { error "clean: TOP_CLEAN_DRC names no router report" }
set markers [route_markers $report]
puts "clean: $markers markers in $report"
file copy -force $report $report_dir/drc.rpt
set markers [clean_markers $report_dir/drc.rpt [setting TOP_CLEAN_ROUNDS 3]]
puts "clean: $markers router markers left"
set antennas [check_antennas -report_file $report_dir/antenna.rpt]
puts "clean: $antennas antenna violations"
puts "clean: [expr {[clock seconds] - $start}] s"
stage_done clean [setting TOP_OUTPUT $build_dir/eco/clean.odb]
if {$markers} { error "clean: $markers router markers left" }
