#==============================================================================
# check_separation_top.tcl : replica separation of each lane placed at the top
#==============================================================================

set top_database  [expr {[info exists ::env(TOP_SEPARATION_DB)] ? $::env(TOP_SEPARATION_DB) : "build/upland_cfg/final.odb"}]
set lane_database [expr {[info exists ::env(LANE_SEPARATION_DB)] ? $::env(LANE_SEPARATION_DB) : "build/cfg_lane/final.odb"}]
set min_gap_um    20.0
set replicas      {u_rep0 u_rep1 u_rep2}
set lane_master   cfg_lane
set lane_count    4
set bank_count    4
set failures      {}

proc fail {text} {
    lappend ::failures $text
    if {[llength $::failures] <= 40} { puts "check_separation_top: $text" }
}

proc verdict {} {
    if {[llength $::failures]} {
        puts "check_separation_top: FAIL: [llength $::failures] faults"
        exit 1
    }
    puts "check_separation_top: PASS"
    exit 0
}

# Distance between two boxes {x0 y0 x1 y1}, zero where they touch or overlap
proc box_gap {first second} {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    set dx [expr {max(0, max($ax0, $bx0) - min($ax1, $bx1))}]
    set dy [expr {max(0, max($ay0, $by0) - min($ay1, $by1))}]
    return [expr {hypot($dx, $dy)}]
}

proc boxes_overlap {first second} {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    return [expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}]
}

proc box_inside {inner outer} {
    lassign $inner ax0 ay0 ax1 ay1
    lassign $outer bx0 by0 bx1 by1
    return [expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}]
}

proc db_box {rect} { return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] }

proc um {value} { return [format %.2f [expr {double($value) / $::dbu}]] }

#------------------------------------------------------------------------------
# Databases
#------------------------------------------------------------------------------

foreach path [list $top_database $lane_database] {
    if {![file isfile $path]} {
        fail "$path is missing"
        verdict
    }
}

read_db $top_database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The lane is read into a database of its own, since the top's holds the
# lane only as an abstract master.
set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $lane_database
set lane_chip [$lane_db getChip]
if {$lane_chip eq "NULL" || [$lane_chip getBlock] eq "NULL"} {
    fail "$lane_database holds no block"
    verdict
}
set lane_block [$lane_chip getBlock]
if {[$lane_block getName] ne $lane_master} {
    fail "$lane_database holds [$lane_block getName], not $lane_master"
}
if {[$lane_block getDbUnitsPerMicron] != $dbu} {
    fail "$lane_database has [$lane_block getDbUnitsPerMicron] units per um, the top $dbu"
    verdict
}
lassign [db_box [$lane_block getDieArea]] die_x0 die_y0 die_x1 die_y1

#------------------------------------------------------------------------------
# Replica fences and cells of the lane
#------------------------------------------------------------------------------

# Fences and cells are found as the lane's own separation check finds them,
# by the region u_repN_fence and by a cell's group, else its hierarchical name.
set fences {}
foreach replica $replicas {
    set region [$lane_block findRegion ${replica}_fence]
    if {$region eq "NULL" || ![llength [$region getBoundaries]]} {
        fail "lane has no region ${replica}_fence"
        continue
    }
    foreach box [$region getBoundaries] { dict lappend fences $replica [db_box $box] }
    if {[$lane_block findGroup $replica] eq "NULL"} { fail "lane has no group $replica" }
}

# Taps, fill and other cells without a signal pin carry no logic.
proc has_logic {inst} {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} { return 1 }
    }
    return 0
}

set cells {}
foreach replica $replicas { dict set cells $replica {} }
foreach inst [$lane_block getInsts] {
    if {![has_logic $inst]} continue
    set name [$inst getName]
    set by_name ""
    regexp {^(u_rep[0-9]+)/} $name -> by_name
    set by_group ""
    set group [$inst getGroup]
    if {$group ne "NULL" && [$group getName] in $replicas} { set by_group [$group getName] }
    if {$by_name ne "" && $by_group ne "" && $by_name ne $by_group} {
        fail "$name is in $by_name by name and in $by_group by group"
    }
    set replica [expr {$by_group ne "" ? $by_group : $by_name}]
    if {$replica eq ""} continue
    if {$replica ni $replicas} {
        fail "$name belongs to $replica, which is not a replica of the lane"
        continue
    }
    if {![$inst isPlaced]} {
        fail "$name of $replica is not placed"
        continue
    }
    dict lappend cells $replica [list $name {*}[db_box [$inst getBBox]]]
}
foreach replica $replicas {
    if {![llength [dict get $cells $replica]]} { fail "lane has no placed cells in $replica" }
}

#------------------------------------------------------------------------------
# Lanes and banks of the top
#------------------------------------------------------------------------------

set lane_names {}
set banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $lane_master} {
        lappend lane_names [$inst getName]
    } elseif {[$master isBlock]} {
        lappend banks $inst
    }
}
set lanes [lmap name [lsort $lane_names] {$block findInst $name}]
if {[llength $lanes] != $lane_count} { fail "the top has [llength $lanes] instances of $lane_master, not $lane_count" }
if {[llength $banks] != $bank_count} { fail "the top has [llength $banks] banks, not $bank_count" }
if {![llength $lanes]} verdict

#------------------------------------------------------------------------------
# Placement transform
#------------------------------------------------------------------------------

# A lane point, taken from the lane's die corner, is turned by the
# instance's orientation and moved to its origin, as OpenDB places a master.
proc transform_point {orient origin_x origin_y x y} {
    set x [expr {$x - $::die_x0}]
    set y [expr {$y - $::die_y0}]
    switch -- $orient {
        R0    { set point [list $x $y] }
        R90   { set point [list [expr {-$y}] $x] }
        R180  { set point [list [expr {-$x}] [expr {-$y}]] }
        R270  { set point [list $y [expr {-$x}]] }
        MY    { set point [list [expr {-$x}] $y] }
        MYR90 { set point [list [expr {-$y}] [expr {-$x}]] }
        MX    { set point [list $x [expr {-$y}]] }
        MXR90 { set point [list $y $x] }
        default { error "check_separation_top: unknown orientation $orient" }
    }
    return [list [expr {[lindex $point 0] + $origin_x}] [expr {[lindex $point 1] + $origin_y}]]
}

proc transform_box {orient origin_x origin_y box} {
    lassign $box x0 y0 x1 y1
    lassign [transform_point $orient $origin_x $origin_y $x0 $y0] ax ay
    lassign [transform_point $orient $origin_x $origin_y $x1 $y1] bx by
    return [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}

#------------------------------------------------------------------------------
# Closest cells of two replicas
#------------------------------------------------------------------------------

# The second replica's cells are binned on a grid. Each cell of the first is
# compared with the bins in rings around its own, outward, until a ring lies
# farther than the closest pair found so far. The result is exact.
set bin_size [expr {25 * $dbu}]

proc closest_cells {first_cells second_cells} {
    global bin_size
    array set bins {}
    foreach cell $second_cells {
        lassign $cell name x0 y0 x1 y1
        for {set i [expr {$x0 / $bin_size}]} {$i <= $x1 / $bin_size} {incr i} {
            for {set j [expr {$y0 / $bin_size}]} {$j <= $y1 / $bin_size} {incr j} {
                lappend bins($i,$j) $cell
            }
        }
    }
    set bin_range {}
    foreach key [array names bins] {
        lassign [split $key ,] i j
        if {![llength $bin_range]} { set bin_range [list $i $j $i $j] }
        lassign $bin_range low_i low_j high_i high_j
        set bin_range [list [expr {min($low_i, $i)}] [expr {min($low_j, $j)}] [expr {max($high_i, $i)}] [expr {max($high_j, $j)}]]
    }
    lassign $bin_range low_i low_j high_i high_j
    set best Inf
    set pair {}
    foreach cell $first_cells {
        lassign $cell name x0 y0 x1 y1
        set i0 [expr {$x0 / $bin_size}]
        set i1 [expr {$x1 / $bin_size}]
        set j0 [expr {$y0 / $bin_size}]
        set j1 [expr {$y1 / $bin_size}]
        set rings [expr {max(0, $i0 - $low_i, $high_i - $i1, $j0 - $low_j, $high_j - $j1)}]
        for {set ring 0} {$ring <= $rings && ($ring - 1) * $bin_size < $best} {incr ring} {
            for {set i [expr {$i0 - $ring}]} {$i <= $i1 + $ring} {incr i} {
                set edge [expr {$i == $i0 - $ring || $i == $i1 + $ring}]
                set step [expr {$edge || $ring == 0 ? 1 : $j1 - $j0 + 2 * $ring}]
                for {set j [expr {$j0 - $ring}]} {$j <= $j1 + $ring} {incr j $step} {
                    if {![info exists bins($i,$j)]} continue
                    foreach other $bins($i,$j) {
                        set gap [box_gap [lrange $cell 1 4] [lrange $other 1 4]]
                        if {$gap < $best} {
                            set best $gap
                            set pair [list $name [lindex $other 0]]
                        }
                    }
                }
            }
        }
    }
    return [list $best $pair]
}

#------------------------------------------------------------------------------
# Each placement
#------------------------------------------------------------------------------

set lane_width  [expr {$die_x1 - $die_x0}]
set lane_height [expr {$die_y1 - $die_y0}]

foreach inst $lanes {
    set lane [$inst getName]
    set orient [$inst getOrient]
    set master [$inst getMaster]
    set before [llength $failures]

    if {![$inst isPlaced]} {
        fail "$lane is not placed"
        puts "check_separation_top: $lane not measured, FAIL"
        continue
    }
    if {[$master getWidth] != $lane_width || [$master getHeight] != $lane_height} {
        fail "$lane master is [um [$master getWidth]] x [um [$master getHeight]] um, the lane die [um $lane_width] x [um $lane_height] um"
        puts "check_separation_top: $lane not measured, FAIL"
        continue
    }
    lassign [$inst getOrigin] origin_x origin_y

    # Every signal pin of the lane, moved by the transform, must land on the
    # top's pin of the same name. A miss means that the top was built on
    # views of another lane, or that the transform is wrong.
    set pins 0
    set pin_misses 0
    foreach bterm [$lane_block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL" || ![llength [$bterm getBPins]]} continue
        incr pins
        set iterm [$inst findITerm [$bterm getName]]
        set expected [transform_box $orient $origin_x $origin_y [db_box [$bterm getBBox]]]
        if {$iterm eq "NULL"} {
            incr pin_misses
            fail "$lane has no pin [$bterm getName]"
        } elseif {[db_box [$iterm getBBox]] ne $expected} {
            incr pin_misses
            fail "$lane pin [$bterm getName] lies at [db_box [$iterm getBBox]], the lane's moved to $expected"
        }
    }
    if {!$pins} { fail "$lane_database has no placed signal pins to align with $lane" }

    # Fences and cells in top coordinates
    set top_fences {}
    dict for {replica boxes} $fences {
        foreach box $boxes { dict lappend top_fences $replica [transform_box $orient $origin_x $origin_y $box] }
    }
    set top_cells {}
    dict for {replica members} $cells {
        set moved {}
        foreach cell $members {
            set name [lindex $cell 0]
            set box [transform_box $orient $origin_x $origin_y [lrange $cell 1 4]]
            lappend moved [list $name {*}$box]

            set inside 0
            if {[dict exists $top_fences $replica]} {
                foreach fence [dict get $top_fences $replica] {
                    if {[box_inside $box $fence]} { set inside 1 }
                }
            }
            if {!$inside} {
                fail "$lane $name of $replica lies outside its fence, at ([um [lindex $box 0]], [um [lindex $box 1]]) um"
            }
            dict for {other boxes} $top_fences {
                if {$other eq $replica} continue
                foreach fence $boxes {
                    if {[boxes_overlap $box $fence]} { fail "$lane $name of $replica lies in the fence of $other" }
                }
            }
        }
        dict set top_cells $replica $moved
    }

    # Gaps between each pair of replicas
    set cell_gap Inf
    set fence_gap Inf
    set gap_text {}
    foreach first $replicas {
        foreach second $replicas {
            if {[string compare $first $second] >= 0} continue
            if {![llength [dict get $top_cells $first]] || ![llength [dict get $top_cells $second]]} continue
            lassign [closest_cells [dict get $top_cells $first] [dict get $top_cells $second]] gap pair
            set gap [expr {$gap / $dbu}]
            set cell_gap [expr {min($cell_gap, $gap)}]
            lappend gap_text [format "%s-%s %.2f" [string range $first 2 end] [string range $second 2 end] $gap]
            if {$gap < $min_gap_um} {
                fail [format "%s cells %s and %s of %s and %s are %.2f um apart, under %.1f um" \
                    $lane {*}$pair $first $second $gap $min_gap_um]
            }

            if {![dict exists $top_fences $first] || ![dict exists $top_fences $second]} continue
            foreach box [dict get $top_fences $first] {
                foreach other [dict get $top_fences $second] {
                    set gap [expr {[box_gap $box $other] / $dbu}]
                    set fence_gap [expr {min($fence_gap, $gap)}]
                    if {$gap < $min_gap_um} {
                        fail [format "%s fences of %s and %s are %.2f um apart, under %.1f um" $lane $first $second $gap $min_gap_um]
                    }
                }
            }
        }
    }

    set counts {}
    foreach replica $replicas { lappend counts "$replica [llength [dict get $top_cells $replica]]" }
    lassign [$inst getLocation] x y
    puts [format "check_separation_top: %-9s %-5s at (%s, %s) um, pins %d/%d, cells %s, min cell gap %.2f um (%s), min fence gap %.2f um, %s" \
        $lane $orient [um $x] [um $y] [expr {$pins - $pin_misses}] $pins [join $counts {, }] $cell_gap \
        [join $gap_text {, }] $fence_gap [expr {[llength $failures] > $before ? "FAIL" : "pass"}]]
}

#------------------------------------------------------------------------------
# Lanes against each other and the banks
#------------------------------------------------------------------------------

set lane_gap Inf
set bank_gap Inf
foreach inst $lanes {
    set box [db_box [$inst getBBox]]
    foreach other $lanes {
        if {[string compare [$inst getName] [$other getName]] >= 0} continue
        set other_box [db_box [$other getBBox]]
        set lane_gap [expr {min($lane_gap, [box_gap $box $other_box] / $dbu)}]
        if {[boxes_overlap $box $other_box]} { fail "[$inst getName] overlaps [$other getName]" }
    }
    foreach bank $banks {
        set bank_box [db_box [$bank getBBox]]
        set bank_gap [expr {min($bank_gap, [box_gap $box $bank_box] / $dbu)}]
        if {[boxes_overlap $box $bank_box]} { fail "[$inst getName] overlaps [$bank getName]" }
    }
}
puts [format "check_separation_top: %d lanes, %d banks, closest lanes %.2f um apart, closest lane and bank %.2f um" \
    [llength $lanes] [llength $banks] $lane_gap $bank_gap]
puts "check_separation_top: top $top_database, lane $lane_database"

verdict
