#==============================================================================
# route_clean.tcl : detailed routing of a routed top's changed nets, with the
#                   nets of the router's remaining markers taken up again
#==============================================================================

# On a database that is already routed, the detailed router routes the nets
# that have no wires and cannot clear a marker against wires that it did not
# lay in the same session. Run R7's finish stage ended both antenna rounds
# at 1,088 markers (915 shorts), unchanged over the last 48 of 64 passes,
# and wrote them into final.odb; the top's first ECO round then started its
# route from 28,177 markers and was stopped. Taking up the wires of every
# net named in those markers (522 nets, 45 of them clock nets) and routing
# them again gave no marker after 22 passes (28 minutes at 6 threads).

# The number of markers in a report of detailed_route -output_drc
proc route_markers {report} {
    if {![file exists $report]} { error "route_clean: $report is missing" }
    set handle [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}

# Takes up the wires of every signal and clock net named in a report's
# markers; the supply nets keep theirs. Returns the number of nets.
proc take_up_marker_nets {report} {
    set block [ord::get_db_block]
    set handle [open $report]
    set text [read $handle]
    close $handle
    set nets {}
    foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
        if {$net eq "NULL"} { error "route_clean: net $name of $report not found" }
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
    }
    set clocks 0
    dict for {name net} $nets {
        if {[$net getSigType] eq "CLOCK"} { incr clocks }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "route_clean: [dict size $nets] nets of the markers in [file tail $report] taken up, $clocks of them clock nets"
    return [dict size $nets]
}

# Routes the nets without wires into REPORT, then takes up the nets of the
# remaining markers and routes them again, up to ROUNDS times. Returns the
# number of markers left.
proc route_clean {report rounds} {
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
    set markers [route_markers $report]
    puts "route_clean: $markers markers in [file tail $report]"
    return [clean_markers $report $rounds]
}

# Takes up and routes again the nets of REPORT's markers, up to ROUNDS
# times, each into a report of its own. Returns the number left.
proc clean_markers {report rounds} {
    set markers [route_markers $report]
    for {set round 1} {$markers && $round <= $rounds} {incr round} {
        take_up_marker_nets $report
        set report [file rootname $report]_clean$round.rpt
        detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
        set markers [route_markers $report]
        puts "route_clean: $markers markers in [file tail $report]"
    }
    return $markers
}
