#==============================================================================
# views.tcl : upland_cfg abstract, Liberty and SPEF, one corner
#==============================================================================

source flow/upland_cfg/setup.tcl
set_thread_count [setting TOP_THREADS 4]

set corner     [setting TOP_VIEW_CORNER ss_100C_1v60]
set view_dir   [setting TOP_VIEW_DIR build/handoff/work/upland_cfg]
set lane_views [setting TOP_LANE_VIEWS build/cfg_lane/views]
set database   [setting TOP_DB $build_dir/final.odb]
file mkdir $view_dir

set scene [dict get {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast} $corner]
set sram_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram_master}_TT_1p8V_25C.lib
set lane_lib $lane_views/${lane_master}_$corner.lib
foreach file [list $database $sram_lib $lane_lib] {
    if {![file exists $file]} { error "views: $file is missing" }
}

read_db $database
read_liberty [dict get $corner_lib $corner]
read_liberty $sram_lib
read_liberty $lane_lib

#------------------------------------------------------------------------------
# Constraints
#------------------------------------------------------------------------------

# The model is written from a copy of the sign-off constraints without the
# ports' driving cell, which would otherwise be counted into every arc.
set source [open [setting TOP_SDC constraints/upland_cfg.sdc]]
set text [read $source]
close $source
set view_sdc $view_dir/upland_cfg_views.sdc
set copy [open $view_sdc w]
foreach line [split $text "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    puts $copy $line
}
close $copy

read_sdc $view_sdc
set_propagated_clock [all_clocks]

#------------------------------------------------------------------------------
# Parasitics and views
#------------------------------------------------------------------------------

kit_extract $view_dir/parasitics [list $scene]
file copy -force $view_dir/parasitics/$scene.spef $view_dir/upland_cfg_$corner.spef

write_timing_model -library_name upland_cfg_$corner -cell_name $design $view_dir/upland_cfg_$corner.lib
if {$corner eq "tt_025C_1v80"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/upland_cfg.lef
}

#------------------------------------------------------------------------------
# Lane clock pins
#------------------------------------------------------------------------------

# Arrivals without the SDC's derates, so that they add to the lane model's
# own clock tree paths, which are written without them.
unset_timing_derate
set latest 0.0
set earliest 1e9
foreach lane {u_lane_nw u_lane_ne u_lane_sw u_lane_se} {
    set pin [get_pins $lane/clk]
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set slew  [get_property $pin slew_max_rise]
    foreach value [list $late $early $slew] {
        if {![string is double -strict $value]} { error "views: no clock arrival at $lane/clk" }
    }
    set latest   [expr {max($latest, $late)}]
    set earliest [expr {min($earliest, $early)}]
    puts [format "views: %s %s/clk arrival %.3f to %.3f ns, slew %.3f ns" $corner $lane $early $late $slew]
}
puts [format "views: %s lane clock pins within %.3f ns" $corner [expr {$latest - $earliest}]]

# The top's own flops and latches on clk, for the skew between the levels.
# all_registers also returns the lanes' and banks' clock pins.
set latest 0.0
set earliest 1e9
set pins {}
foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in [list $lane_master $sram_master]} continue
    lappend pins $pin
}
if {[llength $pins] == 0} { error "views: no register on clk" }
foreach pin $pins {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "views: no clock arrival at [get_full_name $pin]"
    }
    set latest   [expr {max($latest, $late)}]
    set earliest [expr {min($earliest, $early)}]
}
puts [format "views: %s %d top registers on clk at %.3f to %.3f ns" $corner [llength $pins] $earliest $latest]
puts "views: wrote the $corner views of $database"
