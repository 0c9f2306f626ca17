#==============================================================================
# eco.tcl : cfg_lane repair on the routed database
#==============================================================================

# One round on the routed lane: the margin blockages are set back from the
# core, and slew, capacitance, setup and hold are repaired. Unchanged cells
# stay where they are, and only nets whose cells changed or moved are routed
# again. LANE_ECO_SPREAD=1 also spreads the cells around the router's
# remaining markers and routes the nets that hold them again (run L8).

source flow/cfg_lane/back_settings.tcl

# A round reads LANE_ECO_INPUT and writes LANE_ECO_OUTPUT, so that a second
# round can repair the first round's routes.
set eco_input  [setting LANE_ECO_INPUT route]
set eco_output [setting LANE_ECO_OUTPUT eco]
read_stage $eco_input {slow fast} 0
set start [clock seconds]

# LANE_ECO=0 passes the routed database on untouched, for a run that stops
# ahead of the repair.
if {![setting LANE_ECO 1]} {
    puts "eco: skipped by LANE_ECO=0, the routed database is passed on unchanged"
    write_db $build_dir/$eco_output.odb
    exit
}
file mkdir $build_dir/reports
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Extracted parasitics
kit_extract $build_dir/${eco_output}_parasitics/before {slow fast} $build_dir/$eco_input.odb
read_lane_sdc
report_slacks eco_before {slow fast}

#------------------------------------------------------------------------------
# Margin blockages
#------------------------------------------------------------------------------

# The blockages over the east and west margins are wide shapes, so the
# router keeps a wire from them by the wide-metal spacing of the layer's
# table (0.28 um on met1 and met2), not by its minimum spacing (0.14 um).
# The global-route stage set them back by the minimum (run L7: 30 met1
# spacing markers at x = 685.43 um). They are set back here by the widest
# spacing of the table.
proc wide_spacing {name} {
    set source [open $::kit_tech_lef]
    set text [read $source]
    close $source
    if {![regexp "LAYER $name\\M(.*?)END $name\\M" $text -> body]} { error "eco: layer $name not in $::kit_tech_lef" }
    set widest 0.0
    if {[regexp {SPACINGTABLE(.*?);} $body -> table]} {
        foreach {keyword width spacing} [regexp -all -inline {WIDTH\s+([0-9.]+)\s+([0-9.]+)} $table] {
            set widest [expr {max($widest, $spacing)}]
        }
    }
    if {$widest == 0.0} { error "eco: no spacing table for $name" }
    return $widest
}

set moved_blockages 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [lsearch {met1 met2 met3 met4} [$layer getName]] < 0} continue
    set gap [expr {int(round([wide_spacing [$layer getName]] * $dbu))}]
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    if {$x1 <= [$core xMin]} {
        set x1 [expr {[$core xMin] - $gap}]
    } elseif {$x0 >= [$core xMax]} {
        set x0 [expr {[$core xMax] + $gap}]
    } else {
        continue
    }
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
    incr moved_blockages
}
puts "eco: $moved_blockages margin blockages set back by the wide-metal spacing"

#------------------------------------------------------------------------------
# Cells around the remaining markers
#------------------------------------------------------------------------------

# The markers that the detailed route left lie among abutted single-height
# gates (nand2_1, nand3_1, a21oi_1, o21ai_0 in run L7), where met1 has no
# room to reach every pin. Each cell within LANE_ECO_PAD_UM of a marker is
# padded by one site on each side, and the cells within LANE_ECO_WINDOW_UM
# may move to make room. Cells on clock nets stay, so the tree is not
# touched, and markers beside the margins need no cell to move.
set pad_um    [setting LANE_ECO_PAD_UM 1.5]
set window_um [setting LANE_ECO_WINDOW_UM 12]
set markers {}
set marker_nets {}
set drc_report [setting LANE_ECO_MARKERS $build_dir/reports/route_drc.rpt]
if {![file exists $drc_report]} { error "eco: $drc_report is missing" }
set source [open $drc_report]
while {[gets $source line] >= 0} {
    if {[regexp {srcs:(.*)} $line -> names]} {
        foreach {match name} [regexp -all -inline {net:(\S+)} $names] { lappend marker_nets $name }
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        lappend markers [list [expr {int($x0 * $dbu)}] [expr {int($y0 * $dbu)}] [expr {int($x1 * $dbu)}] [expr {int($y1 * $dbu)}]]
    }
}
close $source

proc near {box marker distance} {
    lassign $marker x0 y0 x1 y1
    return [expr {[$box xMax] >= $x0 - $distance && [$box xMin] <= $x1 + $distance &&
                  [$box yMax] >= $y0 - $distance && [$box yMin] <= $y1 + $distance}]
}

proc on_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return [string match *clk* [[$inst getMaster] getName]]
}

set margin [expr {int(2.0 * $dbu)}]
set inner {}
set spread [setting LANE_ECO_SPREAD 0]
foreach marker [expr {$spread ? $markers : {}}] {
    lassign $marker x0 y0 x1 y1
    if {$x1 < [$core xMin] + $margin || $x0 > [$core xMax] - $margin} continue
    lappend inner $marker
}
set pad_dbu    [expr {int($pad_um * $dbu)}]
set window_dbu [expr {int($window_um * $dbu)}]
set padded {}
set free {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set master [[$inst getMaster] getName]
    if {$master eq $kit_tap_cell || $master eq $kit_tie_cell || [on_clock $inst]} continue
    set box [$inst getBBox]
    foreach marker $inner {
        if {[near $box $marker $window_dbu]} {
            dict set free $inst 1
            if {[near $box $marker $pad_dbu]} { dict set padded $inst 1 }
        }
    }
}
puts "eco: [llength $markers] markers, [llength $inner] inside the core, [dict size $padded] cells padded, [dict size $free] cells free to move"

#------------------------------------------------------------------------------
# Repair
#------------------------------------------------------------------------------

# Every cell is locked through the repair. Afterwards the cells around the
# markers, and those within LANE_ECO_ROOM_UM of a new or resized cell, are
# freed, so that legalization finds room next to the cells that changed.
# The default of 0 frees only the cells that abut them. Each freed cell that
# moves has its nets routed again, and in run R3's first round one such net
# grew from 464 to 1,458 um (run L19).
set room_um [setting LANE_ECO_ROOM_UM 0]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

set before [instance_names]
set masters {}
set places {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

# The timer works on the extracted parasitics. The resizer has no estimate
# of its own in this session (EST-0027) and takes wire-load models for the
# nets that it changes. Estimates from the placement in place of the
# extraction found no setup violation on this lane (run L8).
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin_ns
repair_timing -hold -hold_margin $hold_margin_ns
set added [adopt_new_cells $before]
global_connect

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed [list [$inst getBBox] [$inst getLocation]]
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
}
set room_dbu [expr {int($room_um * $dbu)}]
set boxes {}
foreach entry $changed {
    lassign [lindex $entry 1] x y
    lappend boxes [list $x $y $x $y]
}
set freed 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "LOCKED"} continue
    set master [[$inst getMaster] getName]
    if {$master eq $kit_tap_cell || $master eq $kit_tie_cell || [on_clock $inst]} continue
    set box [$inst getBBox]
    set release [dict exists $free $inst]
    if {!$release} {
        foreach changed_box $boxes {
            if {[near $box $changed_box $room_dbu]} { set release 1; break }
        }
    }
    if {$release} { $inst setPlacementStatus PLACED; incr freed }
}
puts "eco: [llength $changed] new or resized cells, $freed cells free to move"

pad_replicas $::detail_pad_sites
dict for {inst unused} $padded { dpl::set_padding_inst $inst 1 1 }
set_placement_padding -masters $::kit_tie_cell -left 1 -right 1
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { lappend locked $inst }
}
detailed_placement

# In the packed bands a resized cell can find room only far from its place
# (run L19: an o21ai_4 moved by 158 um), and its rerouted nets then cost more
# than the resize gained. Such a cell gets its old master back, every cell
# goes back to its place, and the rest is legalized again.
set move_limit [expr {int([setting LANE_ECO_MOVE_LIMIT_UM 10] * $dbu)}]
set far {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    lassign [lindex [dict get $places $name] 0] x0 y0
    lassign [$inst getLocation] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) > $move_limit} { lappend far $inst }
}
if {[llength $far]} {
    foreach inst $far {
        $inst swapMaster [[ord::get_db] findMaster [dict get $masters [$inst getName]]]
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $places $name] || [$inst getPlacementStatus] eq "LOCKED"} continue
        lassign [dict get $places $name] location orient
        $inst setOrient $orient
        $inst setLocation {*}$location
    }
    foreach inst $locked { $inst setPlacementStatus LOCKED }
    detailed_placement
}
settle_padding $padded
puts "eco: [llength $far] resized cells moved over [setting LANE_ECO_MOVE_LIMIT_UM 10] um, resize undone"
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# Nets whose pins changed or moved, or that hold a marker, lose their wires
# and are routed again.
set touched {}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [dict get $places $name] eq [list [$inst getLocation] [$inst getOrient]]} continue
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} { incr moved }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
    }
}
foreach name [expr {$spread ? [lsort -unique $marker_nets] : {}}] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial]} { dict set touched $name $net }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_iterations 30 -allow_congestion
puts "eco: $added new cells, $moved cells moved, [dict size $touched] nets rerouted"

set repair_iterations [setting LANE_ECO_ITERATIONS 12]
set_thread_count [setting LANE_ECO_THREADS $route_threads]
detailed_route -output_drc $build_dir/reports/${eco_output}_drc.rpt \
    -droute_end_iter $repair_iterations -verbose 1

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

# The database is written ahead of extraction, which drops the router's
# patches.
write_db $build_dir/$eco_output.odb
kit_extract $build_dir/${eco_output}_parasitics/after {slow fast}
report_cells eco
report_slacks eco {slow fast}
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 > $build_dir/reports/${eco_output}_setup.txt
puts "eco: [expr {[clock seconds] - $start}] s"
