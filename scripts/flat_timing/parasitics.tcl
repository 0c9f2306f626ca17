#==============================================================================
# parasitics.tcl : netlist and SPEF of one level at one corner
#==============================================================================

source flow/common/kit.tcl

set database $::env(FLAT_DB)
set corner   $::env(FLAT_CORNER)
set method   [expr {[info exists ::env(FLAT_PARASITICS)] ? $::env(FLAT_PARASITICS) : "extract"}]
set out_dir  $::env(FLAT_OUT)
set_thread_count 2

set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corner_rules [dict create \
    ss_100C_1v60 $rules_dir/rules.openrcx.sky130A.max.calibre \
    tt_025C_1v80 $rules_dir/rules.openrcx.sky130A.nom.calibre \
    ff_n40C_1v95 $rules_dir/rules.openrcx.sky130A.min.calibre]
set corner_libs [dict create \
    ss_100C_1v60 $kit_slow_lib \
    tt_025C_1v80 $kit_typical_lib \
    ff_n40C_1v95 $kit_fast_lib]

if {![dict exists $corner_rules $corner]} { error "parasitics: unknown corner $corner" }
if {$method ni {extract estimate}} { error "parasitics: unknown method $method" }
if {![file exists $database]} { error "parasitics: $database is missing" }
file mkdir $out_dir

#------------------------------------------------------------------------------
# Design
#------------------------------------------------------------------------------

# The SRAM's Liberty only matters to the estimate, which reads pin loads.
read_liberty [dict get $corner_libs $corner]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $database
set block [ord::get_db_block]
set design [$block getName]

#------------------------------------------------------------------------------
# Routing present
#------------------------------------------------------------------------------

set wired 0
set unwired {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] ne "NULL"} {
        incr wired
    } else {
        lappend unwired [$net getName]
    }
}
puts "parasitics: $design has $wired routed nets and [llength $unwired] multi-pin nets without wires"

#------------------------------------------------------------------------------
# Parasitics
#------------------------------------------------------------------------------

set spef $out_dir/$design.spef
if {$method eq "extract"} {
    if {[llength $unwired]} {
        foreach name [lrange $unwired 0 9] { puts "parasitics: no wire on $name" }
        error "parasitics: $database is not fully routed, so it cannot be extracted"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [dict get $corner_rules $corner]
    write_spef $spef
} else {
    # Global-route estimate for databases that are not routed yet
    kit_wire_rc
    estimate_parasitics -global_routing -spef_file $spef
}

write_verilog $out_dir/$design.v
set marker [open $out_dir/$design.method w]
puts $marker $method
close $marker
puts "parasitics: $design $corner $method wrote $spef"
