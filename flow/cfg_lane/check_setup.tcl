#==============================================================================
# check_setup.tcl : constraint, placement and supply checks of the lane
#==============================================================================

source flow/cfg_lane/settings.tcl

set mode  [setting LANE_CHECK_MODE func]
set stage [setting LANE_CHECK_STAGE placed]
set failures {}

read_db $build_dir/$stage.odb
read_liberty $kit_slow_lib
kit_wire_rc

#------------------------------------------------------------------------------
# Constraints
#------------------------------------------------------------------------------

# Any message while the SDC is read, such as a name that matches nothing,
# counts as an error.
set ::env(LANE_MODE) $mode
tee -variable messages -quiet [list read_sdc $sdc_file]
if {[string trim $messages] ne ""} {
    puts $messages
    lappend failures "reading $sdc_file in mode $mode gave messages"
}

tee -variable setup -quiet {check_setup -verbose}
if {[string trim $setup] ne ""} {
    puts $setup
    lappend failures "check_setup in mode $mode is not clean"
}

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

#------------------------------------------------------------------------------
# Supplies
#------------------------------------------------------------------------------

set block [ord::get_db_block]
set expected [dict create VPWR $power_net VPB $power_net VGND $ground_net VNB $ground_net]
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![dict exists $expected $pin]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [dict get $expected $pin]} {
            incr open
            if {$open <= 5} { puts "check_setup: [$inst getName]/$pin is not on [dict get $expected $pin]" }
        }
    }
}
if {$open} { lappend failures "$open supply pins are not on their nets" }

foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "check_power_grid -net $net: $message"
    }
}

#------------------------------------------------------------------------------
# Verdict
#------------------------------------------------------------------------------

if {[llength $failures]} {
    foreach failure $failures { puts "check_setup: FAIL: $failure" }
    exit 1
}
puts "check_setup: PASS: $stage in mode $mode"
