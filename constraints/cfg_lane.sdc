#==============================================================================
# cfg_lane.sdc : lane constraints by mode, clock and interface
#==============================================================================

source /opt/signoff/sdc.tcl

# LANE_MODE selects func, shift or flow. The flow mode is func with scan_en
# and test_mode left free, so that placement and repair also see the shift
# paths. Sign-off reads func and shift.
if {[info exists ::env(LANE_MODE)]} {
    set lane_mode $::env(LANE_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
    set lane_mode $::SIGNOFF_MODE
} else {
    set lane_mode func
}
if {$lane_mode ni {func shift flow}} { error "cfg_lane.sdc: unknown mode $lane_mode" }

#------------------------------------------------------------------------------
# Clock
#------------------------------------------------------------------------------

set lane_period [dict get {func 13.333 shift 50.0 flow 13.333} $lane_mode]

create_clock -name clk -period $lane_period [get_ports clk]
set_clock_uncertainty -setup 0.400 [get_clocks clk]
set_clock_uncertainty -hold  0.050 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

#------------------------------------------------------------------------------
# Variation
#------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

#------------------------------------------------------------------------------
# Test mode
#------------------------------------------------------------------------------

if {$lane_mode eq "func"} {
    # Functional mode: scan multiplexers pass D and clock gates follow their
    # enables, so the chains and the gates' test path are not timed here.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$lane_mode eq "shift"} {
    # Scan mode at the scan clock's period: test_mode is held high and
    # scan_en is free, so the chains, the capture paths and the paths from
    # scan_en to every SE and SCE pin are timed, scan_en against its budget.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Flow mode leaves scan_en and test_mode free at the functional period,
    # at which they never change. Sign-off times scan_en in shift, at 50 ns;
    # test_mode is a static pin, held by case analysis in func and shift.
    # Their port nets and branch buffers are fixed, so setup repair is kept
    # off them here (it stopped with ODB-0373 on scan_en in runs L9 and L12).
    set_false_path -setup -from [get_ports {scan_en test_mode}]
}

#------------------------------------------------------------------------------
# Drivers and loads
#------------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

#------------------------------------------------------------------------------
# Port budgets
#------------------------------------------------------------------------------

set outside [at_mean_arrival clk]
set default_budget [expr {0.4 * $lane_period}]

set quadrant_out {fw_valid fw_addr* fw_word* fw_data* rb_req rb_addr* rb_word*}
set quadrant_in  {rb_valid rb_data*}
set stream_in    {in_valid in_data*}
set bank_out     {gl_rd_req gl_rd_frame* gl_wr_req gl_wr_frame* gl_wr_data* gl_wr_poison}
set bank_in      {gl_rd_bank* gl_rd_valid gl_rd_data* gl_rd_uncorr gl_wr_bank*}
set control_in   {ctl_*}
set status_out   {sts_*}
set other_in     {rst_n scan_en test_mode}
set other_out    {in_room}
set chain_in     {scan_in*}
set chain_out    {scan_out*}

# Every input has a minimum of 0 ns from the lane's mean clock. A window of
# 0.2 ns on the stream, bank and sequencer inputs put delay cells on their
# branches in every replica, and the first detailed-route pass left 51,904
# markers against 32,882 (run L15); a window of 0.7 ns on the quadrant
# inputs, whose delay cells went on the rb_data branch of the common logic
# and the rb_valid branch of every replica, left 32,150 against 27,694
# (run L17). The top repairs hold at the quadrant inputs on the lane's
# views, whose early version states the routed lane's hold at rb_valid
# within 0.05 ns since run B3. It delivers the other inputs after the
# lane's mean once it balances to the routed insertion: in_data[22] and
# gl_wr_bank[0] came 0.018 and 0.042 ns early at ff_n40C_1v95 in run R3,
# 0.09 ns of it from the early view.
set quadrant_early 0.0
set input_early    0.0

# In shift the top gives its scan ports 40% of the period outside and
# delivered scan_in up to 1.9 ns later at the lane pin in run R3. The chain
# ends take half the period, which keeps 24.6 ns for the lane's first and
# last chain stages.
set chain_budget [expr {0.5 * $lane_period}]

if {$lane_mode eq "shift"} {
    set inputs  [concat $quadrant_in $stream_in $bank_in $control_in $other_in]
    set outputs [concat $quadrant_out $bank_out $status_out $other_out]
    set_input_delay  {*}$outside -max $default_budget [get_ports $inputs]
    set_input_delay  {*}$outside -min 0.0             [get_ports $inputs]
    set_output_delay {*}$outside -max $default_budget [get_ports $outputs]
    set_output_delay {*}$outside -min 0.0             [get_ports $outputs]
    set_input_delay  {*}$outside -max $chain_budget   [get_ports $chain_in]
    set_input_delay  {*}$outside -min $input_early    [get_ports $chain_in]
    set_output_delay {*}$outside -max $chain_budget   [get_ports $chain_out]
    set_output_delay {*}$outside -min 0.0             [get_ports $chain_out]
} else {
    # Quadrant frame write and readback. In run R3 fw_data[1] reached its
    # top port 0.46 ns after the lane pin, through a port buffer at the end
    # of 0.14 pF of wire, and the port counts from a mean clock 0.61 ns ahead
    # of the lane's. The outputs take 9.0 ns, which leaves the lane 3.9 ns
    # after its mean clock, where its worst output used 2.4 ns.
    set_output_delay {*}$outside -max 9.0 [get_ports $quadrant_out]
    set_output_delay {*}$outside -min 0.0 [get_ports $quadrant_out]
    set_input_delay  {*}$outside -max 8.0 [get_ports $quadrant_in]
    set_input_delay  {*}$outside -min $quadrant_early [get_ports $quadrant_in]

    # Stream slot. The routed top of run T5 delivers in_valid 4.4 ns after its
    # launching register's clock, so 8.0 ns still leaves the top 0.3 ns over
    # its placed estimate of 7.68 ns.
    set_input_delay  {*}$outside -max 8.0 [get_ports $stream_in]
    set_input_delay  {*}$outside -min $input_early [get_ports $stream_in]

    # Bank read and write
    set_output_delay {*}$outside -max 9.0 [get_ports $bank_out]
    set_output_delay {*}$outside -min 0.0 [get_ports $bank_out]
    set_input_delay  {*}$outside -max 9.0 [get_ports $bank_in]
    set_input_delay  {*}$outside -min $input_early [get_ports $bank_in]

    # Sequencer
    set_input_delay  {*}$outside -max 9.0 [get_ports $control_in]
    set_input_delay  {*}$outside -min $input_early [get_ports $control_in]
    set_output_delay {*}$outside -max 9.0 [get_ports $status_out]
    set_output_delay {*}$outside -min 0.0 [get_ports $status_out]

    # Reset, test, stream room and chain ends. The chains carry no data in
    # this mode, and their ends keep the default budget.
    set_input_delay  {*}$outside -max $default_budget [get_ports [concat $other_in $chain_in]]
    set_input_delay  {*}$outside -min 0.0             [get_ports [concat $other_in $chain_in]]
    set_output_delay {*}$outside -max $default_budget [get_ports [concat $other_out $chain_out]]
    set_output_delay {*}$outside -min 0.0             [get_ports [concat $other_out $chain_out]]
}
