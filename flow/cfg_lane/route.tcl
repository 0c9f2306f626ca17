#==============================================================================
# route.tcl : cfg_lane detailed routing
#==============================================================================

source flow/cfg_lane/back_settings.tcl

# The route reads the global route's database. A route from its DEF
# repeated on every machine (run L13), but a database read from DEF has no
# module hierarchy, so the timer could not read the ECO's extraction back
# (run R4: no parasitics on 15,434 drivers).
read_db $build_dir/global_route.odb
set start [clock seconds]
file mkdir $build_dir/reports

read_guides $build_dir/global_route.guide
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads
detailed_route -output_drc $build_dir/reports/route_drc.rpt \
    -droute_end_iter $route_iterations -verbose 1
puts "route: [expr {[clock seconds] - $start}] s"

write_db $build_dir/route.odb
