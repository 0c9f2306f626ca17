#==============================================================================
# eco_fix.tcl : clock pins of late scan chain heads
#==============================================================================
#
# Runs on the last final round's database. The head of each scan chain is a
# port register, since its SCD input comes from a scan_in port. A head that
# sits at the end of a deep gated branch is clocked later than the others
# (run R9: u_log.waiting[152] 0.76 ns after the mean of the port registers,
# against 0.5 ns), so its clock pin moves up its branch to an earlier net of
# the same gated clock, and the next flop of its chain gets a delay cell on
# its SCD pin for hold.

source flow/upland_cfg/setup.tcl
source flow/upland_cfg/route_clean.tcl
source flow/upland_cfg/guides.tcl

set input      [setting TOP_INPUT $build_dir/final.odb]
set output     [setting TOP_OUTPUT $build_dir/eco/fix.odb]
set lane_views [setting TOP_LANE_VIEWS $views_dir]
set report_dir [setting TOP_ECO_REPORTS $build_dir/eco/fix]
set skew_limit [setting TOP_FIX_SKEW_NS 0.35]
set_thread_count [setting TOP_THREADS 6]
file mkdir $report_dir
set start [clock seconds]

read_db $input
read_liberty [dict get $corner_lib ss_100C_1v60]
read_liberty $views_dir/${sram_master}_flow.lib
read_liberty $lane_views/${lane_master}_ss_100C_1v60.lib
set_routing_layers -signal met1-met5 -clock met3-met5
kit_extract $report_dir/parasitics slow $input
set ::clock_tree_built 1
read_sdc [setting TOP_SDC constraints/upland_cfg.sdc]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc db_inst {name} {
    set inst [[ord::get_db_block] findInst [string map [list \[ \\\[ \] \\\]] $name]]
    if {$inst eq "NULL"} { error "eco_fix: instance $name not found" }
    return $inst
}

proc db_net {name} {
    set net [[ord::get_db_block] findNet [string map [list \[ \\\[ \] \\\]] $name]]
    if {$net eq "NULL"} { error "eco_fix: net $name not found" }
    return $net
}

#------------------------------------------------------------------------------
# Chain heads
#------------------------------------------------------------------------------

# Flops reached from a scan_in port through buffers and delay cells
proc chain_heads {} {
    set heads {}
    foreach port [get_ports scan_in*] {
        set nets [list [get_nets [get_full_name $port]]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $pin]
                set master [get_property $cell ref_name]
                if {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} $master]} {
                    lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                } elseif {[get_property $pin lib_pin_name] in {SCD D}} {
                    lappend heads [get_full_name $cell]
                }
            }
        }
    }
    return [lsort -unique $heads]
}

proc clock_arrival {cell} {
    return [get_property [get_pins $cell/CLK] arrival_max_rise]
}

set heads [chain_heads]
set arrivals {}
foreach head $heads {
    set pin [get_pins -quiet $head/CLK]
    if {$pin eq ""} continue
    set clock [get_property [lindex [get_property $pin clocks] 0] full_name]
    dict lappend arrivals $clock [list $head [clock_arrival $head]]
}

remove_fillers
set hold_cell sky130_fd_sc_hd__dlygate4sd3_1
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
set saved_guides [save_guides]
global_route -start_incremental
set touched {}
dict for {clock entries} $arrivals {
    set sum 0.0
    foreach entry $entries { set sum [expr {$sum + [lindex $entry 1]}] }
    set mean [expr {$sum / [llength $entries]}]
    foreach entry $entries {
        lassign $entry head arrival
        puts [format "eco_fix: %s head %s clock at %.3f ns, mean %.3f ns" $clock $head $arrival $mean]
        if {$arrival - $mean <= $skew_limit} continue

        # Up the branch while the driver is a buffer and the net above it
        # is still later than the mean
        set clock_pin [get_pins $head/CLK]
        set net [get_nets -of_objects $clock_pin]
        set target $net
        for {set level 0} {$level < 2} {incr level} {
            set driver [get_pins -of_objects $target -filter "direction == output"]
            set cell [get_cells -of_objects $driver]
            if {![regexp {__clkbuf_} [get_property $cell ref_name]]} break
            set above [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
            set target $above
            set above_arrival [get_property [get_pins -of_objects $cell -filter "direction == input"] arrival_max_rise]
            if {$above_arrival <= $mean} break
        }
        if {$target eq $net} { error "eco_fix: no earlier net of the same clock above $head" }
        set iterm [[db_inst $head] findITerm CLK]
        $iterm disconnect
        $iterm connect [db_net [get_full_name $target]]
        foreach name [list [get_full_name $net] [get_full_name $target]] {
            dict set touched $name [db_net $name]
        }
        puts "eco_fix: $head clock from [get_full_name $net] to [get_full_name $target]"

        # The head now launches earlier, so the next flop of its chain gets a
        # delay cell on its SCD pin (run R9 without it: hold -0.037 ns at
        # ff_n40C_1v95 from u_log.waiting[152] to u_log.waiting[150]/SCD).
        set q_net [get_nets -of_objects [get_pins $head/Q]]
        foreach load [get_pins -of_objects $q_net -filter "direction == input"] {
            if {[get_property $load lib_pin_name] ne "SCD"} continue
            lassign [[db_inst [get_full_name [get_cells -of_objects $load]]] getLocation] x y
            insert_buffer -buffer_cell $hold_cell -load_pins $load \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name eco_hold -net_name eco_hold_net
            dict set touched [get_full_name $q_net] [db_net [get_full_name $q_net]]
            dict set touched [get_full_name [get_nets -of_objects $load]] [db_net [get_full_name [get_nets -of_objects $load]]]
            puts "eco_fix: $hold_cell ahead of [get_full_name $load]"
        }
    }
}

# New cells alone may move in legalization.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    if {[dict exists $before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters $kit_tie_cell -left 0 -right 0
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

#------------------------------------------------------------------------------
# Route
#------------------------------------------------------------------------------

dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco_fix: [dict size $touched] nets routed again"
global_route -end_incremental
puts "eco_fix: guides of [restore_guides $saved_guides $touched] untouched nets put back"
global_connect
set markers [route_clean $report_dir/drc.rpt [setting TOP_ECO_CLEAN_ROUNDS 3]]
puts "eco_fix: $markers router violations"

set violations [check_antennas -report_file $report_dir/antenna.rpt]
puts "eco_fix: $violations antenna violations"
foreach head $heads {
    if {[get_pins -quiet $head/CLK] eq ""} continue
    puts [format "eco_fix: head %s clock at %.3f ns before extraction" $head [clock_arrival $head]]
}

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
write_def [file rootname $output].def
write_verilog [file rootname $output].v
puts "eco_fix: [expr {[clock seconds] - $start}] s"
stage_done eco_fix $output
