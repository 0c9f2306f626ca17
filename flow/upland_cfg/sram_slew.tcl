#==============================================================================
# sram_slew.tcl : slew at the SRAM address and mask pins, one corner
#==============================================================================

source flow/upland_cfg/setup.tcl
set_thread_count [setting TOP_THREADS 4]

set corner     [setting TOP_SLEW_CORNER ss_100C_1v60]
set work_dir   [setting TOP_SLEW_DIR build/handoff/work/sram_slew]
set lane_views [setting TOP_LANE_VIEWS build/cfg_lane/views]
set database   [setting TOP_DB $build_dir/final.odb]
file mkdir $work_dir

set scene [dict get {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast} $corner]
set sram_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram_master}_TT_1p8V_25C.lib
set lane_lib $lane_views/${lane_master}_$corner.lib
foreach file [list $database $sram_lib $lane_lib] {
    if {![file exists $file]} { error "sram_slew: $file is missing" }
}

read_db $database
read_liberty [dict get $corner_lib $corner]
read_liberty $sram_lib
read_liberty $lane_lib
read_sdc [setting TOP_SDC constraints/upland_cfg.sdc]
set_propagated_clock [all_clocks]
kit_extract $work_dir/$corner [list $scene]

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------

# Pins over each limit in ns: the macro's Liberty, the flow's copy of it,
# and the SDC
set over [dict create 0.040 0 0.350 0 1.500 0]
set worst_all 0.0
set best_all 1e9
set total 0

foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    foreach bus {addr0 addr1 wmask0} {
        set pins [get_pins -quiet $bank/u_sram/$bus\[*\]]
        if {[llength $pins] == 0} { error "sram_slew: no pins $bank/u_sram/$bus" }
        set worst 0.0
        set worst_pin ""
        set fixed 0
        foreach pin $pins {
            set name [get_full_name $pin]
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew]} { error "sram_slew: no slew at $name ($slew)" }

            # A pin held by a tie cell has no transition to measure.
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {$driver ne "" && [string match *__conb_* [get_property [get_cells -of_objects $driver] ref_name]]} {
                incr fixed
                continue
            }
            incr total
            set best_all [expr {min($best_all, $slew)}]
            dict for {limit count} $over {
                if {$slew > $limit} { dict incr over $limit }
            }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin $name
            }
        }
        set worst_all [expr {max($worst_all, $worst)}]
        if {$fixed == [llength $pins]} {
            puts [format "sram_slew: %s %s/%s %d pins, all tied" $corner $bank $bus $fixed]
        } else {
            puts [format "sram_slew: %s %s/%s %d pins, worst %.3f ns at %s%s" $corner $bank $bus \
                [llength $pins] $worst $worst_pin [expr {$fixed ? ", $fixed tied" : ""}]]
        }
    }
}

if {$total == 0} { error "sram_slew: no driven address or mask pin" }
puts [format "sram_slew: %s %.3f to %.3f ns on %d driven pins; over 40 ps %d, over 350 ps %d, over 1.5 ns %d" \
    $corner $best_all $worst_all $total [dict get $over 0.040] [dict get $over 0.350] [dict get $over 1.500]]
