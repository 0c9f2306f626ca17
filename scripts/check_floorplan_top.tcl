#==============================================================================
# check_floorplan_top.tcl : placed top against its floorplan
#==============================================================================

set database [expr {[info exists ::env(TOP_DB)] ? $::env(TOP_DB) : "build/upland_cfg/placed.odb"}]
read_db $database

# The targets are the floorplan's own settings, with the same defaults as
# flow/upland_cfg/floorplan.tcl, so that a changed setting is held here too.
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set spine_target [setting TOP_FP_SPINE_UM 320.0]
set edge_rows    [setting TOP_FP_EDGE_ROWS 10]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set centre_x [expr {($die_x0 + $die_x1) / 2.0}]
set centre_y [expr {($die_y0 + $die_y1) / 2.0}]

set checked 0
set failed {}
proc expect {condition message} {
    global checked failed
    incr checked
    if {![uplevel 1 [list expr $condition]]} {
        lappend failed $message
        puts "check_floorplan_top: FAIL $message"
    }
}

proc box {object} {
    set bbox [$object getBBox]
    set unit [expr {double($::dbu)}]
    return [list [expr {[$bbox xMin] / $unit}] [expr {[$bbox yMin] / $unit}] \
        [expr {[$bbox xMax] / $unit}] [expr {[$bbox yMax] / $unit}]]
}

proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "check_floorplan_top: no instance $name in $::database" }
    return $inst
}

# Mean position of the pins of an instance whose names match a pattern
proc pin_centre {inst pattern} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} continue
        lassign [box $iterm] x0 y0 x1 y1
        lappend xs [expr {($x0 + $x1) / 2}]
        lappend ys [expr {($y0 + $y1) / 2}]
    }
    if {![llength $xs]} { error "check_floorplan_top: [$inst getName] has no pin $pattern" }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# The edge of an instance nearest to a point: west, east, south or north
proc nearest_edge {inst point} {
    lassign [box $inst] x0 y0 x1 y1
    lassign $point x y
    set distances [list west [expr {$x - $x0}] east [expr {$x1 - $x}] south [expr {$y - $y0}] north [expr {$y1 - $y}]]
    set best ""
    foreach {edge distance} $distances {
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $edge $distance] }
    }
    return [lindex $best 0]
}

#------------------------------------------------------------------------------
# Banks
#------------------------------------------------------------------------------

# bank, orientation, row, column and the edge facing the spine
set banks {
    u_bank0/u_sram MX   upper left  east
    u_bank1/u_sram R180 upper right west
    u_bank2/u_sram R0   lower left  east
    u_bank3/u_sram MY   lower right west
}
set bank_grid 6.9
set bank_lift 0.8
foreach {name orient row column spine_edge} $banks {
    set inst [instance $name]
    lassign [box $inst] x0 y0 x1 y1
    expect {[$inst getOrient] eq $orient} "$name is in [$inst getOrient], not $orient"
    expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER FIXED}} "$name is not fixed in place"
    if {$row eq "upper"} {
        expect {$y0 > $centre_y} "$name lies below the die centre"
        set hub_edge south
    } else {
        expect {$y1 < $centre_y} "$name lies above the die centre"
        set hub_edge north
    }
    if {$column eq "left"} {
        expect {$x1 < $centre_x} "$name lies right of the die centre"
    } else {
        expect {$x0 > $centre_x} "$name lies left of the die centre"
    }
    set dout [nearest_edge $inst [pin_centre $inst dout1*]]
    set addr [nearest_edge $inst [pin_centre $inst {addr1\[[2-6]\]}]]
    expect {$dout eq $hub_edge} "$name has dout1 on its $dout edge, not facing the hub"
    expect {$addr eq $spine_edge} "$name has addr1\[6:2\] on its $addr edge, not facing the spine"
    set top [expr {$y1 - $bank_lift}]
    set off [expr {$top - $bank_grid * round($top / $bank_grid)}]
    expect {abs($off) < 0.01} "$name has its top edge at [format %.2f $y1] um, [format %.2f $off] um off a 6.9 um grid line plus 0.8 um"
}

lassign [box [instance u_bank0/u_sram]] b0x0 b0y0 b0x1 b0y1
lassign [box [instance u_bank1/u_sram]] b1x0 b1y0 b1x1 b1y1
lassign [box [instance u_bank2/u_sram]] b2x0 b2y0 b2x1 b2y1
lassign [box [instance u_bank3/u_sram]] b3x0 b3y0 b3x1 b3y1
set spine [expr {$b1x0 - $b0x1}]
set low_spine [expr {$b3x0 - $b2x1}]
expect {abs($spine - $low_spine) < 0.01} "the two spines differ: [format %.2f $spine] and [format %.2f $low_spine] um"
expect {abs($spine - $spine_target) <= 0.01 * $spine_target} "the spine is [format %.2f $spine] um wide, not about $spine_target um"
expect {abs(($b0x0 + $b1x1) / 2.0 - $centre_x) < 1.0} "the bank block is not centred across the die"
expect {abs($b0x0 - $b2x0) < 0.01 && abs($b1x0 - $b3x0) < 0.01} "the bank columns are not aligned"
set hub [expr {$b0y0 - $b2y1}]
expect {$hub > 100.0 && $hub < 200.0} "the hub between the bank rows is [format %.2f $hub] um high"
puts [format "check_floorplan_top: spine %.2f um, hub %.2f um" $spine $hub]

#------------------------------------------------------------------------------
# Lanes
#------------------------------------------------------------------------------

# lane, orientation, row and column
set lanes {
    u_lane_nw R0   north left
    u_lane_ne MY   north right
    u_lane_sw MX   south left
    u_lane_se R180 south right
}
# Lanes sit in the edge band of TOP_FP_EDGE_ROWS rows, plus half a row.
set edge_band [expr {($edge_rows + 0.5) * 2.72}]
foreach {name orient row column} $lanes {
    set inst [instance $name]
    lassign [box $inst] x0 y0 x1 y1
    expect {[$inst getOrient] eq $orient} "$name is in [$inst getOrient], not $orient"
    if {$column eq "left"} {
        expect {$x1 <= $centre_x} "$name reaches past the die centre to the east"
    } else {
        expect {$x0 >= $centre_x} "$name reaches past the die centre to the west"
    }
    expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER FIXED}} "$name is not fixed in place"
    if {$row eq "north"} {
        expect {$die_y1 - $y1 <= $edge_band} "$name is [format %.2f [expr {$die_y1 - $y1}]] um from the north edge"
    } else {
        expect {$y0 - $die_y0 <= $edge_band} "$name is [format %.2f [expr {$y0 - $die_y0}]] um from the south edge"
    }
    set quadrant_edge [nearest_edge $inst [pin_centre $inst fw_*]]
    expect {$quadrant_edge eq $row} "$name has its quadrant pins on its $quadrant_edge edge, not the $row edge"
    lassign [pin_centre $inst gl_*] inner_x inner_y
    set inner_edge [nearest_edge $inst [list $inner_x $inner_y]]
    set centre_side [expr {$row eq "north" ? "south" : "north"}]
    expect {$inner_edge eq $centre_side && abs($inner_x - $centre_x) < ($x1 - $x0) / 2.0} \
        "$name has its inner end on its $inner_edge edge at x [format %.2f $inner_x], not facing the die centre"
}

foreach {west east} {u_lane_nw u_lane_ne u_lane_sw u_lane_se} {
    set gap [expr {[lindex [box [instance $east]] 0] - [lindex [box [instance $west]] 2]}]
    expect {$gap >= 0.0 && $gap <= 30.0} "the channel between $west and $east is [format %.2f $gap] um wide"
    puts [format "check_floorplan_top: channel %s to %s %.2f um" $west $east $gap]
}

#------------------------------------------------------------------------------
# Ports
#------------------------------------------------------------------------------

set port_edges {
    west  {clk rst_n ring_clk ring_rst_n scan_en test_mode scan_in* scan_out* str_* ring_in_*}
    east  {ring_out_*}
    north {qnw_* qne_*}
    south {qsw_* qse_*}
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set edge ""
    foreach {side patterns} $port_edges {
        foreach pattern $patterns { if {[string match $pattern $name]} { set edge $side } }
    }
    incr counted
    if {$edge eq ""} { lappend misplaced "$name (no planned edge)"; continue }
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend misplaced "$name (not placed)"; continue }
    lassign [box $bterm] x0 y0 x1 y1
    set on [dict create west [expr {$x0 <= $die_x0 + 0.01}] east [expr {$x1 >= $die_x1 - 0.01}] \
        south [expr {$y0 <= $die_y0 + 0.01}] north [expr {$y1 >= $die_y1 - 0.01}]]
    if {![dict get $on $edge]} { lappend misplaced "$name (not on the $edge edge)"; continue }
    foreach {quadrant lane} {qnw u_lane_nw qne u_lane_ne qsw u_lane_sw qse u_lane_se} {
        if {![string match ${quadrant}_* $name]} continue
        lassign [box [instance $lane]] lx0 ly0 lx1 ly1
        if {$x0 < $lx0 || $x1 > $lx1} { lappend misplaced "$name (not across from $lane)" }
    }
    foreach bpin $pins {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni {met2 met3}} { lappend misplaced "$name (on $layer)" }
        }
    }
}
expect {[llength $misplaced] == 0} "[llength $misplaced] of $counted ports off their planned edge, such as [lrange $misplaced 0 3]"
puts "check_floorplan_top: $counted ports checked against their edges"

#------------------------------------------------------------------------------
# Lookup pipeline and ring
#------------------------------------------------------------------------------

# Registers are found from the pins they serve, through buffers and
# inverters, as the placement flow finds them.
proc is_flop {inst} { return [string match *__sdf* [[$inst getMaster] getName]] }
# Repair also uses the kit's delay buffers as repeaters (run T6: a
# dlymetal6s2s_1 on a bank's read address).
proc is_repeater {inst} {
    return [regexp {__(buf|clkbuf|inv|clkinv|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} [[$inst getMaster] getName]]
}

proc flop_driving {iterm} {
    for {set depth 0} {$depth < 6} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[is_flop $inst]} { return $inst }
        if {![is_repeater $inst] || [$inst findITerm A] eq "NULL"} { return "" }
        set iterm [$inst findITerm A]
    }
    return ""
}

# Flops whose D input a net reaches, through repeaters only or, with logic
# set, through any combinational cell
proc flops_loading {net {logic 0}} {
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
                if {!$logic && ![is_repeater $inst]} continue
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

proc centre {object} {
    lassign [box $object] x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

set placed 0
foreach inst [$block getInsts] {
    if {[is_flop $inst]} { set placed [$inst isPlaced]; break }
}
if {!$placed} {
    puts "check_floorplan_top: cells are not placed in $database, so the pipeline registers were not checked"
} else {
    set hub_y0 $b2y1
    set hub_y1 $b0y0
    set reach 25.0
    set far {}
    set read_flops {}
    foreach bank {u_bank0/u_sram u_bank1/u_sram u_bank2/u_sram u_bank3/u_sram} {
        foreach iterm [[instance $bank] getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[string match addr1* $pin] || $pin eq "csb1"} {
                set flops [list [flop_driving $iterm]]
            } elseif {[string match dout1* $pin] && [$iterm getNet] ne "NULL"} {
                set flops [flops_loading [$iterm getNet]]
                lappend read_flops {*}$flops
            } else continue
            lassign [centre $iterm] px py
            foreach flop $flops {
                if {$flop eq ""} { lappend far "$bank/$pin (no register)"; continue }
                lassign [centre $flop] fx fy
                if {abs($fx - $px) + abs($fy - $py) > $reach} { lappend far "$bank/$pin" }
            }
        }
    }
    expect {[llength $far] == 0} "[llength $far] bank port 1 pins without their register within $reach um, such as [lrange $far 0 3]"

    set outside {}
    set decode {}
    foreach flop $read_flops {
        foreach iterm [$flop getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend decode {*}[flops_loading [$iterm getNet] 1] }
        }
    }
    set decode [lsort -unique $decode]
    set returns {}
    foreach lane {u_lane_nw u_lane_ne u_lane_sw u_lane_se} {
        foreach iterm [[instance $lane] getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![regexp {^gl_rd_(valid|data|uncorr)} $pin]} continue
            set flop [flop_driving $iterm]
            if {$flop ne ""} { lappend returns $flop }
        }
    }
    # The error log's event registers take the decoded word too, away from
    # the lookup. Only decode registers that feed a return register lie on
    # the lookup path and must sit in the hub.
    set return_set {}
    foreach flop $returns { dict set return_set [$flop getName] 1 }
    set lookup_decode {}
    foreach flop $decode {
        set feeds 0
        foreach iterm [$flop getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach loaded [flops_loading [$iterm getNet] 1] {
                if {[dict exists $return_set [$loaded getName]]} { set feeds 1 }
            }
        }
        if {$feeds} { lappend lookup_decode $flop }
    }
    set decode $lookup_decode
    foreach flop [concat $decode $returns] {
        lassign [centre $flop] fx fy
        if {$fy < $hub_y0 || $fy > $hub_y1} { lappend outside [$flop getName] }
    }
    expect {[llength $decode] > 0 && [llength $returns] > 0} "no decode or return registers found"
    expect {[llength $outside] == 0} "[llength $outside] decode and return registers outside the hub, such as [lrange $outside 0 3]"
    puts "check_floorplan_top: [llength $read_flops] read, [llength $decode] decode and [llength $returns] return registers checked"

    set astray {}
    foreach {pattern edge_x} [list ring_in_* $die_x0 ring_out_* $die_x1] {
        foreach bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]]} continue
            if {[string match ring_in_* [$bterm getName]]} {
                set flops [flops_loading [$bterm getNet]]
            } else {
                set flops [list ""]
                foreach iterm [[$bterm getNet] getITerms] {
                    if {![$iterm isOutputSignal]} continue
                    set inst [$iterm getInst]
                    set flops [list [expr {[is_flop $inst] ? $inst : [flop_driving [$inst findITerm A]]}]]
                }
            }
            foreach flop $flops {
                if {$flop eq ""} { lappend astray "[$bterm getName] (no register)"; continue }
                lassign [centre $flop] fx fy
                if {abs($fx - $edge_x) > 100.0 || $fy < $hub_y0 || $fy > $hub_y1} { lappend astray [$flop getName] }
            }
        }
    }
    expect {[llength $astray] == 0} "[llength $astray] ring port registers away from the hub's ends, such as [lrange $astray 0 3]"
}

#------------------------------------------------------------------------------
# Layers
#------------------------------------------------------------------------------

# The top routes on met1 to met5, and the lane, which is routed on met1 to
# met4, must leave met5 to the top.
set routing [exec grep -h {^set_routing_layers} flow/upland_cfg/place.tcl]
expect {[regexp -- {-signal met1-met5} $routing]} "the placement flow routes signals on '$routing', not met1-met5"
set lane_master [[instance u_lane_nw] getMaster]
set lane_layers {}
foreach mterm [$lane_master getMTerms] {
    foreach mpin [$mterm getMPins] { foreach shape [$mpin getGeometry] { dict set lane_layers [[$shape getTechLayer] getName] 1 } }
}
foreach shape [$lane_master getObstructions] { dict set lane_layers [[$shape getTechLayer] getName] 1 }
expect {![dict exists $lane_layers met5]} "the lane's abstract uses met5"
set top_level [[[ord::get_db_tech] findLayer met5] getRoutingLevel]
set top_layer ""
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            set layer [$shape getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} { set top_layer [$layer getName] }
        }
    }
}
expect {$top_layer eq ""} "the power grid uses $top_layer above met5"

#------------------------------------------------------------------------------
# Verdict
#------------------------------------------------------------------------------

puts "check_floorplan_top: $checked checks on $database, [llength $failed] failed"
if {[llength $failed]} { exit 1 }
