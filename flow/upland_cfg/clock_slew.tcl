#==============================================================================
# clock_slew.tcl : clock pin slew of the top at the typical corner
#==============================================================================

source flow/upland_cfg/setup.tcl

set database [setting TOP_DB $build_dir/cts.odb]
set corner [setting TOP_CORNER tt_025C_1v80]
set limit [setting TOP_CLOCK_SLEW_NS 0.150]
read_db $database
read_views_liberty
set ::clock_tree_built 1
read_sdc [setting TOP_SDC constraints/upland_cfg.sdc]
set_propagated_clock [all_clocks]
kit_wire_rc
estimate_parasitics -placement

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
