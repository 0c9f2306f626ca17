#==============================================================================
# finish.tcl : cfg_lane antenna closure, fill and final database
#==============================================================================

source flow/cfg_lane/back_settings.tcl

read_stage eco {slow fast} 0
set sdc_read 0
set start [clock seconds]
file mkdir $build_dir/reports
set_routing_layers -signal $signal_layers -clock $clock_layers

# A repair's detailed route reconnects the nets that it touched. Markers
# that the main route left are not its work, and iterating on them could
# take as long as the main route.
set repair_iterations [setting LANE_REPAIR_ITERATIONS 8]

#------------------------------------------------------------------------------
# Load pins
#------------------------------------------------------------------------------

# The second ECO round reroutes nets after its own repair, and left one
# driver at its load limit in run R3 (u_rep0/_6105_/Y, a nand3_1, 63.48 fF
# against 63.18 in sign-off and on the kit's extraction). repair_design runs
# once more on the kit's extraction of eco.odb, with no margin: at 2% it
# put 5 buffers on 8 nets, two of them in the crowded part of u_rep1, and
# three router passes left 271 markers (trial L9). Every cell stays locked
# but those that it changes and their neighbours within 2 um, and only the
# nets on moved or changed cells are routed again, with as many passes as
# an ECO round.
set cap_margin [setting LANE_FINISH_CAP_MARGIN_PCT 0]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A round's last router passes can lengthen a net in the crowded part of
# u_rep1 (trial L9b: u_rep1/_6674_, a nor4_1, to 26.1 fF against 20.15), so
# LANE_FINISH_LOAD_ROUNDS rounds may run, each on the kit's extraction of
# the one before, until one changes nothing.
set load_rounds [setting LANE_FINISH_LOAD_ROUNDS 1]
for {set load_round 1} {$load_round <= $load_rounds} {incr load_round} {
    if {$load_round == 1} {
        kit_extract $build_dir/finish_parasitics {slow fast} $build_dir/eco.odb
        read_lane_sdc
        set sdc_read 1
    } else {
        write_db $build_dir/finish_load.odb
        kit_extract $build_dir/finish_parasitics_$load_round {slow fast} $build_dir/finish_load.odb
    }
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

    global_route -start_incremental
    repair_design -cap_margin $cap_margin -slew_margin 0
    set added [adopt_new_cells $before]
    global_connect

    set boxes {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lassign [$inst getLocation] x y
            lappend boxes [list $x $y $x $y]
            if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
        }
    }
    set room [expr {int(2.0 * $dbu)}]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "LOCKED"} continue
        set master [[$inst getMaster] getName]
        if {$master eq $kit_tap_cell || $master eq $kit_tie_cell} continue
        set box [$inst getBBox]
        foreach changed $boxes {
            lassign $changed x0 y0 x1 y1
            if {[$box xMax] >= $x0 - $room && [$box xMin] <= $x1 + $room && [$box yMax] >= $y0 - $room && [$box yMin] <= $y1 + $room} {
                $inst setPlacementStatus PLACED
                break
            }
        }
    }
    puts "finish: load round $load_round, [llength $boxes] cells new or resized, $added of them new"
    if {![llength $boxes]} {
        global_route -end_incremental
        break
    }

    pad_replicas $::detail_pad_sites
    set_placement_padding -masters $::kit_tie_cell -left 1 -right 1
    detailed_placement
    settle_padding
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
            && [dict get $places $name] eq [list [$inst getLocation] [$inst getOrient]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -congestion_iterations 30 -allow_congestion
    puts "finish: load round $load_round, [dict size $touched] nets routed again"
    if {[dict size $touched]} {
        set_thread_count $route_threads
        detailed_route -output_drc $build_dir/reports/finish_load${load_round}_drc.rpt \
            -droute_end_iter [setting LANE_ECO_ITERATIONS 12] -verbose 1
    }
}

#------------------------------------------------------------------------------
# Antennas
#------------------------------------------------------------------------------

# Diodes may go on the ports' own nets, which repair must otherwise leave
# alone.
set kept {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
        lappend kept $net
        $net setDoNotTouch 0
    }
}

set violations [check_antennas -report_file $build_dir/reports/antenna_route.rpt]
set round 0

# Each round of repair needs another detailed route, which only redoes the
# nets that it touched.
while {$violations && $round < $antenna_rounds} {
    incr round
    set before [instance_names]
    repair_antennas $diode_cell -ratio_margin $antenna_margin_pct -diode_only
    puts "finish: round $round, [adopt_by_region $before] diodes for $violations nets"
    global_connect
    set_thread_count $route_threads
    detailed_route -output_drc $build_dir/reports/finish_drc.rpt \
        -droute_end_iter $repair_iterations -verbose 1
    set violations [check_antennas -report_file $build_dir/reports/antenna_final.rpt]
}
puts "finish: $violations antenna violations after $round repair rounds"
foreach net $kept { $net setDoNotTouch 1 }

#------------------------------------------------------------------------------
# Fill
#------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect

#------------------------------------------------------------------------------
# Database
#------------------------------------------------------------------------------

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

if {[catch {check_placement -verbose} message]} {
    puts "finish: check_placement failed: $message"
}

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

# The kit's extraction rules of each corner, close to but not the same as
# sign-off's extraction.
kit_extract $build_dir/parasitics {slow fast}
if {!$sdc_read} { read_lane_sdc }
report_cells finish
report_slacks finish {slow fast}
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 > $build_dir/reports/final_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $build_dir/reports/final_hold.txt
puts "finish: [expr {[clock seconds] - $start}] s"
