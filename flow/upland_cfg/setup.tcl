#==============================================================================
# setup.tcl : views and settings shared by the top's stages
#==============================================================================

source flow/common/kit.tcl

# Make passes overrides as environment variables of the same name.
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set design      upland_cfg
set build_dir   [setting TOP_BUILD build/upland_cfg]
set views_dir   [setting TOP_VIEWS $build_dir/views]
set corner      [setting TOP_CORNER ss_100C_1v60]
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set lane_master cfg_lane
set_thread_count 6

set corner_lib [dict create \
    ss_100C_1v60 $kit_slow_lib \
    tt_025C_1v80 $kit_typical_lib \
    ff_n40C_1v95 $kit_fast_lib]

# The SRAM has a typical view only, read at every corner.
proc read_views_liberty {} {
    global views_dir sram_master lane_master corner corner_lib
    read_liberty [dict get $corner_lib $corner]
    read_liberty $views_dir/${sram_master}_flow.lib
    read_liberty $views_dir/${lane_master}_$corner.lib
}

proc read_views {} {
    global kit_tech_lef kit_cell_lef views_dir sram_master lane_master
    read_lef $kit_tech_lef
    read_lef $kit_cell_lef
    read_lef $views_dir/$sram_master.lef
    read_lef $views_dir/$lane_master.lef
    read_views_liberty
}

# The port whose clock reaches a pin, traced back through buffers,
# inverters and clock gates
proc clock_port {pin} {
    set seen {}
    while {1} {
        set net [$pin getNet]
        if {$net eq "NULL"} { return "" }
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "" || [lsearch $seen $driver] >= 0} { return "" }
        lappend seen $driver
        set inst [$driver getInst]
        set next ""
        foreach name {CLK A A_N} {
            set input [$inst findITerm $name]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} { set next $input; break }
        }
        if {$next eq ""} { return "" }
        set pin $next
    }
}

proc stage_done {stage database} {
    write_db $database
    puts "$stage: wrote $database"
}
