#==============================================================================
# clock_slew.tcl : clock pin slew of the top at the typical corner
#==============================================================================

source flow/upland_cfg/setup.tcl

set database [setting TOP_DB $build_dir/cts.odb]
set corner [setting TOP_CORNER tt_025C_1v80]
set limit [setting TOP_CLOCK_SLEW_NS 0.150]
read_db $database

# A routed database is timed on the kit's extraction with the lane views
# that its ECO read, anything else on placement estimates.
set routed [setting TOP_CLOCK_SLEW_ROUTED 0]
if {$routed} {
    set lane_views [setting TOP_LANE_VIEWS $views_dir]
    read_liberty [dict get $corner_lib $corner]
    read_liberty $views_dir/${sram_master}_flow.lib
    read_liberty $lane_views/${lane_master}_$corner.lib
} else {
    read_views_liberty
}
set ::clock_tree_built 1
read_sdc [setting TOP_SDC constraints/upland_cfg.sdc]
set_propagated_clock [all_clocks]
if {$routed} {
    kit_extract [setting TOP_CLOCK_SLEW_REPORTS $build_dir/clock_slew] typical $database
} else {
    kit_wire_rc
    estimate_parasitics -placement
}

# Flop clock pins and the lanes' and SRAMs' clock pins
set pins [concat [all_registers -clock_pins] [get_pins u_lane_*/clk] [get_pins u_bank*/u_sram/clk*]]
set rows {}
foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    lappend rows [list [get_full_name $pin] $slew]
}
set rows [lsort -real -decreasing -index 1 [lsort -unique -index 0 $rows]]
set over 0
foreach row $rows { if {[lindex $row 1] > $limit} { incr over } }
puts [format "clock_slew: %d clock pins at %s, %d over %.0f ps, worst %.0f ps at %s" \
    [llength $rows] $corner $over [expr {$limit * 1000}] [expr {[lindex $rows 0 1] * 1000}] [lindex $rows 0 0]]
foreach row [lrange $rows 0 9] {
    puts [format "clock_slew: %-56s %4.0f ps" [lindex $row 0] [expr {[lindex $row 1] * 1000}]]
}

# Each flop pin over the limit with its net and driver
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach row $rows {
    lassign $row name slew
    if {$slew <= $limit} break
    if {[string match u_lane_*/clk $name] || [string match u_bank*/u_sram/* $name]} continue
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    lassign [[sta::sta_to_db_inst $cell] getLocation] dx dy
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set slews {}
    foreach load $loads { lappend slews [get_property $load slew_max] }
    puts [format "clock_slew: %s %.0f ps on %s, driver %s (%s) %.0f um away, %d loads from %.0f to %.0f ps" \
        $name [expr {$slew * 1000}] [get_full_name $net] [get_full_name $cell] [get_property $cell ref_name] \
        [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}] [llength $loads] \
        [expr {[tcl::mathfunc::min {*}$slews] * 1000}] [expr {[tcl::mathfunc::max {*}$slews] * 1000}]]
}
