#==============================================================================
# chains.tcl : top scan chains stitched by location
#==============================================================================

# Sourced by place.tcl once global placement has set the flop locations.

set chain_grid 1024
set chain_ports {clk {16 17 18 19} ring_clk {20}}

#------------------------------------------------------------------------------
# Domains
#------------------------------------------------------------------------------

proc chain_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Index along a Hilbert curve of N x N cells, so that flops near each other
# on the die sit near each other in a chain.
proc hilbert_index {n x y} {
    set index 0
    for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        set index [expr {$index + $s * $s * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$n - 1 - $x}]
                set y [expr {$n - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

set chain_block [ord::get_db_block]
set die [$chain_block getDieArea]
set cell_size [expr {max([$die dx], [$die dy]) / double($chain_grid) + 1}]

set flops {}
foreach inst [$chain_block getInsts] {
    if {![string match *__sdf* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $chain_ports $port]} { error "chains: [$inst getName] is clocked from '$port'" }
    dict lappend flops $port $inst
}

#------------------------------------------------------------------------------
# Synchronizer pairs
#------------------------------------------------------------------------------

# A synchronizer's first stage is followed at once by its second stage, so
# no chain ends on a first stage and the first stage feeds no other flop.
set second_of {}
set seconds {}
foreach inst [$chain_block getInsts] {
    if {![string match */stage1* [$inst getName]] || ![string match *__sdf* [[$inst getMaster] getName]]} continue
    set partner ""
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [string match *__sdf* [[[$iterm getInst] getMaster] getName]]} {
            set partner [$iterm getInst]
        }
    }
    if {$partner eq ""} { error "chains: no second stage behind [$inst getName]" }
    dict set second_of $inst $partner
    dict set seconds $partner 1
}

#------------------------------------------------------------------------------
# Order and split
#------------------------------------------------------------------------------

proc curve_index {x y} {
    global die cell_size chain_grid
    set cell_x [expr {int(($x - [$die xMin]) / $cell_size)}]
    set cell_y [expr {int(($y - [$die yMin]) / $cell_size)}]
    return [hilbert_index $chain_grid $cell_x $cell_y]
}

# The flops of one clock net (a gate's output, or the ungated clock) stay
# together, and the nets follow each other by their centres, so a chain
# crosses between gated branches, whose clocks may be skewed in shift,
# about once a branch.
set chains {}
dict for {port insts} $flops {
    set groups {}
    foreach inst $insts {
        if {[dict exists $seconds $inst]} continue
        lassign [chain_centre $inst] x y
        set members [list $inst]
        if {[dict exists $second_of $inst]} { lappend members [dict get $second_of $inst] }
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list [curve_index $x $y] $members $x $y]
    }
    set units {}
    dict for {net group} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach unit $group {
            set sum_x [expr {$sum_x + [lindex $unit 2]}]
            set sum_y [expr {$sum_y + [lindex $unit 3]}]
        }
        set rank [curve_index [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        foreach unit [lsort -integer -index 0 $group] { lappend units [list $rank {*}[lrange $unit 0 1]] }
    }
    set units [lsort -integer -index 0 $units]
    set units [lmap unit $units {lrange $unit 1 2}]
    set indices [dict get $chain_ports $port]
    set count [llength $insts]
    set chain_count [llength $indices]
    set taken 0
    set chain 0
    set members {}
    foreach unit $units {
        lappend members {*}[lindex $unit 1]
        set taken [expr {$taken + [llength [lindex $unit 1]]}]
        if {$chain < $chain_count - 1 && $taken >= ($chain + 1) * $count / double($chain_count)} {
            dict set chains [lindex $indices $chain] $members
            set members {}
            incr chain
        }
    }
    dict set chains [lindex $indices $chain] $members
}

#------------------------------------------------------------------------------
# Stitch
#------------------------------------------------------------------------------

set chain_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set chain_output_gate [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1]
set row_step [expr {round($kit_row_height * [$chain_block getDbUnitsPerMicron])}]

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::chain_block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc connect_scan_input {inst net} {
    set iterm [$inst findITerm SCD]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# The input ports of the top chains read nothing in the RTL, so each gets a
# buffer beside its pin here.
proc scan_input_net {index} {
    set bterm [$::chain_block findBTerm "scan_in\[$index\]"]
    set port_net [$bterm getNet]
    set buffer [odb::dbInst_create $::chain_block $::chain_buffer scan_input_buffer_$index]
    set net [odb::dbNet_create $::chain_block scan_input_$index]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $net
    set box [$bterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setLocation [expr {[$box xMax] + 2 * $::row_step}] [expr {$y - $y % $::row_step}]
    $buffer setPlacementStatus PLACED
    return $net
}

# Each output port is driven through buffers from a tie cell, which the last
# flop of its chain replaces.
proc scan_output_join {index net} {
    set iterm ""
    foreach candidate [[[$::chain_block findBTerm "scan_out\[$index\]"] getNet] getITerms] {
        if {[$candidate isOutputSignal]} { set iterm $candidate }
    }
    for {set depth 0} {$depth < 8 && $iterm ne ""} {incr depth} {
        set input [[$iterm getInst] findITerm A]
        if {$input eq "NULL"} break
        set source [$input getNet]
        set driver ""
        foreach candidate [$source getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver ne "" && [[[$driver getInst] getMaster] getName] eq $::kit_tie_cell} {
            $input disconnect
            $input connect $net
            set tie [$driver getInst]
            set used 0
            foreach pin [$tie getITerms] {
                set pin_net [$pin getNet]
                if {[$pin isOutputSignal] && $pin_net ne "NULL" && [llength [$pin_net getITerms]] + [llength [$pin_net getBTerms]] > 1} { set used 1 }
            }
            if {!$used} {
                foreach pin [$tie getITerms] { if {[$pin getNet] ne "NULL"} { $pin disconnect } }
                odb::dbInst_destroy $tie
                if {[llength [$source getITerms]] == 0} { odb::dbNet_destroy $source }
            }
            return
        }
        set iterm $driver
    }
    error "chains: scan_out\[$index\] is not driven from a tie cell through buffers"
}

dict for {index members} $chains {
    set net [scan_input_net $index]
    set previous ""
    set branches 0
    set length 0.0
    foreach inst $members {
        if {$previous ne ""} {
            set net [output_net $previous Q]
            if {[[[$previous findITerm CLK] getNet] getName] ne [[[$inst findITerm CLK] getNet] getName]} { incr branches }
            lassign [chain_centre $previous] x0 y0
            lassign [chain_centre $inst] x1 y1
            set length [expr {$length + (abs($x1 - $x0) + abs($y1 - $y0)) / double([$chain_block getDbUnitsPerMicron])}]
        }
        connect_scan_input $inst $net
        set previous $inst
    }

    # The last flop has no reset, so the port would be unknown after reset
    # until the chain is loaded. A gate on the flop's own scan enable holds
    # the port low outside shift.
    set gate [odb::dbInst_create $chain_block $chain_output_gate scan_out_gate_$index]
    set gated [odb::dbNet_create $chain_block scan_out_gated_$index]
    [$gate findITerm A] connect [output_net $previous Q]
    [$gate findITerm B] connect [[$previous findITerm SCE] getNet]
    [$gate findITerm X] connect $gated
    $gate setLocation {*}[$previous getLocation]
    $gate setPlacementStatus PLACED
    scan_output_join $index $gated
    set domain [expr {$index == 20 ? "ring_clk" : "clk"}]
    puts [format "chains: scan_in\[%d\] to scan_out\[%d\], %4d flops on %s, %d changes of clock net, %.0f um between flops" \
        $index $index [llength $members] $domain $branches $length]
}
