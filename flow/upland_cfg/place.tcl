#==============================================================================
# place.tcl : placement and electrical repair of the top
#==============================================================================

source flow/upland_cfg/setup.tcl

read_db [setting TOP_INPUT $build_dir/pdn.odb]
read_views_liberty
read_sdc [setting TOP_SDC constraints/upland_cfg.sdc]

# The flow leaves the test controls free, so repair builds their trees and
# sees the scan paths, which the mode's case analysis would hide.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

kit_wire_rc
set_routing_layers -signal met1-met5 -clock met3-met5
set_dont_use $kit_dont_use

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report_dir $build_dir/place
file mkdir $report_dir

#------------------------------------------------------------------------------
# Ties and port buffers
#------------------------------------------------------------------------------

set tie_lib [get_name [get_property [lindex [get_lib_cells */$kit_tie_cell] 0] library]]
repair_tie_fanout -separation 5 $tie_lib/$kit_tie_cell/LO
repair_tie_fanout -separation 5 $tie_lib/$kit_tie_cell/HI
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

#------------------------------------------------------------------------------
# SRAM address drivers
#------------------------------------------------------------------------------

# Each addr0 and addr1 pin gets its own buffer, placed just outside the
# bank's halo in line with the pin, so that only a few microns of wire are
# left between them. The pin takes 6.9 fF and that wire about 2 fF. Into
# 8 to 10 fF at ss_100C_1v60 a buf_12 gives 44 to 54 ps, the least of the
# kit's buffers: a buf_8 gives 47 to 59 ps and a buf_16, with its own larger
# output, 47 to 57 ps. The buffer is fixed after the first legalization,
# and its output net is kept from repair, so no later stage buffers that
# net. The path from the bank logic to the buffer's input is repaired as any
# other.
set driver_cell [setting TOP_SRAM_DRIVER sky130_fd_sc_hd__buf_12]
set driver_master [[ord::get_db] findMaster $driver_cell]
set driver_width [expr {[$driver_master getWidth]}]
set driver_height [expr {[$driver_master getHeight]}]
set halo [expr {round([setting TOP_FP_HALO_UM 2.0] * $dbu)}]
set driver_gap [expr {$halo + round(0.5 * $dbu)}]

# The lower left corner of a DRIVER cell in line with an SRAM pin, its near
# edge GAP from the macro edge on which the pin lies
proc outside_pin {iterm gap} {
    global driver_width driver_height
    set pin [$iterm getBBox]
    set box [[$iterm getInst] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set sides [list \
        [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap - $driver_width}] [expr {$y - $driver_height / 2}]] \
        [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] [expr {$y - $driver_height / 2}]] \
        [expr {$y - [$box yMin]}] [list [expr {$x - $driver_width / 2}] [expr {[$box yMin] - $gap - $driver_height}]] \
        [expr {[$box yMax] - $y}] [list [expr {$x - $driver_width / 2}] [expr {[$box yMax] + $gap}]]]
    set best ""
    foreach {distance point} $sides {
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $point] }
    }
    return [lindex $best 1]
}

set sram_drivers {}
foreach bank {0 1 2 3} {
    set sram [$block findInst u_bank$bank/u_sram]
    foreach iterm [$sram getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match addr* $pin] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        regexp {^(addr[01])\[([0-9]+)\]$} $pin -> bus bit
        set name sram_driver_bank${bank}_${bus}_$bit
        set driver [odb::dbInst_create $block $driver_master $name]
        set output [odb::dbNet_create $block ${name}_net]
        $iterm disconnect
        $iterm connect $output
        [$driver findITerm A] connect $net
        [$driver findITerm X] connect $output
        lassign [outside_pin $iterm $driver_gap] x y
        $driver setLocation $x $y
        $driver setPlacementStatus FIRM
        lappend sram_drivers [list $driver $iterm $x $y]
    }
}
global_connect

# Only the output net is kept from repair. A buffer that is itself kept
# stops the resizer from buffering its input net (RSZ-3006).
foreach entry $sram_drivers {
    set_dont_touch [get_nets [[[lindex $entry 1] getNet] getName]]
}
puts "place: [llength $sram_drivers] SRAM address drivers ($driver_cell) beside their pins"
if {[llength $sram_drivers] != 72} { error "place: expected 72 SRAM address pins, found [llength $sram_drivers]" }

#------------------------------------------------------------------------------
# Pipeline registers by their pins
#------------------------------------------------------------------------------

# A register is found from the macro pin or port it serves, through buffers
# and inverters, so the queries hold whatever the RTL names it.
proc is_repeater {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 0 }
    return [regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} [$master getName]]
}

proc is_flop {inst} { return [string match *__sdf* [[$inst getMaster] getName]] }

proc flop_driving {iterm} {
    for {set depth 0} {$depth < 6} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[is_flop $inst]} { return $inst }
        if {![is_repeater $inst]} { return "" }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

proc flops_loading {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
                if {[is_repeater $inst]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

# Registers that a net reaches through any logic
proc flops_behind {net} {
    set found {}
    set seen {}
    set nets [list $net]
    for {set depth 0} {$depth < 24 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[is_flop $inst]} {
                    if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
                    continue
                }
                if {[[$inst getMaster] isBlock] || [dict exists $seen $inst]} continue
                dict set seen $inst 1
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set nets $next
    }
    return [lsort -unique $found]
}

proc flop_outputs {flop} {
    set nets {}
    foreach iterm [$flop getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

# The point just outside the macro edge nearest to a pin, a halo and a few
# microns away, so the register sits beside the pin it serves.
proc beside {iterm clearance} {
    set pin [$iterm getBBox]
    set box [[$iterm getInst] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gap [expr {round($clearance * $::dbu)}]
    set sides [list \
        [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap}] $y] \
        [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] $y] \
        [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $gap}]] \
        [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $gap}]]]
    set best ""
    foreach {distance point} $sides {
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $point] }
    }
    return [lindex $best 1]
}

set pinned {}
proc pin_near {inst point} {
    global pinned
    if {[lsearch -exact $pinned $inst] >= 0} return
    set master [$inst getMaster]
    lassign $point x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus FIRM
    lappend pinned $inst
}

set clearance 6.0
set read_flops {}
set counts {request 0 read 0 ring_in 0 ring_out 0}
foreach bank {u_bank0/u_sram u_bank1/u_sram u_bank2/u_sram u_bank3/u_sram} {
    set sram [$block findInst $bank]
    foreach iterm [$sram getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[string match addr1* $pin] || $pin eq "csb1"} {
            set flop [flop_driving $iterm]
            if {$flop eq ""} { puts "place: no register drives $bank/$pin"; continue }
            set depth [expr {[string match addr1* $pin] ? $clearance + double($driver_width) / $dbu : $clearance}]
            pin_near $flop [beside $iterm $depth]
            dict incr counts request
        } elseif {[string match dout1* $pin] && [$iterm getNet] ne "NULL"} {
            foreach flop [flops_loading [$iterm getNet]] {
                lappend read_flops $flop
                pin_near $flop [beside $iterm $clearance]
                dict incr counts read
            }
        }
    }
}

# The ring enters at the hub's west end and leaves at its east end.
foreach {group pattern} {ring_in ring_in_* ring_out ring_out_*} {
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set box [$bterm getBBox]
        set inward [expr {$group eq "ring_in" ? 25.0 : -25.0}]
        set point [list [expr {([$box xMin] + [$box xMax]) / 2 + round($inward * $dbu)}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {$group eq "ring_in"} {
            set flops [flops_loading [$bterm getNet]]
        } else {
            set flops {}
            foreach iterm [[$bterm getNet] getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[is_flop $inst]} {
                    lappend flops $inst
                } elseif {[is_repeater $inst]} {
                    lappend flops [flop_driving [$inst findITerm A]]
                }
            }
        }
        foreach flop $flops {
            if {$flop eq ""} continue
            pin_near $flop $point
            dict incr counts $group
        }
    }
}

# Return registers sit in the hub at the mouth of their lane's spine, in a
# block of rows a little inside the hub so legalization keeps them there.
set upper_bank [[$block findInst u_bank0/u_sram] getBBox]
set lower_bank [[$block findInst u_bank2/u_sram] getBBox]
set spine_x [expr {([$upper_bank xMax] + [[[$block findInst u_bank1/u_sram] getBBox] xMin]) / 2}]
dict set counts return 0
set return_points {}
foreach {lane side row} {u_lane_nw -1 upper u_lane_ne 1 upper u_lane_sw -1 lower u_lane_se 1 lower} {
    set index 0
    foreach iterm [[$block findInst $lane] getITerms] {
        if {![regexp {^gl_rd_(valid|data|uncorr)} [[$iterm getMTerm] getName]]} continue
        set flop [flop_driving $iterm]
        if {$flop eq ""} continue
        set x [expr {$spine_x + $side * round((15.0 + 14.0 * ($index % 7)) * $dbu)}]
        set depth [expr {round((30.0 + 2 * $kit_row_height * ($index / 7)) * $dbu)}]
        set y [expr {$row eq "upper" ? [$upper_bank yMin] - $depth : [$lower_bank yMax] + $depth}]
        pin_near $flop [list $x $y]
        dict set return_points [$flop getName] [list $x $y]
        dict incr counts return
        incr index
    }
}

# Decode registers between the read and return registers sit beside the
# return register that they feed. The error log also reads the decoded
# word, and run T7 placed one such register (corr_uncorr) outside the hub.
dict set counts decode 0
set decode {}
foreach flop $read_flops {
    foreach net [flop_outputs $flop] { lappend decode {*}[flops_behind $net] }
}
foreach flop [lsort -unique $decode] {
    foreach net [flop_outputs $flop] {
        foreach loaded [flops_behind $net] {
            if {![dict exists $return_points [$loaded getName]]} continue
            pin_near $flop [dict get $return_points [$loaded getName]]
            dict incr counts decode
            break
        }
        if {[lsearch -exact $pinned $flop] >= 0} break
    }
}

dict for {group count} $counts {
    puts "place: $count $group registers held in place"
    if {$count == 0} { error "place: found no $group register" }
}

#------------------------------------------------------------------------------
# Global placement
#------------------------------------------------------------------------------

# The hub's cells gather where the spines cross. At a target density of 0.60
# the 50 um bins there held 0.65 to 0.75 of cell area and up to 0.54 pins
# per um2 after the tree and repair (run R8), and an ECO's reroute of a
# few nets there took hours. The hub column as a whole is a third full.
set_placement_padding -masters $kit_tie_cell -left 1 -right 1
global_placement -density [setting TOP_PLACE_DENSITY 0.45] -pad_left 1 -pad_right 1 -timing_driven

foreach inst $pinned { $inst setPlacementStatus PLACED }
foreach entry $sram_drivers { [lindex $entry 0] setPlacementStatus PLACED }
detailed_placement

# The drivers keep the places that legalization gave them.
set moved 0.0
set reach 0.0
foreach entry $sram_drivers {
    lassign $entry driver iterm x y
    $driver setPlacementStatus FIRM
    lassign [$driver getLocation] placed_x placed_y
    set moved [expr {max($moved, (abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu))}]
    set pin [$iterm getBBox]
    set output [[$driver findITerm X] getBBox]
    set distance [expr {abs(([$pin xMin] + [$pin xMax] - [$output xMin] - [$output xMax]) / 2) \
        + abs(([$pin yMin] + [$pin yMax] - [$output yMin] - [$output yMax]) / 2)}]
    set reach [expr {max($reach, $distance / double($dbu))}]
}
puts [format "place: SRAM address drivers fixed, moved at most %.2f um by legalization, outputs at most %.2f um from their pins" \
    $moved $reach]

#------------------------------------------------------------------------------
# Scan chains
#------------------------------------------------------------------------------

source flow/upland_cfg/chains.tcl

#------------------------------------------------------------------------------
# Repair
#------------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 3 > $report_dir/before_repair.rpt
report_tns -digits 3 >> $report_dir/before_repair.rpt
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
set_placement_padding -masters $kit_tie_cell -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

# The reports take mode func as sign-off reads it, with the test controls
# held low again.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "place: setup WNS %.3f ns, TNS %.3f ns at %s in mode func" $worst $total $corner]
foreach group {clk ring_clk asynchronous {path delay}} {
    set tag [string map {" " _} $group]
    report_checks -path_delay max -path_group $group -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/setup_$tag.rpt
}
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/setup_ends.rpt

# The worst path through each group of lane pins gives the top's share of
# the lane's port budgets.
foreach {group pattern} {stream in_* quadrant fw_* readback rb_* bank_read gl_rd_* bank_write gl_wr_* control ctl_* status sts_*} {
    foreach direction {input output} {
        set pins [get_pins -quiet u_lane_*/$pattern -filter "direction == $direction"]
        if {[llength $pins]} {
            report_checks -path_delay max -through $pins -digits 3 > $report_dir/lane_${group}_$direction.rpt
        }
    }
}

report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
check_setup -verbose > $report_dir/check_setup.rpt
set handle [open $report_dir/electrical.rpt]
puts "place: [regexp -all VIOLATED [read $handle]] electrical violations"
close $handle

set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
    set cell_area [expr {$cell_area + $area}]
    incr cells
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
puts [format "place: %d cells of %.0f um2, %.1f%% of the rows; %.1f%% of the core with the macros" \
    $cells $cell_area [expr {100.0 * $cell_area / $row_area}] [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

set output [setting TOP_OUTPUT $build_dir/placed.odb]
write_def [file rootname $output].def
stage_done place $output
