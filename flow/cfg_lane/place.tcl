#==============================================================================
# place.tcl : cfg_lane port branches, placement, scan chains and repair
#==============================================================================

source flow/cfg_lane/settings.tcl

read_db $build_dir/pdn.odb
read_liberty $kit_slow_lib
set ::env(LANE_MODE) $sdc_mode
read_sdc $sdc_file
kit_wire_rc
set_dont_use $kit_dont_use

set block [ord::get_db_block]
set db    [ord::get_db]

proc group_name {inst} {
    set group [$inst getGroup]
    if {$group eq "NULL"} { return common }
    return [$group getName]
}

proc safe_name {name} { return [string map {[ _ ] {} / _} $name] }

# Give each group of loads on a port's net a buffer of its own, placed in
# that group, so that no cell inside the lane is shared between replicas.
proc branch_port {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} return
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { dict lappend loads [group_name [$iterm getInst]] $iterm }
    }
    if {![dict size $loads]} return
    set master [$::db findMaster $::branch_buffer]
    set port [safe_name [$bterm getName]]
    set buffers {}
    dict for {label iterms} $loads {
        set buffer [odb::dbInst_create $::block $master ${port}_in_$label]
        lappend buffers ${port}_in_$label
        set branch [odb::dbNet_create $::block ${port}_$label]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $branch
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        if {$label ne "common"} { [$::block findGroup $label] addInst $buffer }

        # Ports branched after global placement get their buffer at the
        # middle of its loads.
        set placed 0
        set x 0
        set y 0
        foreach iterm $iterms {
            set inst [$iterm getInst]
            if {![$inst isPlaced]} continue
            lassign [$inst getLocation] load_x load_y
            incr x $load_x
            incr y $load_y
            incr placed
        }
        if {$placed == [llength $iterms]} {
            $buffer setLocation [expr {$x / $placed}] [expr {$y / $placed}]
            $buffer setPlacementStatus PLACED
        }
    }
    # The port's own net only runs to the branch buffers and is left alone by
    # repair, which would otherwise share a buffer between groups. The branch
    # buffers are kept too, since cloning one connects the clone to the
    # port's net.
    set_dont_touch [get_nets [$net getName]]

    # global_connect leaves kept cells alone, so their supplies go on here.
    set supplies [dict create VPWR $::power_net VPB $::power_net VGND $::ground_net VNB $::ground_net]
    foreach name $buffers {
        foreach iterm [[$::block findInst $name] getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[dict exists $supplies $pin]} { $iterm connect [$::block findNet [dict get $supplies $pin]] }
        }
    }
    set_dont_touch [get_cells $buffers]
}

proc instance_names {} {
    set names {}
    foreach inst [$::block getInsts] { dict set names [$inst getName] 1 }
    return $names
}

# Buffers added by repair join the group of the cell that drives their net,
# traced back through other new buffers, before legalization.
proc adopt_new_cells {before} {
    set pending {}
    foreach inst [$::block getInsts] {
        if {![dict exists $before [$inst getName]]} { dict set pending $inst 1 }
    }
    set count [dict size $pending]
    while {[dict size $pending]} {
        set waiting {}
        dict for {inst unused} $pending {
            set driver ""
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach source [[$iterm getNet] getITerms] {
                    if {[$source isOutputSignal]} { set driver [$source getInst] }
                }
            }
            if {$driver ne "" && $driver ne $inst && [dict exists $pending $driver]} {
                dict set waiting $inst 1
            } elseif {$driver ne "" && [$driver getGroup] ne "NULL"} {
                [$driver getGroup] addInst $inst
            }
        }
        if {[dict size $waiting] == [dict size $pending]} { error "place: new cells drive each other in a loop" }
        set pending $waiting
    }

    # Repair names a buffer in the hierarchy of its loads, so a buffer that
    # joins the driving replica can carry another replica's name. It is
    # renamed after its group, as in the later stages.
    foreach inst [$::block getInsts] {
        if {[dict exists $before [$inst getName]] || [$inst getGroup] eq "NULL"} continue
        set group [[$inst getGroup] getName]
        if {[regexp {^(u_rep[0-9]+)/(.*)$} [$inst getName] -> prefix rest] && $prefix ne $group} {
            $inst rename ${group}_[string map {/ _} $rest]
        }
    }
    return $count
}

#------------------------------------------------------------------------------
# Input branches
#------------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
    if {[$bterm getName] eq "clk"} continue
    branch_port $bterm
}

#------------------------------------------------------------------------------
# Input buffer array
#------------------------------------------------------------------------------

# The state logic of the three replicas lined up across the stripes, and
# their voter nets filled met2 and met4 of the middle stripe over the 60% of
# its width that the state logic took (run L10). The buffer's flops are
# therefore placed as an array in the rows along one edge of each fence,
# and the rest of the replica spreads over the full width of the others.
proc place_buffer_array {replica side} {
    set box [lindex [[$::block findRegion ${replica}_fence] getBoundaries] 0]
    set flops {}
    set bits 0
    set pattern [string map [list @ $replica] {^@/buffer\\?\[([0-9]+)\\?\]\\?\[([0-9]+)\\?\]}]
    foreach inst [$::block getInsts] {
        if {[regexp $pattern [$inst getName] -> entry bit]} {
            dict set flops $entry $bit $inst
            set bits [expr {max($bits, $bit + 1)}]
        }
    }
    if {![dict size $flops]} { error "place: no input buffer flops in $replica" }

    set site [[lindex [$::block getRows] 0] getSite]
    set site_w [$site getWidth]
    set row_h [$site getHeight]
    set pitch [expr {([$box xMax] - [$box xMin]) / $bits}]
    set fixed {}
    foreach inst [$::block getInsts] {
        if {[$inst isFixed]} { lappend fixed [$inst getBBox] }
    }
    set count 0
    foreach entry [lsort -integer [dict keys $flops]] {
        if {$side eq "south"} {
            set y [expr {[$box yMin] + $entry * $row_h}]
        } else {
            set y [expr {[$box yMax] - ($entry + 1) * $row_h}]
        }
        set rows {}
        set taken {}
        foreach row [$::block getRows] {
            lassign [$row getOrigin] row_x row_y
            if {$row_y != $y} continue
            set row_box [$row getBBox]
            if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
            lappend rows $row
        }
        if {![llength $rows]} { error "place: no row at y $y in $replica" }
        set orient [[lindex $rows 0] getOrient]
        foreach inst_box $fixed {
            if {[$inst_box yMin] <= $y && [$inst_box yMax] > $y} { lappend taken [list [$inst_box xMin] [$inst_box xMax]] }
        }
        dict for {bit inst} [dict get $flops $entry] {
            set width [[$inst getMaster] getWidth]
            set x [expr {[$box xMin] + $bit * $pitch + ($pitch - $width) / 2}]
            set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_w) * $site_w}]
            set found ""
            for {set step 0} {$step < 200 && $found eq ""} {incr step} {
                foreach candidate [list [expr {$x + $step * $site_w}] [expr {$x - $step * $site_w}]] {
                    if {$found ne "" || $candidate < [$box xMin] || $candidate + $width > [$box xMax]} continue
                    set clear 1
                    foreach span $taken {
                        lassign $span x0 x1
                        if {$candidate < $x1 && $candidate + $width > $x0} { set clear 0 }
                    }
                    if {$clear} { set found $candidate }
                }
            }
            if {$found eq ""} { error "place: no free sites for buffer flop [$inst getName] in its row" }
            set x $found
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend taken [list $x [expr {$x + $width}]]
            incr count
        }
    }
    return $count
}

set arrays {}
if {$buffer_array} {
    foreach replica $replicas {
        set count [place_buffer_array $replica [dict get $buffer_sides $replica]]
        puts "place: $count input buffer flops of $replica in an array on its [dict get $buffer_sides $replica] edge"
        lappend arrays $replica
    }
}

#------------------------------------------------------------------------------
# Global placement
#------------------------------------------------------------------------------

# The placer's timing repair adds buffers that join no group.
set before [instance_names]
puts "place: [pad_replicas $pad_sites] replica cells padded by $pad_sites sites for global placement"
set place_options [list -timing_driven -density $place_density -keep_resize_below_overflow 0]
if {$place_routability} { lappend place_options -routability_driven }
if {$place_pad_sites > 0} { lappend place_options -pad_left $place_pad_sites -pad_right $place_pad_sites }
global_placement {*}$place_options
puts "place: [adopt_new_cells $before] cells from timing-driven placement"

# The array's flops may move again from here on, in legalization only.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
}

#------------------------------------------------------------------------------
# Scan chains
#------------------------------------------------------------------------------

# One chain per replica and one for the common logic, each ordered along the
# rows from the south edge, alternating direction at every row.
set chains [list u_rep0 u_rep1 u_rep2 common]
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    dict lappend flops [group_name $inst] $inst
}

set tie_nets {}
set index 0
foreach chain $chains {
    if {![dict exists $flops $chain]} { error "place: no scan flops in $chain" }
    set rows {}
    foreach inst [dict get $flops $chain] {
        lassign [$inst getLocation] x y
        dict lappend rows [expr {int(round($y / ($kit_row_height * [$block getDbUnitsPerMicron])))}] [list $x $inst]
    }
    set order {}
    set forward 1
    foreach row [lsort -integer [dict keys $rows]] {
        set line [lsort -integer -index 0 [dict get $rows $row]]
        if {!$forward} { set line [lreverse $line] }
        foreach entry $line { lappend order [lindex $entry 1] }
        set forward [expr {!$forward}]
    }

    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_in_$index]
        $scan_in connect $previous
    }
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [safe_name [$inst getName]]_q]
            [$inst findITerm Q] connect $previous
        }
    }
    # Every chain ends on a data flop without reset, so its scan_out would be
    # unknown after reset until the chain is loaded. A common gate beside the
    # pin holds the port low whenever scan_en is low.
    set enable_buffer [$block findInst scan_en_in_common]
    if {$enable_buffer eq "NULL"} { error "place: no common scan_en branch" }
    set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate] scan_out_gate_$index]
    set gated [odb::dbNet_create $block scan_out_gated_$index]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [[$enable_buffer findITerm X] getNet]
    [$gate findITerm X] connect $gated
    set pin [$scan_out getBBox]
    $gate setLocation [$pin xMin] [expr {max([$pin yMin], [[$block getCoreArea] yMin])}]
    $gate setPlacementStatus PLACED

    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        lappend tie_nets $old
        $scan_out disconnect
    }
    $scan_out connect $gated
    branch_port $scan_in
    puts "place: chain $index ($chain) holds [llength $order] flops"
    incr index
}

# A tie that held scan_out low and now drives nothing is removed.
foreach net [lsort -unique $tie_nets] {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set used 0
        foreach pin [$inst getITerms] {
            set other [$pin getNet]
            if {[$pin isOutputSignal] && $other ne "NULL" && $other ne $net} { set used 1 }
        }
        if {$used} continue
        foreach pin [$inst getITerms] { if {[$pin getNet] ne "NULL"} { $pin disconnect } }
        odb::dbInst_destroy $inst
    }
    if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
}

#------------------------------------------------------------------------------
# Output buffers and repair
#------------------------------------------------------------------------------

set before [instance_names]
buffer_ports -outputs -buffer_cell $port_buffer
puts "place: [adopt_new_cells $before] output buffers"

set before [instance_names]
repair_design
puts "place: [adopt_new_cells $before] cells from repair_design"

global_connect

#------------------------------------------------------------------------------
# Legalization
#------------------------------------------------------------------------------

mark_pin_pad
puts "place: [pad_replicas $detail_pad_sites] replica cells padded for legalization"
set_placement_padding -masters $kit_tie_cell -left 1 -right 1
detailed_placement
settle_padding
check_placement -verbose

#------------------------------------------------------------------------------
# Database
#------------------------------------------------------------------------------

write_db $build_dir/placed.odb
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v
