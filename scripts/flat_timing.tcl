#==============================================================================
# flat_timing.tcl : flat timing of one level, corner and mode
#==============================================================================

source flow/common/kit.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set level     [setting FLAT_LEVEL upland_cfg]
set corner    [setting FLAT_CORNER ss_100C_1v60]
set mode      [setting FLAT_MODE func]
set work_dir  [setting FLAT_DIR build/flat_timing/$corner]
set report    [setting FLAT_REPORT $work_dir/${level}_$mode.rpt]
set_thread_count 2

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "flat_timing: $text"
}

set corner_libs [dict create \
    ss_100C_1v60 $kit_slow_lib \
    tt_025C_1v80 $kit_typical_lib \
    ff_n40C_1v95 $kit_fast_lib]
if {![dict exists $corner_libs $corner]} { error "flat_timing: unknown corner $corner" }
if {$mode ni {func shift}} { error "flat_timing: unknown mode $mode" }

# Netlists, parasitics and constraints of each level. The top reads the
# lane's own netlist, so the lane's abstract view never enters.
switch -- $level {
    cfg_lane {
        set netlists [list $work_dir/cfg_lane.v]
        set spef     [setting FLAT_SPEF $work_dir/cfg_lane.spef]
        set sdc      [setting FLAT_SDC constraints/cfg_lane.sdc]
        set ::env(LANE_MODE) $mode
    }
    upland_cfg {
        set netlists [list $work_dir/upland_cfg.v $work_dir/cfg_lane.v]
        set spef     [setting FLAT_SPEF $work_dir/upland_cfg_flat.spef]
        set sdc      [setting FLAT_SDC [dict get {func constraints/upland_cfg.sdc shift constraints/upland_cfg_shift.sdc} $mode]]
    }
    default { error "flat_timing: unknown level $level" }
}
set sram_lib [setting FLAT_SRAM_LIB build/flat_timing/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
set sram_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

foreach path [concat $netlists [list $spef $sdc $sram_lib]] {
    if {![file exists $path]} { error "flat_timing: $path is missing" }
}

# Parasitics estimated from global routes serve development only, and are
# accepted when the run asks for them.
set methods {}
foreach netlist $netlists {
    set marker [file rootname $netlist].method
    if {![file exists $marker]} { error "flat_timing: $marker is missing" }
    set source [open $marker]
    lappend methods [string trim [read $source]]
    close $source
}
set method [expr {"estimate" in $methods ? "estimate" : "extract"}]
if {$method eq "estimate" && [setting FLAT_PARASITICS extract] ne "estimate"} {
    fail "the parasitics of [join $netlists {, }] are estimated, not extracted"
}

#------------------------------------------------------------------------------
# Netlist
#------------------------------------------------------------------------------

read_lef $kit_tech_lef
read_lef $kit_cell_lef
read_lef $sram_lef
read_liberty [dict get $corner_libs $corner]
read_liberty $sram_lib
foreach netlist $netlists { read_verilog $netlist }
link_design $level

if {$level eq "upland_cfg"} {
    foreach lane {u_lane_nw u_lane_ne u_lane_sw u_lane_se} {
        set cells [get_cells -quiet $lane/*]
        if {[llength $cells] < 1000} { error "flat_timing: $lane holds [llength $cells] cells, so it was not linked flat" }
    }
}

#------------------------------------------------------------------------------
# Parasitics
#------------------------------------------------------------------------------

read_spef $spef

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

# A driver counts when its net has a load. Tie cells are constant and
# unused outputs (such as dout0 of the write port) time nothing.
proc loaded {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set cell [get_lib_cells -quiet -of_objects [get_cells -quiet -of_objects $pin]]
        if {$cell ne "" && [string match *__conb_* [get_name $cell]]} { return 0 }
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set port [get_ports -quiet $name]
        if {$port eq ""} { return 1 }
        set net [get_nets -quiet $name]
    }
    if {$net eq ""} { return 0 }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    return [expr {[llength $loads] + [llength $outputs] > 0}]
}

set bare {}
set partial {}
set section ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line]} { set section none; continue }
    if {[regexp {^Found (\d+) partially unannotated drivers} $line]} { set section partial; continue }
    if {![regexp {^( +)(\S+)$} $line -> indent name]} continue
    if {[string length $indent] > 1} continue
    set name [string map {\\/ /} $name]
    if {$section eq "none"} { lappend bare $name }
    if {$section eq "partial"} { lappend partial $name }
}

# Each lookup searches the whole design, so a SPEF that missed most nets is
# judged on the bare count.
if {[llength $bare] > 500} {
    set unannotated $bare
} else {
    set unannotated [lmap name $bare { expr {[loaded $name] ? $name : [continue]} }]
}
set missing [concat $unannotated $partial]
set missing_max [setting FLAT_UNANNOTATED_MAX 5]
foreach name [lrange $missing 0 19] { puts "flat_timing: no parasitics on the net of $name" }
if {[llength $missing] > $missing_max} {
    fail "[llength $unannotated] loaded drivers without parasitics and [llength $partial] partly annotated, more than $missing_max"
}

#------------------------------------------------------------------------------
# Constraints
#------------------------------------------------------------------------------

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Neither level's constraints leave an endpoint unconstrained on purpose.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_text [sta::redirect_string_end]
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $setup_text -> unconstrained
set unconstrained_max [setting FLAT_UNCONSTRAINED_MAX 0]
if {$unconstrained > $unconstrained_max} {
    fail "$unconstrained unconstrained endpoints, more than $unconstrained_max"
}

#------------------------------------------------------------------------------
# Slack and limits
#------------------------------------------------------------------------------

proc ns {value} { format %.3f $value }

set setup_wns   [worst_slack -max]
set setup_tns   [total_negative_slack -max]
set setup_count [sta::endpoint_violation_count max]
set hold_wns    [worst_slack -min]
set hold_tns    [total_negative_slack -min]
set hold_count  [sta::endpoint_violation_count min]

# The fanout count crashes OpenSTA unless a fanout report has run first.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set limits_text [sta::redirect_string_end]
set slew_count  [sta::max_slew_violation_count]
set cap_count   [sta::max_capacitance_violation_count]
set fan_count   [sta::max_fanout_violation_count]

# Misses inside the lanes, which the top's own limits reach only here
set lane_misses [dict create slew 0 capacitance 0 fanout 0]
set kind ""
foreach line [split $limits_text "\n"] {
    regexp {^max (slew|capacitance|fanout)} $line -> kind
    if {$kind ne "" && [regexp {^u_lane_\S+ .*VIOLATED} $line]} { dict incr lane_misses $kind }
}

if {$setup_count > 0 || $setup_wns < 0} { fail "setup: $setup_count endpoints violate, WNS [ns $setup_wns] ns" }
if {$hold_count > 0 || $hold_wns < 0}   { fail "hold: $hold_count endpoints violate, WNS [ns $hold_wns] ns" }
if {$slew_count > 0} { fail "$slew_count pins over their slew limit" }
if {$cap_count > 0}  { fail "$cap_count pins over their capacitance limit" }
if {$fan_count > 0}  { fail "$fan_count pins over their fanout limit" }

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

file mkdir [file dirname $report]
sta::redirect_file_begin $report
puts "$level $corner $mode: [llength $netlists] netlists, parasitics from $spef, constraints from $sdc"
puts $annotation
puts $setup_text
report_tns -digits 3
report_wns -digits 3
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3
puts $limits_text
sta::redirect_file_end

proc limit_count {kind count} {
    if {$::level ne "upland_cfg"} { return $count }
    return "$count ([dict get $::lane_misses $kind] in lanes)"
}

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts "flat_timing: $level $corner $mode setup WNS [ns $setup_wns] TNS [ns $setup_tns] ($setup_count)\
hold WNS [ns $hold_wns] TNS [ns $hold_tns] ($hold_count) slew [limit_count slew $slew_count]\
cap [limit_count capacitance $cap_count] fanout [limit_count fanout $fan_count]\
unannotated [llength $missing] unconstrained $unconstrained parasitics $method $verdict"
if {[llength $failures]} { exit 1 }
