#==============================================================================
# guides.tcl : the guides of the nets that an ECO leaves untouched
#==============================================================================

# The incremental global route of an ECO routes the changed nets and then
# rips up and reroutes other nets in congested gcells, which gives them new
# guides. Their wires then lie outside their guides, and the detailed router
# routes them again against the wires around them: in run R7's first ECO
# round, 8,927 of the 13,168 markers after two passes lay between two nets
# that the round had not touched, in the crowded centre of the die. The
# guides of every net are therefore saved before the incremental route, and
# those of the untouched nets are put back after it.

# A dict of net name to its guides, each as a list of layer, via layer,
# box and flags
proc save_guides {} {
    set saved {}
    foreach net [[ord::get_db_block] getNets] {
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set via [$guide getViaLayer]
            lappend guides [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
        }
        dict set saved [$net getName] $guides
    }
    return $saved
}

# Puts back the saved guides of every net that is not in the dict TOUCHED
# and whose guides the incremental route changed. Returns their number.
proc restore_guides {saved touched} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set restored 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[dict exists $touched $name] || ![dict exists $saved $name]} continue
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set via [$guide getViaLayer]
            lappend guides [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
        }
        set old [dict get $saved $name]
        if {$guides eq $old} continue
        $net clearGuides
        foreach entry $old {
            lassign $entry layer via x0 y0 x1 y1 congested term jumper
            set via_layer [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}]
            set guide [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
            $guide setIsConnectedToTerm $term
            $guide setIsJumper $jumper
        }
        incr restored
    }
    return $restored
}
