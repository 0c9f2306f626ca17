#==============================================================================
# route.tcl : cfg_lane detailed routing
#==============================================================================

source flow/cfg_lane/back_settings.tcl

# The database of global route holds its objects in the order in which the
# stages made them, and that order differed between two machines of the
# same kind while the placement, the guides and every reported figure were
# equal. The router's track assignment follows it, so the two routes parted
# from the first pass (run L13). The route starts from the DEF instead.
read_lef $kit_tech_lef
read_lef $kit_cell_lef
read_def $build_dir/global_route.def
set block [ord::get_db_block]
source $build_dir/global_route_keep.tcl
add_lane_supplies
global_connect
set start [clock seconds]
file mkdir $build_dir/reports

read_guides $build_dir/global_route.guide
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads
detailed_route -output_drc $build_dir/reports/route_drc.rpt \
    -droute_end_iter $route_iterations -verbose 1
puts "route: [expr {[clock seconds] - $start}] s"

write_db $build_dir/route.odb
