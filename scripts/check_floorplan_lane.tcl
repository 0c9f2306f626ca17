#==============================================================================
# check_floorplan_lane.tcl : placed lane against its floorplan targets
#==============================================================================

source flow/cfg_lane/settings.tcl

# Targets of the specification, which the flow's settings must not move
set target_utilization   0.50
set utilization_margin   0.02
set target_aspect        1.5
set aspect_margin        0.02
set min_separation_um    20.0
set allowed_layers       {met1 met2 met3 met4}

set stage [setting LANE_CHECK_STAGE placed]
set failures {}
set checked {}

proc fail {item text} {
    lappend ::failures "$item: $text"
}

proc pass {item text} {
    lappend ::checked "$item: $text"
}

read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} { return [expr {double($value) / $::dbu}] }

proc physical_only {inst} {
    set type [[$inst getMaster] getType]
    return [expr {[string match CORE_WELLTAP* $type] || [string match CORE_SPACER* $type] ||
                  [string match ENDCAP* $type] || [[$inst getMaster] getName] eq $::kit_tap_cell}]
}

# The flow ends every scan chain on a common AND gate that holds scan_out
# low outside shift: one input from the scan_en branch, the output on to a
# scan_out port directly or through one buffer.
proc scan_output_gate {inst} {
    if {![regexp {__and2_[0-9]+$} [[$inst getMaster] getName]]} { return 0 }
    set enabled 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        for {set depth 0} {$depth < 12 && $net ne "NULL" && !$enabled} {incr depth} {
            foreach bterm [$net getBTerms] { if {[$bterm getName] eq "scan_en"} { set enabled 1 } }
            set next "NULL"
            foreach source [$net getITerms] {
                if {[$source isOutputSignal] && [regexp {__(buf|clkbuf)_[0-9]+$} [[[$source getInst] getMaster] getName]]} {
                    set next [[[$source getInst] findITerm A] getNet]
                }
            }
            set net $next
        }
    }
    set output ""
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set output [$iterm getNet] } }
    if {!$enabled || $output eq "" || $output eq "NULL"} { return 0 }
    set nets [list $output]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [regexp {__buf_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
            lappend nets [[[$iterm getInst] findITerm X] getNet]
        }
    }
    foreach net $nets {
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] { if {[string match scan_out* [$bterm getName]]} { return 1 } }
    }
    return 0
}

proc box_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_inside {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}]
}

proc inst_box {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

#------------------------------------------------------------------------------
# Utilization at the floorplan
#------------------------------------------------------------------------------

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build_dir/floorplan.odb
set floorplan [[$floorplan_db getChip] getBlock]
set floorplan_core [$floorplan getCoreArea]
set cell_area 0.0
set synthesized {}
foreach inst [$floorplan getInsts] {
    if {[physical_only $inst]} continue
    dict set synthesized [$inst getName] 1
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$cell_area / ([um [$floorplan_core dx]] * [um [$floorplan_core dy]])}]
if {abs($utilization - $target_utilization) > $utilization_margin} {
    fail utilization [format "%.2f%% at the floorplan, target %.0f%% +- %.0f" [expr {100 * $utilization}] \
        [expr {100 * $target_utilization}] [expr {100 * $utilization_margin}]]
} else {
    pass utilization [format "%.2f%% at the floorplan" [expr {100 * $utilization}]]
}

#------------------------------------------------------------------------------
# Outline
#------------------------------------------------------------------------------

set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - $target_aspect) > $aspect_margin} {
    fail aspect [format "die %.2f x %.2f um has aspect %.3f" [um [$die dx]] [um [$die dy]] $aspect]
} else {
    pass aspect [format "die %.2f x %.2f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $aspect]
}
if {[$die xMin] != 0 || [$die yMin] != 0} { fail outline "the die does not start at the origin" }

#------------------------------------------------------------------------------
# Replica fences
#------------------------------------------------------------------------------

set fences {}
foreach replica $replicas {
    set group [$block findGroup $replica]
    if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
        fail fences "$replica has no group with a region"
        continue
    }
    set region [$group getRegion]
    if {[$region getRegionType] ne "EXCLUSIVE"} { fail fences "region of $replica is [$region getRegionType]" }
    set boxes {}
    foreach box [$region getBoundaries] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $boxes] != 1} { fail fences "region of $replica has [llength $boxes] boxes, one is planned" }
    dict set fences $replica [lindex $boxes 0]
}

# Separation of every pair, and the channels between neighbouring fences
set names [dict keys $fences]
for {set i 0} {$i < [llength $names]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
        lassign [dict get $fences [lindex $names $i]] ax0 ay0 ax1 ay1
        lassign [dict get $fences [lindex $names $j]] bx0 by0 bx1 by1
        set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
        set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
        set gap [um [expr {hypot($dx, $dy)}]]
        set pair "[lindex $names $i] and [lindex $names $j]"
        if {$gap < $min_separation_um} {
            fail separation [format "%s are %.2f um apart" $pair $gap]
        } else {
            pass separation [format "%s are %.2f um apart" $pair $gap]
        }
    }
}

# A channel lies between two fences that face each other across a gap
set channels {}
for {set i 0} {$i < [llength $names]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
        lassign [dict get $fences [lindex $names $i]] ax0 ay0 ax1 ay1
        lassign [dict get $fences [lindex $names $j]] bx0 by0 bx1 by1
        set x0 [expr {max($ax0, $bx0)}]
        set x1 [expr {min($ax1, $bx1)}]
        set y0 [expr {max($ay0, $by0)}]
        set y1 [expr {min($ay1, $by1)}]
        set gap {}
        if {$x0 < $x1 && $y0 >= $y1} { set gap [list $x0 $y1 $x1 $y0] }
        if {$y0 < $y1 && $x0 >= $x1} { set gap [list $x1 $y0 $x0 $y1] }
        if {![llength $gap]} continue
        set between 0
        dict for {replica fence} $fences {
            if {[box_overlap $gap $fence]} { set between 1 }
        }
        if {!$between} { lappend channels $gap }
    }
}

#------------------------------------------------------------------------------
# Cells in fences and channels
#------------------------------------------------------------------------------

set misplaced 0
set in_channel 0
set unplaced 0
set counts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [inst_box $inst]
    foreach channel $channels {
        if {[box_overlap $box $channel]} {
            incr in_channel
            if {$in_channel <= 5} { puts "check_floorplan_lane: $name lies in a keep-out channel" }
        }
    }
    if {[physical_only $inst]} continue

    # Synthesized cells belong to the replica of their name. A cell that the
    # flow added must be a buffer or an inverter, in its driver's group
    # unless a port drives it.
    set group [$inst getGroup]
    set member [expr {$group eq "NULL" ? "" : [$group getName]}]
    set problem ""
    if {[dict exists $synthesized $name]} {
        set owner ""
        foreach replica $replicas { if {[string match "$replica/*" $name]} { set owner $replica } }
        if {$member ne $owner} { set problem "belongs to '$owner' but is in group '$member'" }
    } else {
        set type [[$inst getMaster] getName]
        set driver_group ""
        set from_port 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[llength [[$iterm getNet] getBTerms]]} { set from_port 1 }
            foreach source [[$iterm getNet] getITerms] {
                if {[$source isOutputSignal] && [[$source getInst] getGroup] ne "NULL"} {
                    set driver_group [[[$source getInst] getGroup] getName]
                }
            }
        }
        if {[scan_output_gate $inst]} {
            if {$member ne ""} { set problem "is a scan output gate in group $member" }
        } elseif {$member ne "" && ![regexp {__(buf|clkbuf|inv|clkinv|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} $type]} {
            set problem "was added to group $member but is a $type"
        } elseif {!$from_port && $member ne $driver_group} {
            set problem "was added to group '$member' but its driver is in group '$driver_group'"
        }
    }
    if {$problem eq "" && $member ne ""} {
        if {![dict exists $fences $member] || ![box_inside $box [dict get $fences $member]]} {
            set problem "lies outside the fence of $member"
        }
        dict incr counts $member
    }
    if {$problem eq "" && $member eq ""} {
        dict for {replica fence} $fences {
            if {[box_overlap $box $fence]} { set problem "is common logic inside the fence of $replica" }
        }
        dict incr counts common
    }
    if {$problem ne ""} {
        incr misplaced
        if {$misplaced <= 10} { puts "check_floorplan_lane: $name $problem" }
    }
}
if {$unplaced} { fail placement "$unplaced instances are not placed" }
if {$in_channel} { fail channels "$in_channel cells lie in the keep-out channels" } else { pass channels "[llength $channels] channels hold no cell" }
if {$misplaced} { fail fences "$misplaced cells break the replica fences" } else { pass fences "cells per group $counts" }
if {[llength $channels] < [llength $replicas] - 1} { fail channels "[llength $channels] channels between [llength $replicas] fences" }

set blocked 0
foreach channel $channels {
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[box_inside $channel [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] && ![$blockage isSoft]} { incr blocked; break }
    }
}
if {$blocked != [llength $channels]} { fail channels "[expr {[llength $channels] - $blocked}] channels have no hard placement blockage" }

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------

proc pattern_match {name patterns} {
    foreach pattern $patterns { if {[string match $pattern $name]} { return 1 } }
    return 0
}

set south_patterns [concat {*}[dict values $south_pins]]
set inner_x [expr {[$die xMax] - round($south_pin_span_um * $dbu)}]
set wrong 0
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $allowed_layers} { fail layers "pin $name is on $layer" }
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne $top_layer} { fail supply "supply pin $name has a shape on $layer" }
                continue
            }
            if {[pattern_match $name $north_pins]} {
                set planned north
                set good [expr {[$box yMax] == [$die yMax]}]
            } elseif {[pattern_match $name $south_patterns]} {
                set planned "south inner end"
                set good [expr {[$box yMin] == [$die yMin] && [$box xMin] >= $inner_x}]
            } else {
                set planned none
                set good 0
            }
            if {!$good} {
                incr wrong
                if {$wrong <= 5} { puts "check_floorplan_lane: pin $name is not on its planned edge ($planned)" }
            }
        }
    }
    if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_pins }
}
if {$wrong} { fail pins "$wrong pins are off their planned edges" } else { pass pins "$signal_pins signal pins on their planned edges" }
foreach net [list $power_net $ground_net] {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} { fail supply "no supply pin $net" }
}

#------------------------------------------------------------------------------
# Scan flops
#------------------------------------------------------------------------------

set plain 0
set scan 0
set unstitched 0
set crossing 0
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getName]
    if {[regexp {__df[a-z]+_[0-9]+$} $type] || [regexp {__dl[a-z]+_[0-9]+$} $type] && ![string match *clkp* $type]} {
        incr plain
        if {$plain <= 5} { puts "check_floorplan_lane: [$inst getName] is a $type" }
        continue
    }
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL"} continue
    incr scan
    if {[$scd getNet] eq "NULL"} { incr unstitched; continue }
    set driver ""
    foreach iterm [[$scd getNet] getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver ne "" && [$driver getGroup] ne [$inst getGroup]} { incr crossing }
}
if {$plain || !$scan} {
    fail scan "$plain flops without scan, $scan scan flops"
} else {
    pass scan "$scan scan flops and no plain flop"
}
if {$stage eq "placed"} {
    if {$unstitched} { fail scan "$unstitched scan flops have no SCD connection" }
    if {$crossing} { fail scan "$crossing chain links join two groups" }
}

#------------------------------------------------------------------------------
# Routing layers
#------------------------------------------------------------------------------

set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer [lindex $allowed_layers end]] getRoutingLevel]
set max_level [$block getMaxRoutingLayer]
if {$max_level <= 0 || $max_level > $top_level} {
    fail layers "the block routes up to routing level $max_level, met4 is level $top_level"
} else {
    pass layers "signal routing up to [[$tech findRoutingLayer $max_level] getName]"
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {$layer ni $allowed_layers} { fail layers "[$net getName] has a wire on $layer" }
        }
    }
}

#------------------------------------------------------------------------------
# Verdict
#------------------------------------------------------------------------------

foreach line $checked { puts "check_floorplan_lane: ok: $line" }
if {[llength $failures]} {
    foreach failure [lsort -unique $failures] { puts "check_floorplan_lane: FAIL: $failure" }
    exit 1
}
puts "check_floorplan_lane: PASS: $build_dir/$stage.odb"
