#==============================================================================
# back_settings.tcl : cfg_lane settings from clock tree to views
#==============================================================================

source flow/cfg_lane/settings.tcl

set threads [setting LANE_THREADS 4]
set_thread_count $threads

# Detailed routing repeats exactly only at a fixed thread count.
set route_threads [setting LANE_ROUTE_THREADS 8]

#------------------------------------------------------------------------------
# Corners
#------------------------------------------------------------------------------

set corner_libs [dict create \
    slow    $kit_slow_lib \
    typical $kit_typical_lib \
    fast    $kit_fast_lib]
set corner_names [dict create \
    slow    ss_100C_1v60 \
    typical tt_025C_1v80 \
    fast    ff_n40C_1v95]

#------------------------------------------------------------------------------
# Clock tree
#------------------------------------------------------------------------------

set clock_root_buffer  sky130_fd_sc_hd__clkbuf_16
set clock_buffers      {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set setup_margin_ns    [setting LANE_SETUP_MARGIN_NS 0.05]
set hold_margin_ns     [setting LANE_HOLD_MARGIN_NS 0.10]
set slew_margin_pct    [setting LANE_SLEW_MARGIN_PCT 25]
# The kit's extraction of the routed lane reads slew and load above this
# stage's estimate by 17 and 18% at the median and 35 to 37% at the 90th
# percentile on nets over 100 um; at 25% a net repaired to its margin ends
# over its limit in 7 to 9% of the nets near their limits (run L11).
set cap_margin_pct     [setting LANE_CAP_MARGIN_PCT 25]

#------------------------------------------------------------------------------
# Routing
#------------------------------------------------------------------------------

set signal_layers      met1-$top_layer
set clock_layers       met3-$top_layer
# met3 and met4 keep less in reserve than the pin layers. On one placement
# the first global route overflowed by 76 with 0.2 on every layer and by
# none with these, and the first detailed-route pass left 40,937 markers
# against 51,904 (run L15).
set layer_adjustments  [setting LANE_LAYER_ADJUST {met1 0.20 met2 0.20 met3 0.10 met4 0.05}]
set route_iterations   [setting LANE_ROUTE_ITERATIONS 64]
set diode_cell         sky130_fd_sc_hd__diode_2
set antenna_margin_pct 30
set antenna_rounds     [setting LANE_ANTENNA_ROUNDS 2]
set grt_antenna_iterations [setting LANE_GRT_ANTENNA_ITERATIONS 0]
set fill_cells {
    sky130_fd_sc_hd__fill_8
    sky130_fd_sc_hd__fill_4
    sky130_fd_sc_hd__fill_2
    sky130_fd_sc_hd__fill_1
}
set rcx_rules          $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules

#------------------------------------------------------------------------------
# Shared steps
#------------------------------------------------------------------------------

proc group_name {inst} {
    set group [$inst getGroup]
    if {$group eq "NULL"} { return common }
    return [$group getName]
}

proc instance_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] { dict set names [$inst getName] 1 }
    return $names
}

# Cells added since BEFORE join the group of the cell that drives them,
# traced back through other new cells, so that a new buffer never serves a
# replica other than its driver's.
proc adopt_new_cells {before} {
    set pending {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]]} { dict set pending $inst 1 }
    }
    set count [dict size $pending]
    while {[dict size $pending]} {
        set waiting {}
        dict for {inst unused} $pending {
            set driver ""
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach source [[$iterm getNet] getITerms] {
                    if {[$source isOutputSignal]} { set driver [$source getInst] }
                }
            }
            if {$driver ne "" && $driver ne $inst && [dict exists $pending $driver]} {
                dict set waiting $inst 1
            } elseif {$driver ne "" && [$driver getGroup] ne "NULL"} {
                [$driver getGroup] addInst $inst
            }
        }
        if {[dict size $waiting] == [dict size $pending]} { error "new cells drive each other in a loop" }
        set pending $waiting
    }

    # Repair names a buffer in the hierarchy of its loads, so a buffer that
    # joins the driving replica can carry another replica's name. It is
    # renamed after its group.
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $before [$inst getName]] || [$inst getGroup] eq "NULL"} continue
        set group [[$inst getGroup] getName]
        if {[regexp {^(u_rep[0-9]+)/(.*)$} [$inst getName] -> prefix rest] && $prefix ne $group} {
            $inst rename ${group}_[string map {/ _} $rest]
        }
    }
    return $count
}

proc read_corners {names} {
    define_corners {*}$names
    foreach corner $names {
        read_liberty -corner $corner [dict get $::corner_libs $corner]
    }
}

proc legalize {} {
    pad_replicas $::detail_pad_sites
    set_placement_padding -masters $::kit_tie_cell -left 1 -right 1
    detailed_placement
    settle_padding
    check_placement -verbose
}

proc report_slacks {stage corners} {
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        puts [format "%s: %-5s setup wns %7.3f ns  tns %9.3f ns  hold wns %7.3f ns  tns %9.3f ns" $stage $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
}

proc report_cells {stage} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set cells 0
    set area  0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq $::kit_tap_cell || [string match *__fill_* [$master getName]]} continue
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
    puts [format "%s: %d cells, %.1f um2, utilization %.2f %%" $stage $cells $area [expr {100.0 * $area / $core_area}]]
}

# Diodes protect the gate beside them, so they join the fence that they
# land in rather than their driver's.
proc adopt_by_region {before} {
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        incr count
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach region [$block getRegions] {
            set fence [lindex [$region getBoundaries] 0]
            if {$x >= [$fence xMin] && $x <= [$fence xMax] && $y >= [$fence yMin] && $y <= [$fence yMax]} {
                [lindex [$region getGroups] 0] addInst $inst
            }
        }
    }
    return $count
}

# A stage that extracts the routed database reads the SDC after the
# parasitics (read_stage with sdc 0, then read_lane_sdc), as sign-off reads
# it: the port delays count from the register whose clock arrival is
# nearest the mean (at_mean_arrival), which the SDC measures as it is read.
# Run R5's ECO rounds read it ahead of them and ended at -0.214 ns in the
# flow's view against -0.258 ns in sign-off (in_valid to u_rep2); at the
# top the same order made a 0.4 ns difference (run T11).
proc read_stage {stage corners {sdc 1}} {
    read_db $::build_dir/$stage.odb
    read_corners $corners
    if {$sdc} { read_lane_sdc }
    kit_wire_rc
    set_dont_use $::kit_dont_use
}

proc read_lane_sdc {} {
    set ::env(LANE_MODE) $::sdc_mode
    set ::clock_tree_built 1
    read_sdc $::sdc_file
}
