#==============================================================================
# parasitics.tcl : netlist and parasitics of one level
#==============================================================================

source flow/common/kit.tcl

set database $::env(IDLE_POWER_DB)
set netlist  $::env(IDLE_POWER_NETLIST)
set spef     $::env(IDLE_POWER_SPEF)

read_liberty $kit_typical_lib
read_db $database
set block [ord::get_db_block]

write_verilog $netlist

#------------------------------------------------------------------------------
# Parasitics
#------------------------------------------------------------------------------

set signal_nets 0
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr signal_nets
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
    }
}

# A database without wires (before detailed routing) gets placement
# estimates, so development runs can go ahead of the routed levels.
if {$routed_nets > 0 && $routed_nets >= 0.99 * $signal_nets} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
    write_spef $spef
    set method "extracted from the routed wires"
} else {
    kit_wire_rc
    estimate_parasitics -placement -spef_file $spef
    set method "estimated from placement, the database is not routed"
}
puts "parasitics: [file tail $database] $routed_nets of $signal_nets nets routed, $method"
