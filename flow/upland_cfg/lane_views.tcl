#==============================================================================
# lane_views.tcl : abstract and timing view of the placed lane
#==============================================================================

source flow/upland_cfg/setup.tcl

set lane_db [setting LANE_DB build/cfg_lane/placed.odb]
set out_dir $views_dir/lane
file mkdir $out_dir

read_db $lane_db
read_liberty [dict get $corner_lib [setting LANE_CORNER ss_100C_1v60]]
read_sdc [setting LANE_SDC constraints/cfg_lane.sdc]
kit_wire_rc
set_dont_use $kit_dont_use

set lane_corner [setting LANE_CORNER ss_100C_1v60]
if {$lane_corner eq "ss_100C_1v60"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$lane_master.lef
}

# Before the lane's own tree exists, the timer takes the unbuffered clock
# nets as the lane's insertion (over 8 ns at the slow corner). A tree built
# in this session, and never saved, stands in for it. A net that clocks over
# 50 flops marks a lane without a tree.
set widest 0
foreach net [[ord::get_db_block] getNets] {
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match *__*df* [[[$iterm getInst] getMaster] getName]]} { incr sinks }
    }
    set widest [expr {max($widest, $sinks)}]
}
set session_tree [expr {$widest > 50}]
if {$session_tree} {
    clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
        -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8} -sink_clustering_enable
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A view written with the ports' driving cell counts that cell into every
# arc, so the ports are driven ideally here.
set_drive 0 [all_inputs]

# Each corner is written in a session of its own: with several loaded, every
# view takes the slow corner's clock-to-output.
write_timing_model -library_name cfg_lane_$lane_corner -cell_name $lane_master $out_dir/${lane_master}_$lane_corner.lib
puts "lane_views: wrote the $lane_corner view of $lane_db[expr {$session_tree ? ", with a session tree" : ""}]"
