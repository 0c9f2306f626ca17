#==============================================================================
# cts.tcl : clock trees, balance and timing repair of the top
#==============================================================================

source flow/upland_cfg/setup.tcl

set sdc_file [setting TOP_SDC constraints/upland_cfg.sdc]
set lane_views [setting TOP_LANE_VIEWS $views_dir]
set hold_margin [setting TOP_HOLD_MARGIN_NS 0.10]
set setup_margin [setting TOP_SETUP_MARGIN_NS 0.05]
set report_dir $build_dir/cts
file mkdir $report_dir
set start [clock seconds]

#------------------------------------------------------------------------------
# Database and corners
#------------------------------------------------------------------------------

read_db [setting TOP_INPUT $build_dir/placed.odb]

set corners {slow ss_100C_1v60 fast ff_n40C_1v95}
define_corners {*}[dict keys $corners]
dict for {scene name} $corners {
    read_liberty -corner $scene [dict get $corner_lib $name]
    read_liberty -corner $scene $views_dir/${sram_master}_flow.lib
    read_liberty -corner $scene $lane_views/${lane_master}_$name.lib
}
read_sdc $sdc_file
kit_wire_rc
set_routing_layers -signal met1-met5 -clock met3-met5
set_dont_use $kit_dont_use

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

proc legalize {} {
    set_placement_padding -masters $::kit_tie_cell -left 1 -right 1
    detailed_placement
    check_placement -verbose
}

#------------------------------------------------------------------------------
# Register root
#------------------------------------------------------------------------------

# Moves PINS from their net onto a new net behind a clkbuf_16 at X Y (dbu).
set root_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set row_height [expr {round($kit_row_height * $dbu)}]
proc split_net {net name pins x y} {
    global block root_master row_height
    set buffer [odb::dbInst_create $block $root_master $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation $x [expr {$y - $y % $row_height}]
    $buffer setPlacementStatus PLACED
    puts "cts: [llength $pins] sinks behind $name"
    return $branch
}

proc sink_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend pins $iterm }
    }
    return $pins
}

# Each clock port drives one buffer beside its pin, since the port's own
# driver cannot carry a wire into the die.
set clock_roots {}
foreach port {clk ring_clk} {
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    set net [$bterm getNet]
    dict set clock_roots $port [split_net $net ${port}_port_buffer [sink_pins $net] \
        [expr {[$box xMax] + round(5.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The lanes' own trees add their insertion delay behind the lane gates, so
# the root gates stay at the top of the tree and every other sink moves
# behind one register root. Delay cells go ahead of that root, and of the
# early leaves, once the trees exist.
set clock_net [dict get $clock_roots clk]
set register_pins {}
set sum_x 0
set sum_y 0
foreach iterm [sink_pins $clock_net] {
    if {[string match u_cg_* [[$iterm getInst] getName]]} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    lappend register_pins $iterm
}
set register_count [llength $register_pins]
set register_net [split_net $clock_net clk_register_root $register_pins \
    [expr {$sum_x / $register_count}] [expr {$sum_y / $register_count}]]
set register_root [$block findInst clk_register_root]

# Gated clocks get a tree only when listed. A gate that drives one pin (a
# lane or an SRAM clock) keeps a plain wire.
set clock_nets [list [$clock_net getName] [$register_net getName] [[dict get $clock_roots ring_clk] getName]]
foreach inst [$block getInsts] {
    if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL" && [llength [$gated getITerms]] > 2} { lappend clock_nets [$gated getName] }
}
global_connect
legalize

#------------------------------------------------------------------------------
# Clock trees
#------------------------------------------------------------------------------

# Sign-off holds clock pins to 150 ps at the typical corner. Leaf clusters
# of at most 10 sinks within 60 um behind a clkbuf_8 meet it, where the
# default clusters behind a clkbuf_4 reached 200 to 400 ps.
clock_tree_synthesis -clk_nets $clock_nets -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 60 \
    -sink_clustering_buffer sky130_fd_sc_hd__clkbuf_8 -apply_ndr none -dont_use_dummy_load
global_connect
legalize

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

#------------------------------------------------------------------------------
# Balance against the lanes and SRAMs
#------------------------------------------------------------------------------

# The lane view states its insertion as max_clock_tree_path at each corner.
# The slow corner's rise value sets the target, since the lane's flops sit
# at about that delay behind its clock pin.
proc lane_insertion {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
        error "cts: no max_clock_tree_path in $path"
    }
    return $value
}
set insertion [lane_insertion $lane_views/${lane_master}_ss_100C_1v60.lib]

proc arrival {pin} { return [get_property $pin arrival_max_rise] }

proc top_flops {} {
    set pins {}
    foreach pin [all_registers -clock clk -clock_pins] {
        if {[string match *__*df* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend pins $pin }
    }
    return $pins
}

proc mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set value [arrival $pin]
        if {$value eq "" || $value eq "INF" || abs($value) > 1e6} continue
        set sum [expr {$sum + $value}]
        incr count
    }
    return [expr {$count ? $sum / $count : 0.0}]
}

proc lane_arrival {} {
    set values {}
    foreach lane {u_lane_nw u_lane_ne u_lane_sw u_lane_se} { lappend values [arrival [get_pins $lane/clk]] }
    return [expr {[tcl::mathop::+ {*}$values] / 4.0}]
}

proc chain_cell {deficit} {
    if {$deficit > 0.9} { return sky130_fd_sc_hd__clkdlybuf4s50_2 }
    if {$deficit > 0.4} { return sky130_fd_sc_hd__clkdlybuf4s25_2 }
    return sky130_fd_sc_hd__clkbuf_4
}

# Puts one cell ahead of the load pin LOAD, at LOCATION (um), and returns
# it, so a chain grows from its load back to its driver. A net with one
# load is buffered whole, since insert_buffer takes no load list there.
# insert_buffer prefixes the name with the load's hierarchy and appends a
# number, so the new cell is found as the load's driver.
set added 0
proc add_ahead {load cell location} {
    global added
    incr added
    set name clk_balance_$added
    set net [get_nets -of_objects $load]
    if {[llength [[sta::sta_to_db_net $net] getITerms]] > 2} {
        insert_buffer -buffer_cell $cell -net $net -load_pins $load -location $location -buffer_name $name -net_name ${name}_net
    } else {
        insert_buffer -buffer_cell $cell -net $net -location $location -buffer_name $name -net_name ${name}_net
    }
    foreach iterm [[[sta::sta_to_db_pin $load] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "cts: no driver ahead of [get_full_name $load]"
}

proc location_of {inst} {
    lassign [$inst getLocation] x y
    return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# Leaf nets that clock flops alone, each with its flop clock pins
proc flop_leaves {} {
    set leaves {}
    foreach pin [top_flops] {
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        dict lappend leaves $net $pin
    }
    set pure {}
    dict for {net pins} $leaves {
        if {[llength [$net getITerms]] == [llength $pins] + 1} { dict set pure $net $pins }
    }
    return $pure
}

proc centre {pins} {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $pins]
    return [list [expr {$sum_x / $count / $::dbu}] [expr {$sum_y / $count / $::dbu}]]
}

# Each lane root gate drives several hundred microns of wire to its lane's
# clock pin. A clkbuf_16 beside the gate and another 8 um outside the lane
# pin keep the slew at the pin under 150 ps at the typical corner.
foreach index {0 1 2 3} lane {u_lane_nw u_lane_ne u_lane_sw u_lane_se} {
    set gate [$block findInst u_cg_lane$index/u_cell]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets -of_objects [get_pins u_cg_lane$index/u_cell/GCLK]] \
        -location [location_of $gate] -buffer_name clk_lane_driver_$index -net_name clk_lane_driver_${index}_net
    set pin [[$block findInst $lane] findITerm clk]
    set box [$pin getBBox]
    set outward [expr {[$box yMin] <= [[[$block findInst $lane] getBBox] yMin] ? -8.0 : 8.0}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets -of_objects [get_pins $lane/clk]] \
        -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu + $outward}]] \
        -buffer_name clk_lane_pin_$index -net_name clk_lane_pin_${index}_net
}

# An SRAM gate's clock runs to the macro's pin, which for port 0 lies on the
# bank's outer edge, up to 800 um away. A clkbuf_16 beside the gate drives
# it, and the delay cells that balance the pin go beside the pin after it.
foreach bank {0 1 2 3} {
    foreach gate {rd wr} {
        set name u_cg_sram_$gate$bank
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets -of_objects [get_pins $name/u_cell/GCLK]] \
            -location [location_of [$block findInst $name/u_cell]] -buffer_name clk_sram_driver_$gate$bank \
            -net_name clk_sram_driver_$gate${bank}_net
    }
}

# The tree leaves some sparse flops, such as the request registers along
# the spine, on leaves that span several hundred microns, where a clkbuf_8
# misses 150 ps. Such a leaf is cut into 120 um tiles, each behind a
# clkbuf_8 of its own at its centre.
set tile [expr {round(120.0 * $dbu)}]
set wide {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set xs {}
    set ys {}
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {![string match *__sdf* [[[$iterm getInst] getMaster] getName]]} { set leaf 0; break }
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {!$leaf || [llength $xs] < 2} continue
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > 200.0 * $dbu} { lappend wide [$net getName] }
}
set tiled 0
foreach name $wide {
    set tiles {}
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
        dict lappend tiles "[expr {$x / $tile}] [expr {$y / $tile}]" $pin
    }
    if {[dict size $tiles] < 2} continue
    dict for {key pins} $tiles {
        incr tiled
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net [get_nets $name] -load_pins $pins \
            -location [centre $pins] -buffer_name clk_tile_$tiled -net_name clk_tile_${tiled}_net
    }
}
puts "cts: [llength $wide] leaves over 200 um, $tiled tile buffers"
estimate_parasitics -placement

set target [expr {[lane_arrival] + $insertion}]
set tolerance 0.15
puts [format "cts: balance target %.3f ns, the lanes' flops" $target]

# The flops behind the register root, found by tracing up their clock
proc root_of {iterm} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver ""
        foreach candidate [[$iterm getNet] getITerms] { if {[$candidate isOutputSignal]} { set driver [$candidate getInst] } }
        if {$driver eq ""} { return "" }
        set name [$driver getName]
        if {$name eq "clk_register_root" || [string match u_cg_* $name]} { return $name }
        set iterm [$driver findITerm A]
        if {$iterm eq "NULL"} { set iterm [$driver findITerm CLK] }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
    }
    return ""
}

set register_flops {}
foreach pin [top_flops] {
    if {[root_of [sta::sta_to_db_pin $pin]] eq "clk_register_root"} { lappend register_flops $pin }
}
puts "cts: [llength $register_flops] flops behind clk_register_root"
set head $register_root
for {set round 1} {$round <= 12} {incr round} {
    set deficit [expr {$target - [mean_arrival $register_flops]}]
    puts [format "cts: register root round %d, its flops %.3f ns early" $round $deficit]
    if {$deficit < $tolerance} break
    set head [add_ahead [get_pins [$head getName]/A] [chain_cell $deficit] [location_of $head]]
    estimate_parasitics -placement
}

proc driver_of {pin} {
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc driver_input {pin} {
    set output [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    return [get_pins -of_objects [get_cells -of_objects $output] -filter "direction == input"]
}

# An early leaf first gets a clkbuf_8 beside its flops, which keeps their
# clock slew, and then one delay cell a round ahead of that buffer. Late
# leaves are left as they are.
set heads {}
for {set round 1} {$round <= 8} {incr round} {
    set changed 0
    dict for {net pins} [flop_leaves] {
        set deficit [expr {$target - [mean_arrival $pins]}]
        if {$deficit < $tolerance} continue
        set flop [lindex $pins 0]
        set driver [driver_of $flop]
        if {$driver ne "" && [dict exists $heads [$driver getName]]} {
            add_ahead [driver_input $flop] [chain_cell $deficit] [location_of $driver]
        } else {
            incr added
            insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net [get_nets -of_objects $flop] \
                -location [centre $pins] -buffer_name clk_balance_$added -net_name clk_balance_${added}_net
            dict set heads [[driver_of $flop] getName] 1
        }
        incr changed
    }
    puts "cts: leaf balance round $round added $changed cells"
    if {!$changed} break
    estimate_parasitics -placement
}

# Each SRAM clock follows its root gate with a plain wire, so it comes well
# before the flops. Delay cells go between the gate and the SRAM pin.
foreach bank {0 1 2 3} {
    foreach pin {clk0 clk1} {
        set sram_pin [[$block findInst u_bank$bank/u_sram] findITerm $pin]
        for {set round 1} {$round <= 12} {incr round} {
            set deficit [expr {$target - [arrival [get_pins u_bank$bank/u_sram/$pin]]}]
            if {$deficit < $tolerance} break
            set box [$sram_pin getBBox]
            add_ahead [get_pins u_bank$bank/u_sram/$pin] [chain_cell $deficit] \
                [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
            estimate_parasitics -placement
        }
        puts [format "cts: u_bank%d/u_sram/%s clock at %.3f ns" $bank $pin [arrival [get_pins u_bank$bank/u_sram/$pin]]]
    }
}
puts "cts: $added balance cells"
global_connect
legalize

#------------------------------------------------------------------------------
# Timing repair
#------------------------------------------------------------------------------

# Repair sees the scan paths too, with the test controls left free.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
report_slacks cts

repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
estimate_parasitics -placement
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
repair_timing -hold -hold_margin $hold_margin
unset_path_exceptions -hold -to $lane_inputs
global_connect
legalize

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

# Mode func as sign-off reads it, with the test controls held low again.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
report_slacks cts

set flop_pins [top_flops]
set arrivals [lsort -real [lmap pin $flop_pins {arrival $pin}]]
puts [format "cts: top flop clock at slow %.3f min, %.3f mean, %.3f max ns over %d flops" \
    [lindex $arrivals 0] [mean_arrival $flop_pins] [lindex $arrivals end] [llength $arrivals]]
foreach lane {u_lane_nw u_lane_ne u_lane_sw u_lane_se} {
    set lane_clock [arrival [get_pins $lane/clk]]
    puts [format "cts: %s clock pin at %.3f ns, its flops at about %.3f ns" $lane $lane_clock [expr {$lane_clock + $insertion}]]
}

report_clock_skew -setup > $report_dir/skew.rpt
report_clock_skew -hold >> $report_dir/skew.rpt
report_clock_latency > $report_dir/latency.rpt
foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -digits 3 > $report_dir/setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 5 -digits 3 > $report_dir/hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
set handle [open $report_dir/electrical.rpt]
puts "cts: [regexp -all VIOLATED [read $handle]] electrical violations"
close $handle

set cells 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $kit_tap_cell} continue
    incr cells
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
puts [format "cts: %d cells without taps, %.0f um2" $cells $area]
puts "cts: [expr {[clock seconds] - $start}] s"

stage_done cts [setting TOP_OUTPUT $build_dir/cts.odb]
