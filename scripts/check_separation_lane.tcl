#==============================================================================
# check_separation_lane.tcl : replica groups, fan-in and spacing of the lane
#==============================================================================

set database    [expr {[info exists ::env(LANE_SEPARATION_DB)] ? $::env(LANE_SEPARATION_DB) : "build/cfg_lane/final.odb"}]
set min_gap_um  20.0
set replicas    {u_rep0 u_rep1 u_rep2}
set failures    {}

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc fail {text} {
    lappend ::failures $text
    if {[llength $::failures] <= 30} { puts "check_separation_lane: $text" }
}

proc db_group {inst} {
    set group [$inst getGroup]
    if {$group eq "NULL"} { return "" }
    return [$group getName]
}

# Taps, fill and other cells without a signal pin carry no logic.
proc has_logic {inst} {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} { return 1 }
    }
    return 0
}

#------------------------------------------------------------------------------
# Fences
#------------------------------------------------------------------------------

set fences {}
foreach replica $replicas {
    set region [$block findRegion ${replica}_fence]
    if {$region eq "NULL"} { fail "no region ${replica}_fence"; continue }
    set box [lindex [$region getBoundaries] 0]
    dict set fences $replica [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$block findGroup $replica] eq "NULL"} { fail "no group $replica" }
}

proc fences_under {box} {
    set found {}
    dict for {replica fence} $::fences {
        lassign $fence x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend found $replica
        }
    }
    return $found
}

#------------------------------------------------------------------------------
# Group membership
#------------------------------------------------------------------------------

# A cell belongs to at most one replica, and its hierarchical name, its
# group and the fences that it overlaps must all name the same one.
set member {}
set logic_cells 0
set unplaced 0
foreach inst [$block getInsts] {
    if {![has_logic $inst]} continue
    incr logic_cells
    if {![$inst isPlaced]} { incr unplaced; fail "[$inst getName] is not placed"; continue }
    set name [$inst getName]
    set by_name ""
    regexp {^(u_rep[0-9]+)/} $name -> by_name
    set by_group [db_group $inst]
    set by_region [fences_under [$inst getBBox]]

    if {$by_name ne "" && $by_name ne $by_group} {
        fail "$name is in group '$by_group', not in its replica $by_name"
    }
    if {[llength $by_region] > 1} {
        fail "$name overlaps the fences of [join $by_region { and }]"
    } elseif {$by_group eq "" && [llength $by_region]} {
        fail "$name belongs to no replica and lies in the fence of $by_region"
    } elseif {$by_group ne "" && $by_region ne $by_group} {
        fail "$name of $by_group lies in '[join $by_region]', not in its own fence"
    }
    set replica [expr {$by_group ne "" ? $by_group : $by_name}]
    if {$replica ne ""} { dict set member $inst $replica }
}

proc replica_of {inst} {
    if {[dict exists $::member $inst]} { return [dict get $::member $inst] }
    return ""
}

#------------------------------------------------------------------------------
# Fan-in
#------------------------------------------------------------------------------

# A cell whose output reaches two replicas, its own counted, is allowed only
# where it carries a replica register's output to the other replicas'
# voters, through buffers or inverters of that replica at most. A port's own
# net is allowed too.
proc register_source {inst replica} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set master [[$inst getMaster] getName]
        if {[string match *__*df* $master]} { return 1 }
        if {![regexp {__(buf|inv|clkbuf|clkinv|dlygate|clkdlybuf)} $master]} { return 0 }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
        }
        if {$input eq ""} { return 0 }
        set driver ""
        foreach iterm [$input getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || [replica_of $driver] ne $replica} { return 0 }
        set inst $driver
    }
    return 0
}

set port_nets 0
set voter_nets 0
set crossing_cells 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    set groups {}
    foreach load $loads {
        set replica [replica_of $load]
        if {$replica ne ""} { dict set groups $replica 1 }
    }
    if {$driver ne "" && [replica_of $driver] ne ""} { dict set groups [replica_of $driver] 1 }
    if {[dict size $groups] < 2} continue

    if {[llength [$net getBTerms]]} {
        incr port_nets
        continue
    }
    set replica [expr {$driver eq "" ? "" : [replica_of $driver]}]
    set allowed [expr {$replica ne "" && [register_source $driver $replica]}]
    if {$allowed} {
        foreach load $loads {
            set other [replica_of $load]
            if {$other ne "" && $other ne $replica && [$load findITerm CLK] ne "NULL"} { set allowed 0 }
        }
    }
    if {$allowed} {
        incr voter_nets
    } else {
        incr crossing_cells
        set from [expr {$driver eq "" ? "nothing" : [$driver getName]}]
        fail "net [$net getName] from $from ([expr {$replica eq "" ? "common" : $replica}]) reaches [join [lsort [dict keys $groups]] {, }]"
    }
}

#------------------------------------------------------------------------------
# Spacing
#------------------------------------------------------------------------------

# Each replica's extent is the bounding box of its placed cells, clock,
# repair and diode cells included. The gap between two boxes is a lower
# bound of the distance between any two of their cells.
set extent {}
dict for {inst replica} $member {
    set box [$inst getBBox]
    if {![dict exists $extent $replica]} {
        dict set extent $replica [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
    }
    lassign [dict get $extent $replica] x0 y0 x1 y1
    dict set extent $replica [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}

set gaps {}
foreach first $replicas {
    foreach second $replicas {
        if {[string compare $first $second] >= 0} continue
        if {![dict exists $extent $first] || ![dict exists $extent $second]} {
            fail "no placed cells in $first or $second"
            continue
        }
        lassign [dict get $extent $first] ax0 ay0 ax1 ay1
        lassign [dict get $extent $second] bx0 by0 bx1 by1
        set dx [expr {max(0, max($ax0, $bx0) - min($ax1, $bx1))}]
        set dy [expr {max(0, max($ay0, $by0) - min($ay1, $by1))}]
        set gap [expr {hypot($dx, $dy) / $dbu}]
        lappend gaps [format "%s-%s %.2f um" $first $second $gap]
        if {$gap < $min_gap_um} { fail [format "%s and %s are %.2f um apart, under %.1f um" $first $second $gap $min_gap_um] }
    }
}

#------------------------------------------------------------------------------
# Verdict
#------------------------------------------------------------------------------

set counts {}
foreach replica $replicas { lappend counts "$replica [llength [lsearch -all [dict values $member] $replica]]" }
puts "check_separation_lane: $database, $logic_cells logic cells, [join $counts {, }]"
puts "check_separation_lane: nets into two replicas: $port_nets port nets, $voter_nets register nets to voters, $crossing_cells others"
puts "check_separation_lane: gaps [join $gaps {, }]"
if {[llength $failures]} {
    puts "check_separation_lane: FAIL: [llength $failures] faults"
    exit 1
}
puts "check_separation_lane: PASS"
