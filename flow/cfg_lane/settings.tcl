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
            dpl::set_padding_inst $inst $sites $sites
            incr count
        }
    }
    return $count
}
set branch_buffer  sky130_fd_sc_hd__buf_4
set port_buffer    sky130_fd_sc_hd__buf_4
set scan_out_gate  sky130_fd_sc_hd__and2_1
set sdc_file       [setting LANE_SDC constraints/cfg_lane.sdc]
set sdc_mode       flow
