#==============================================================================
# settings.tcl : cfg_lane flow settings by stage
#==============================================================================

source flow/common/kit.tcl

# A setting can be overridden by an environment variable of the same name,
# which make passes from its command line.
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set design         cfg_lane
set build_dir      [setting LANE_BUILD_DIR build/cfg_lane]
set threads        [setting LANE_THREADS 4]
set_thread_count   $threads

#------------------------------------------------------------------------------
# Floorplan
#------------------------------------------------------------------------------

set utilization       [setting LANE_UTILIZATION 0.50]
set aspect            [setting LANE_ASPECT 1.5]
set core_margin_um    [setting LANE_CORE_MARGIN_UM 5.44]
set channel_um        [setting LANE_CHANNEL_UM 20.0]
set column_um         [setting LANE_COLUMN_UM 20.0]
set band_rows         [setting LANE_BAND_ROWS 4]
set arrangement       [setting LANE_ARRANGEMENT stacked]
# Rows that each outer stripe gives to the middle one in the stacked
# arrangement. The middle stripe carries the state nets of all three
# replicas (run L10), and with two rows from each outer stripe the first
# detailed-route pass left 32,185 markers against 33,899, and 37,203
# against 40,937 with other input budgets (runs L15 and L16).
set middle_rows       [setting LANE_MIDDLE_ROWS 2]
set replicas          {u_rep0 u_rep1 u_rep2}
set top_layer         met4
set pin_layer_h       met3
set pin_layer_v       met2
set pin_min_distance  2
set south_pin_span_um [setting LANE_SOUTH_PIN_SPAN_UM 240.0]

set north_pins {
    fw_valid fw_addr* fw_word* fw_data*
    rb_req rb_addr* rb_word* rb_valid rb_data*
}

# South pins by interface, in order from the inner end.
set south_pins {
    clock  {clk rst_n scan_en test_mode scan_in* scan_out*}
    stream {in_valid in_data* in_room}
    read   {gl_rd_req gl_rd_frame* gl_rd_bank* gl_rd_valid gl_rd_data* gl_rd_uncorr}
    write  {gl_wr_req gl_wr_frame* gl_wr_data* gl_wr_poison gl_wr_bank*}
    control {ctl_*}
    status {sts_*}
}

#------------------------------------------------------------------------------
# Power grid
#------------------------------------------------------------------------------

set power_net      VPWR
set ground_net     VGND

proc add_lane_supplies {} {
    add_global_connection -net $::power_net  -pin_pattern {^VPWR$} -power
    add_global_connection -net $::power_net  -pin_pattern {^VPB$}
    add_global_connection -net $::ground_net -pin_pattern {^VGND$} -ground
    add_global_connection -net $::ground_net -pin_pattern {^VNB$}
}

set rail_width     0.48
set stripe_width   1.6
# Each stripe stacks vias from met1 to met4 on every rail of its net, which
# block met2 and met3 beneath it. The lane's share of the static drop is 1%,
# and run L6 dropped 0.008% at a quarter of this pitch. Rail drop grows with
# the square of the pitch, to about 0.13% here.
set stripe_pitch   [setting LANE_STRIPE_PITCH_UM 108.8]

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------

set place_density  [setting LANE_PLACE_DENSITY 0.62]
set place_routability [setting LANE_PLACE_ROUTABILITY 0]
# Padding in sites on each side of every replica cell, for global placement
# and for every legalization. The replicas' small gates reach 0.5 pins per
# um2 where they cluster (run L5), more than met1 reaches. The common bands
# are too narrow for padded cells: padded everywhere, their cells were
# legalized far from their pins.
set pad_sites        [setting LANE_PAD_SITES 0]
set detail_pad_sites [setting LANE_DETAIL_PAD_SITES 0]
# Padding against pin crowding. In run R4 the route's markers followed the
# signal pins per area of 20 um bins, not their cell area: the 21 bins of
# 0.35 signal pins per um2 or more held 808 of the fences' 1,280 markers,
# and the 374 bins under 0.20 held 49, at the same cell area (run L20). After global placement,
# each replica cell in a bin of LANE_PAD_PIN_BIN_UM with at least
# LANE_PAD_PIN_DENSITY signal pins per um2 (0: none), whose master has at
# least LANE_PAD_PIN_MASTER signal pins per um2 of its own area, is marked
# with the property pin_pad, and every legalization from then on gives it
# LANE_PAD_PIN_SITES sites on each side. Global placement does not see
# the padding of single cells, and padding every cell for it overfills the
# outer fences (run L20), so the marked cells spread in legalization.
# The default, 0.28 pins per um2 and two sites, routed run R4's netlist to
# 797 markers after 12 passes against 1,309 unpadded, and its first ECO
# round left 615 (run R5's: 990) with setup going from -0.455 to -0.413 ns
# (run L20, trial C); under the fixed environment of every OpenROAD stage
# the placement and the route repeated pass for pass (run L21).
set place_pad_sites  [setting LANE_PLACE_PAD_SITES 0]
set pin_pad_density  [setting LANE_PAD_PIN_DENSITY 0.28]
set pin_pad_master   [setting LANE_PAD_PIN_MASTER 0.6]
set pin_pad_sites    [setting LANE_PAD_PIN_SITES 2]
set pin_pad_bin_um   [setting LANE_PAD_PIN_BIN_UM 20]

proc signal_pins {master} {
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} { incr signals }
    }
    return $signals
}

# Marks the crowded cells with pin_pad and returns their count.
proc mark_pin_pad {} {
    if {$::pin_pad_density <= 0} { return 0 }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bin [expr {$::pin_pad_bin_um * $dbu}]
    set pins [dict create]
    set members [dict create]
    foreach group [$block getGroups] {
        if {![string match u_rep* [$group getName]]} continue
        foreach inst [$group getInsts] {
            set box [$inst getBBox]
            set key [list [expr {(([$box xMin] + [$box xMax]) / 2) / $bin}] [expr {(([$box yMin] + [$box yMax]) / 2) / $bin}]]
            set master [$inst getMaster]
            dict incr pins $key [signal_pins $master]
            set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            if {$area > 0 && [signal_pins $master] / $area >= $::pin_pad_master} { dict lappend members $key $inst }
        }
    }
    set marked 0
    set crowded 0
    dict for {key count} $pins {
        if {$count / double($::pin_pad_bin_um * $::pin_pad_bin_um) < $::pin_pad_density} continue
        incr crowded
        if {![dict exists $members $key]} continue
        foreach inst [dict get $members $key] {
            if {[odb::dbIntProperty_find $inst pin_pad] eq "NULL"} { odb::dbIntProperty_create $inst pin_pad 1 }
            incr marked
        }
    }
    puts "place: $crowded bins of $::pin_pad_bin_um um at $::pin_pad_density signal pins per um2 or more, $marked cells in them marked for padding"
    return $marked
}

# Marked cells whose padding legalization could not keep lose their mark
# and their padding, and the cells are legalized again; returns their count.
# Two neighbours need the sum of their facing paddings between them; tie
# cells are padded by one site, and so are the cells in the dict EXTRA.
proc settle_padding {{extra {}} {rounds 3}} {
    set block [ord::get_db_block]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set dropped 0
    for {set round 0} {$round < $rounds} {incr round} {
        set rows [dict create]
        foreach inst [$block getInsts] {
            if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
        }
        set bad [dict create]
        # A row's ends count as neighbours.
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[dict exists $rows [$box yMin]]} {
                dict lappend rows [$box yMin] [list [expr {[$box xMin] - 1}] [$box xMin] ROW] [list [$box xMax] [expr {[$box xMax] + 1}] ROW]
            }
        }
        dict for {y cells} $rows {
            set cells [lsort -integer -index 0 $cells]
            for {set i 1} {$i < [llength $cells]} {incr i} {
                lassign [lindex $cells [expr {$i - 1}]] x0 x1 left
                lassign [lindex $cells $i] x2 x3 right
                set need 0
                foreach inst [list $left $right] {
                    if {$inst eq "ROW"} continue
                    if {[odb::dbIntProperty_find $inst pin_pad] ne "NULL"} {
                        incr need [expr {$::pin_pad_sites * $site}]
                    } elseif {[dict exists $extra $inst] || [[$inst getMaster] getName] eq $::kit_tie_cell} {
                        incr need $site
                    }
                }
                if {$x2 - $x1 >= $need} continue
                foreach inst [list $left $right] {
                    if {$inst eq "ROW"} continue
                    if {[odb::dbIntProperty_find $inst pin_pad] ne "NULL"} { dict set bad $inst 1 }
                }
            }
        }
        if {![dict size $bad]} { return $dropped }
        dict for {inst unused} $bad {
            odb::dbProperty_destroy [odb::dbIntProperty_find $inst pin_pad]
            dpl::set_padding_inst $inst $::detail_pad_sites $::detail_pad_sites
            incr dropped
        }
        puts "padding: [dict size $bad] marked cells could not keep their padding and lose it"
        detailed_placement
    }
    error "padding: marked cells still lack their padding after $rounds rounds"
}

proc pin_pad {inst sites} {
    if {[odb::dbIntProperty_find $inst pin_pad] eq "NULL"} { return $sites }
    return [expr {max($sites, $::pin_pad_sites)}]
}

# With LANE_BUFFER_ARRAY=1 the input buffer's flops of each replica go in an
# array along one edge of its fence, one row an entry and one column a bit:
# north in u_rep0 and south in the others. Run L12 tried it: the wire grew
# by a quarter and global route overflowed, so it stays off.
set buffer_array   [setting LANE_BUFFER_ARRAY 0]
set buffer_sides   {u_rep0 north u_rep1 south u_rep2 south}

proc pad_replicas {sites} {
    dpl::set_padding_global 0 0
    set count 0
    foreach group [[ord::get_db_block] getGroups] {
        if {![string match u_rep* [$group getName]]} continue
        foreach inst [$group getInsts] {
            # Tie cells keep the padding of their master.
            if {[[$inst getMaster] getName] eq $::kit_tie_cell} continue
            set inst_sites [pin_pad $inst $sites]
            dpl::set_padding_inst $inst $inst_sites $inst_sites
            if {$inst_sites > 0} { incr count }
        }
    }
    return $count
}
set branch_buffer  sky130_fd_sc_hd__buf_4
set port_buffer    sky130_fd_sc_hd__buf_4
set scan_out_gate  sky130_fd_sc_hd__and2_1
set sdc_file       [setting LANE_SDC constraints/cfg_lane.sdc]
set sdc_mode       flow
