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
    # Shift mode: every scan flop takes SCD and every clock gate is held open
    # through SCE, so only the chains are timed, at the scan clock's period.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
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
set other_in     {rst_n scan_en test_mode scan_in*}
set other_out    {in_room scan_out*}

if {$lane_mode eq "shift"} {
    set inputs  [concat $quadrant_in $stream_in $bank_in $control_in $other_in]
    set outputs [concat $quadrant_out $bank_out $status_out $other_out]
    set_input_delay  {*}$outside -max $default_budget [get_ports $inputs]
    set_input_delay  {*}$outside -min 0.0             [get_ports $inputs]
    set_output_delay {*}$outside -max $default_budget [get_ports $outputs]
    set_output_delay {*}$outside -min 0.0             [get_ports $outputs]
} else {
    # Quadrant frame write and readback
    set_output_delay {*}$outside -max 8.0 [get_ports $quadrant_out]
    set_output_delay {*}$outside -min 0.0 [get_ports $quadrant_out]
    set_input_delay  {*}$outside -max 8.0 [get_ports $quadrant_in]
    set_input_delay  {*}$outside -min 0.0 [get_ports $quadrant_in]

    # Stream slot. The routed top of run T5 delivers in_valid 4.4 ns after its
    # launching register's clock, so 8.0 ns still leaves the top 0.3 ns over
    # its placed estimate of 7.68 ns.
    set_input_delay  {*}$outside -max 8.0 [get_ports $stream_in]
    set_input_delay  {*}$outside -min 0.0 [get_ports $stream_in]

    # Bank read and write
    set_output_delay {*}$outside -max 9.0 [get_ports $bank_out]
    set_output_delay {*}$outside -min 0.0 [get_ports $bank_out]
    set_input_delay  {*}$outside -max 9.0 [get_ports $bank_in]
    set_input_delay  {*}$outside -min 0.0 [get_ports $bank_in]

    # Sequencer
    set_input_delay  {*}$outside -max 9.0 [get_ports $control_in]
    set_input_delay  {*}$outside -min 0.0 [get_ports $control_in]
    set_output_delay {*}$outside -max 9.0 [get_ports $status_out]
    set_output_delay {*}$outside -min 0.0 [get_ports $status_out]

    # Reset, test and stream room
    set_input_delay  {*}$outside -max $default_budget [get_ports $other_in]
    set_input_delay  {*}$outside -min 0.0             [get_ports $other_in]
    set_output_delay {*}$outside -max $default_budget [get_ports $other_out]
    set_output_delay {*}$outside -min 0.0             [get_ports $other_out]
}
