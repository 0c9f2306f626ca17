#==============================================================================
# views.tcl : cfg_lane abstract LEF and Liberty, one corner
#==============================================================================

source flow/cfg_lane/back_settings.tcl

set corner   [setting LANE_VIEW_CORNER slow]
set view_dir [setting LANE_VIEW_DIR $build_dir/views]
file mkdir $view_dir

read_db [setting LANE_VIEW_DB $build_dir/final.odb]
read_liberty [dict get $corner_libs $corner]

# A driving cell on the ports would be counted into every arc of the model,
# so the views are written from a copy of the constraints without it.
set source [open $sdc_file]
set text [read $source]
close $source
set view_sdc $view_dir/cfg_lane_views.sdc
set copy [open $view_sdc w]
foreach line [split $text "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    puts $copy $line
}
close $copy

# One view serves both of the top's modes, so it is written in the flow mode,
# with scan_en and test_mode free: the func arcs are those of the func mode,
# and the chains add their own. In the func mode scan_out is held at 0 by the
# and2 with scan_en at the end of each chain, so a func view has no arc to it
# and the top could not time scan_out in either mode (run R5).
set ::env(LANE_MODE) flow
set ::clock_tree_built 1
read_sdc $view_sdc

# Views written ahead of routing, from the clock tree's database, rest on
# estimated wires. The top balances its flops to the insertion that the view
# states, and the routed clock nets carry more than their estimate (the
# lane's clk net 0.337 against 0.218 pF in run R3), so the early view stated
# 2.06 ns where the routed lane has 2.45 ns at slow. The clock wires' RC is
# scaled by the factor that gave run R3's routed mean insertion from its
# global-route database (2.29 ns at slow, 0.85 ns at fast, within 1%):
# about 1.7 for the routed length, with the slow and fast extraction rules'
# 11% above and below it.
if {[setting LANE_VIEW_PARASITICS extract] eq "estimate"} {
    kit_wire_rc
    set clock_wire_scale [dict get {slow 1.9 typical 1.7 fast 1.5} $corner]
    set scene [sta::cmd_scene]
    set_wire_rc -clock \
        -resistance  [expr {[est::wire_clk_resistance $scene] * 1e-9 * $clock_wire_scale}] \
        -capacitance [expr {[est::wire_clk_capacitance $scene] * 1e6 * $clock_wire_scale}]
    estimate_parasitics -placement
} else {
    kit_extract $view_dir/parasitics [list $corner]
}

set name [dict get $corner_names $corner]
write_timing_model -library_name cfg_lane_$name -cell_name $design $view_dir/cfg_lane_$name.lib
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/cfg_lane.lef
}
puts "views: wrote the $name view"
