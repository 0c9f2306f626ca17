#==============================================================================
# pins.tcl : pin list of the lane cell in one Liberty
#==============================================================================

read_liberty $::env(BUDGET_PINS_LIB)

set lines {}
foreach pin [get_lib_pins */cfg_lane/*] {
    lappend lines [format "pin %-28s %-6s %.4f clock %s" [get_full_name $pin] \
        [get_property $pin direction] [get_property $pin capacitance] [get_property $pin is_clock]]
}
if {![llength $lines]} { error "pins: no cfg_lane pins in $::env(BUDGET_PINS_LIB)" }
puts [join [lsort $lines] "\n"]
