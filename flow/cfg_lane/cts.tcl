#==============================================================================
# cts.tcl : cfg_lane clock branches, trees and timing repair
#==============================================================================

source flow/cfg_lane/back_settings.tcl

read_db $build_dir/placed.odb
read_corners {slow fast}
set ::env(LANE_MODE) $sdc_mode
read_sdc $sdc_file
kit_wire_rc
set_dont_use $kit_dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set start [clock seconds]

#------------------------------------------------------------------------------
# Clock branches
#------------------------------------------------------------------------------

# The clock port fans out into one root buffer per replica, inside its fence,
# and one per common band, since the two bands lie a fence height apart.
set clock_net [[$block findBTerm clk] getNet]
set fences {}
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    dict set fences [string map {_fence {}} [$region getName]] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fence_y0 [tcl::mathfunc::min {*}[lmap box [dict values $fences] {lindex $box 1}]]
set fence_y1 [tcl::mathfunc::max {*}[lmap box [dict values $fences] {lindex $box 3}]]

set sinks {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst  [$iterm getInst]
    set label [group_name $inst]
    if {$label eq "common"} {
        lassign [$inst getLocation] x y
        set label [expr {$y >= $fence_y1 ? "common_north" : "common_south"}]
    }
    dict lappend sinks $label $iterm
}

set root_master [[ord::get_db] findMaster $clock_root_buffer]
set row_height  [expr {round($kit_row_height * $dbu)}]
set clock_nets  {}
dict for {label iterms} $sinks {
    set sum_x 0
    foreach iterm $iterms { incr sum_x [lindex [[$iterm getInst] getLocation] 0] }
    set centre_x [expr {$sum_x / [llength $iterms]}]

    # Replica roots sit on the fence's south edge, below the sinks' centre,
    # and the band roots in the middle row of their band.
    switch -glob $label {
        u_rep* {
            lassign [dict get $fences $label] x0 y0 x1 y1
            set x [expr {min(max($centre_x, $x0 + 10 * $row_height), $x1 - 10 * $row_height)}]
            set y [expr {$y0 + $row_height}]
        }
        common_south {
            set x [[[$block findBTerm clk] getBBox] xMin]
            set y [expr {($fence_y0 + [[$block getCoreArea] yMin]) / 2}]
        }
        common_north {
            set x $centre_x
            set y [expr {($fence_y1 + [[$block getCoreArea] yMax]) / 2}]
        }
    }

    set root [odb::dbInst_create $block $root_master clk_root_$label]
    set net  [odb::dbNet_create $block clk_$label]
    $net setSigType CLOCK
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    [$root findITerm A] connect $clock_net
    [$root findITerm X] connect $net
    $root setLocation $x [expr {$y - $y % $row_height}]
    $root setPlacementStatus PLACED
    if {[string match u_rep* $label]} { [$block findGroup $label] addInst $root }
    lappend clock_nets $net
    puts [format "cts: branch %-12s %4d sinks, root at %.1f %.1f um" $label [llength $iterms] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set_dont_touch [get_nets [$clock_net getName]]

# Gated clocks get trees of their own only when they are listed.
foreach inst [$block getInsts] {
    if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend clock_nets $gated }
}
global_connect

#------------------------------------------------------------------------------
# Clock trees
#------------------------------------------------------------------------------

set net_names {}
foreach net $clock_nets { lappend net_names [$net getName] }

set before [instance_names]
clock_tree_synthesis -clk_nets $net_names -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -apply_ndr none -dont_use_dummy_load
puts "cts: [adopt_new_cells $before] clock buffers"
global_connect
legalize

#------------------------------------------------------------------------------
# Branch balance
#------------------------------------------------------------------------------

# The trees of separate branches, and the free and gated parts of one tree,
# are not balanced against each other by the tree builder. Leaf nets whose
# flops are clocked early get a buffer next to their flops and then delay
# cells ahead of it, one a round, until they come within the tolerance of
# the gated flops' mean arrival at the slow corner.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

proc flop_leaves {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *__*df* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net ne "NULL"} { dict lappend leaves $net $inst }
    }
    return $leaves
}

proc mean_arrival {insts} {
    set sum 0.0
    foreach inst $insts {
        set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $insts]}]
}

proc behind_gate {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return 0 }
        if {[string match *dlclkp* [[$driver getMaster] getName]]} { return 1 }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 0
}

set gated_flops {}
dict for {net insts} [flop_leaves] {
    if {[behind_gate $net]} { lappend gated_flops {*}$insts }
}
set target [mean_arrival $gated_flops]
set tolerance 0.18
puts [format "cts: balance target %.3f ns, the mean over %d gated flops" $target [llength $gated_flops]]

set heads {}
set added 0
set before [instance_names]
for {set round 1} {$round <= 6} {incr round} {
    set changed 0
    dict for {net insts} [flop_leaves] {
        set deficit [expr {$target - [mean_arrival $insts]}]
        if {$deficit < $tolerance} continue
        set key [lsort [lmap inst $insts {$inst getName}]]
        set sum_x 0
        set sum_y 0
        foreach inst $insts {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        # The cells go beside the flop nearest the leaf's centre. The centre
        # of a leaf along the south band and the column can lie in a fence,
        # and legalizing moved a chain of balance cells from there up to 80 um
        # apart (0.45 ns a cell).
        set centre_x [expr {double($sum_x) / [llength $insts]}]
        set centre_y [expr {double($sum_y) / [llength $insts]}]
        set nearest [lindex $insts 0]
        set best_distance inf
        foreach inst $insts {
            lassign [$inst getLocation] x y
            set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set nearest $inst
            }
        }
        lassign [$nearest getLocation] x y
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr added
        if {![dict exists $heads $key]} {
            set pins [lmap inst $insts {get_pins [$inst getName]/CLK}]
            # The head drives the whole leaf. As a clkbuf_4 it gave 881 clock
            # pins of the routed lane up to 269 ps of slew at the typical
            # corner (run L5), against 150 ps.
            set cell sky130_fd_sc_hd__clkbuf_16
            set driven $pins
            set head_net $net
        } else {
            set head [dict get $heads $key]
            set cell [expr {$deficit > 0.75 ? "sky130_fd_sc_hd__clkdlybuf4s25_2" : "sky130_fd_sc_hd__clkbuf_2"}]
            set driven [get_pins [$head getName]/A]
            set head_net [[$head findITerm A] getNet]
        }
        set name clk_balance_$added
        insert_buffer -buffer_cell $cell -net [get_nets [$head_net getName]] -load_pins $driven \
            -location $location -buffer_name $name -net_name ${name}_net
        set anchor [expr {[dict exists $heads $key] ? [[dict get $heads $key] findITerm A] : [[lindex $insts 0] findITerm CLK]}]
        foreach iterm [[$anchor getNet] getITerms] {
            if {[$iterm isOutputSignal]} { dict set heads $key [$iterm getInst] }
        }
        incr changed
    }
    puts "cts: balance round $round added $changed cells"
    if {!$changed} break
    estimate_parasitics -placement
}

# One cell adds about 0.3 ns at the slow corner, so a leaf can end late.
# Run L6 left the sts and fw port registers 0.3 ns after the mean. The last
# cell ahead of a late leaf's head is removed where that brings the leaf
# closer to the target.
set trimmed {}
dict for {key head} $heads {
    set insts [lmap name $key {$block findInst $name}]
    set late [expr {[mean_arrival $insts] - $target}]
    if {$late < 0.15} continue
    foreach iterm [[[$head findITerm A] getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {![string match clk_balance_* [$driver getName]]} continue
        set cell_delay [expr {[get_property [get_pins [$driver getName]/X] arrival_max_rise] \
            - [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
        if {$cell_delay < 2 * $late} { lappend trimmed [$driver getName] }
    }
}
if {[llength $trimmed]} {
    remove_buffers {*}$trimmed
    estimate_parasitics -placement
}
puts "cts: [llength $trimmed] balance cells ahead of late leaves removed"
puts "cts: [adopt_new_cells $before] balance cells"
global_connect
legalize

#------------------------------------------------------------------------------
# Timing repair
#------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_slacks cts {slow fast}
report_clock_skew -setup
report_clock_skew -hold

set before [instance_names]
repair_design
repair_timing -setup -setup_margin $setup_margin_ns
repair_timing -hold -hold_margin $hold_margin_ns
puts "cts: [adopt_new_cells $before] cells from repair"
global_connect
legalize

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

estimate_parasitics -placement
report_cells cts
report_slacks cts {slow fast}
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency

set arrivals {}
dict for {net insts} [flop_leaves] {
    foreach inst $insts { lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise] }
}
set arrivals [lsort -real $arrivals]
puts [format "cts: flop clock arrival at slow %.3f min, %.3f mean, %.3f max ns over %d flops" \
    [lindex $arrivals 0] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end] [llength $arrivals]]
report_checks -path_delay max -scenes slow -group_path_count 3 -digits 3
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3
puts "cts: [expr {[clock seconds] - $start}] s"

#------------------------------------------------------------------------------
# Database
#------------------------------------------------------------------------------

write_db $build_dir/cts.odb
