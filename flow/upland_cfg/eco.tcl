#==============================================================================
# eco.tcl : timing repair of the routed top on extracted parasitics
#==============================================================================

source flow/upland_cfg/setup.tcl
source flow/upland_cfg/route_clean.tcl
source flow/upland_cfg/guides.tcl

set sdc_file [setting TOP_SDC constraints/upland_cfg.sdc]
set lane_views [setting TOP_LANE_VIEWS $views_dir]
set spef_dir [setting TOP_SPEF_DIR ""]
set report_dir [setting TOP_ECO_REPORTS $build_dir/eco]
file mkdir $report_dir
set start [clock seconds]

read_db [setting TOP_INPUT $build_dir/final.odb]

set corners {slow ss_100C_1v60 fast ff_n40C_1v95}
define_corners {*}[dict keys $corners]
dict for {scene name} $corners {
    read_liberty -corner $scene [dict get $corner_lib $name]
    read_liberty -corner $scene $views_dir/${sram_master}_flow.lib
    read_liberty -corner $scene $lane_views/${lane_master}_$name.lib
}
kit_wire_rc
set_dont_use $kit_dont_use
set_routing_layers -signal met1-met5 -clock met3-met5

# Sign-off's own extraction of the routed top, one file a corner, when
# TOP_SPEF_DIR names it; else the kit's extraction rules of each corner,
# which sign-off uses too.
if {$spef_dir eq ""} {
    kit_extract $report_dir/parasitics {slow fast} [setting TOP_INPUT $build_dir/final.odb]
} else {
    dict for {scene name} $corners {
        read_spef -corner $scene $spef_dir/$name.spef
    }
}

# The SDC is read after the parasitics, as sign-off reads it: its port
# delays refer to the flop whose clock arrival is nearest the mean, which
# it measures as it is read. Read before them, on wires without
# parasitics, it chose str_ready's flop, whose extracted arrival is later
# than the one sign-off chooses, and the rounds of run R5 saw the input
# paths about 0.4 ns better than sign-off (+0.249 ns after the last round
# against -0.151 ns, str_valid to the lanes' in_valid; run T11).
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc report_slacks {stage} {
    foreach scene {slow fast} {
        set handle [sta::find_scene $scene]
        puts [format "%s: %-4s setup WNS %7.3f TNS %9.3f ns, hold WNS %7.3f TNS %9.3f ns" $stage $scene \
            [sta::time_sta_ui [sta::worst_slack_scene $handle max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $handle min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle min]]]
    }
}
report_slacks eco

# The later rounds of make top-eco-final pass their database on unchanged
# when its extraction shows no setup or hold miss, no slew or load pin over
# its limit and no antenna net (TOP_ECO_SKIP_CLEAN=1).
if {[setting TOP_ECO_SKIP_CLEAN 0]} {
    set setup  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
    set hold   [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set antennas [check_antennas -report_file $report_dir/antenna_input.rpt]
    puts [format "eco: input setup %.3f ns, hold %.3f ns, %d slew or load pins over, %d antenna violations" \
        $setup $hold $limits $antennas]
    if {$setup >= 0 && $hold >= 0 && $limits == 0 && $antennas == 0} {
        set output [setting TOP_OUTPUT $report_dir/final.odb]
        write_def [file rootname $output].def
        write_verilog [file rootname $output].v
        puts "eco: nothing to repair, the database is passed on unchanged"
        stage_done eco $output
        exit
    }
}

#------------------------------------------------------------------------------
# Repair
#------------------------------------------------------------------------------

# Each cell's master and place before repair, to find the nets it touches
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers

# The port-0 nets run from the hub around a bank, up to 1,200 um, and one
# reached 1.52 ns at the macro pin, which repair_design left. A driver that
# gives more than 1 ns there becomes a buf_16.
set upsized 0
foreach pin [get_pins -quiet {u_bank*/u_sram/din0* u_bank*/u_sram/addr0* u_bank*/u_sram/wmask0* u_bank*/u_sram/csb0 u_bank*/u_sram/web0}] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew < 1.0} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    if {![string match *__buf_* [get_property $cell ref_name]]} continue
    replace_cell $cell sky130_fd_sc_hd__buf_16
    incr upsized
}
puts "eco: $upsized port-0 drivers upsized"
foreach {layer adjustment} {met1 0.3 met2 0.15 met3 0.1 met4 0.05 met5 0.0} {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The timer works on the extracted parasitics, and the resizer takes
# wire-load models for the nets that it changes (EST-0027). Run T8 left 81
# slew pins over the limit at the slow corner. With margins of 25% and 20%
# the ECO changed 291 cells, and the detailed route of its first antenna
# round still held one marker after 41 passes, so the margins stay at 10%.
set saved_guides [save_guides]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10

# repair_design plans its buffers on Steiner estimates, under which some
# routed nets pass that the extraction shows over the limit. In run T9a it
# found 7 slew and 3 load nets and changed none of them (ctl_inj_bit[15],
# 2.5 ns from an sdfrtp_4 over 1,400 um). Each such net gets a buf_12 beside
# its driver that takes every load, unless a buf_12 or buf_16 drives it.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violations [sta::redirect_string_end]
set weak_nets {}
foreach line [split $violations "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [string match u_bank*/u_sram/* $name]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} { dict set weak_nets [get_full_name $net] $net }
}
set driver_buffers 0
dict for {name net} $weak_nets {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -quiet -of_objects $driver]
    if {$cell ne "" && [regexp {__(buf|clkbuf)_(12|16)$} [get_property $cell ref_name]]} continue
    set inst [[ord::get_db_block] findInst [string map [list \[ \\\[ \] \\\]] [get_full_name $cell]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_12 -net $net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_driver -net_name eco_driver_net
    incr driver_buffers
}
puts "eco: [dict size $weak_nets] nets over a limit after repair, $driver_buffers driver buffers"

# In shift the reset synchronizers are bypassed, and rst_n reaches every
# reset pin through the synchronizers' output gates within one core period.
# The rounds timed func alone, in which test_mode holds the bypass shut, so
# they never saw that path: run R5's sign-off found it 0.198 ns over in
# shift, through a reset tree of five buffers in series. The repair sees the
# bypass too, with test_mode left free; the paths from test_mode itself are
# set aside, since both modes hold it.
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]

repair_timing -setup -setup_margin [setting TOP_ECO_SETUP_MARGIN_NS 0.35] -skip_last_gasp
# Hold at a lane input other than the quadrant inputs is closed inside the
# lane, against its minimum budget of 0 ns, and check-port-budgets holds the
# top's arrivals to it, so the repair leaves those pins out. The quadrant
# inputs come straight from the top's ports, well ahead of the lane's
# registers, and their hold is repaired here on the lane's views. Since run
# B3 the early view states the routed lane's hold at rb_valid within
# 0.05 ns (1.955 against 1.910 ns at slow, on run R3's lane).
set lane_inputs {}
foreach pin [get_pins -of_objects [get_cells * -filter "ref_name == $lane_master"] -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if {$name ne "clk" && ![string match rb_valid $name] && ![string match rb_data* $name]} { lappend lane_inputs $pin }
}
set_false_path -hold -to $lane_inputs
repair_timing -hold -hold_margin [setting TOP_ECO_HOLD_MARGIN_NS 0.05]
unset_path_exceptions -hold -to $lane_inputs
set_case_analysis 0 [get_ports test_mode]

# The resizer gives the nets that it makes no wire (EST-0027), so a buffer
# that it puts ahead of a long net can be far too weak. In run T8 a clkbuf_1
# drove 1,000 um of scan net at 3.7 ns. A second repair on placement
# estimates of every net sizes such buffers.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# Only new and resized cells, and the cells within TOP_ECO_ROOM_UM of them,
# may move in legalization. Run T7's ECO legalized every cell, moved 16,324
# of them by up to 53.6 um and routed 892 nets again, clock nets among them.
set room [expr {int([setting TOP_ECO_ROOM_UM 6] * $dbu)}]
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed [$inst getLocation]
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    # Tie cells keep their padding only if they may move.
    if {[[$inst getMaster] getName] eq $kit_tie_cell} continue
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    set free 0
    set clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {!$clock} {
        set box [$inst getBBox]
        foreach location $changed {
            lassign $location x y
            if {[$box xMax] >= $x - $room && [$box xMin] <= $x + $room && [$box yMax] >= $y - $room && [$box yMin] <= $y + $room} {
                set free 1
                break
            }
        }
    }
    if {!$free} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco: [llength $changed] new or resized cells, [llength $locked] cells locked"
set_placement_padding -masters $kit_tie_cell -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# The antenna rounds place diodes beside tie cells too (run T8), and the
# final placement check would then fail on the padding, as the finish
# stage, which sets none, does not.
set_placement_padding -masters $kit_tie_cell -left 0 -right 0

# Every signal net on a new, resized or moved cell is routed again. Clock
# cells are locked, so the tree keeps its wires.
set touched {}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr moved
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
    }
}
puts "eco: $moved cells new, resized or moved"
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets routed again"

# The incremental route after the repair stopped the ECO of run T7 with
# GRT-0232 while every cell was legalized again. Routed on with
# -allow_congestion, that ECO ended with no marker but with nets of 700 fF
# and 1.8 ns of clock slew, so a congested route stops the ECO.
global_route -end_incremental
puts "eco: guides of [restore_guides $saved_guides $touched] untouched nets put back"
global_connect

set clean_rounds [setting TOP_ECO_CLEAN_ROUNDS 3]
set markers [route_clean $report_dir/drc.rpt $clean_rounds]
puts "eco: $markers router violations"

#------------------------------------------------------------------------------
# Antennas and fill
#------------------------------------------------------------------------------

# The rerouted nets break the antenna rule (30 nets in a trial of run T8
# at 4 threads), and two rounds left none there. In run R5's third round
# the first repair fixed the 12 nets that it found and the second the 2
# that its reroute had broken, both of sts_resync_frame, but that reroute
# broke the rule on 2 other nets of the bus, and the round ended with them;
# up to four repairs follow the bus.
report_slacks eco
set violations [check_antennas -report_file $report_dir/antenna.rpt]
for {set round 1} {$violations && $round <= [setting TOP_ECO_ANTENNA_ROUNDS 4]} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    global_connect
    set markers [route_clean $report_dir/drc_round$round.rpt $clean_rounds]
    puts "eco: $markers router violations after antenna repair $round"
    set violations [check_antennas -report_file $report_dir/antenna_round$round.rpt]
}
puts "eco: $violations antenna violations"
puts "eco: $markers router violations left"

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

set output [setting TOP_OUTPUT $report_dir/final.odb]
write_def [file rootname $output].def
write_verilog [file rootname $output].v
puts "eco: [expr {[clock seconds] - $start}] s"
stage_done eco $output
