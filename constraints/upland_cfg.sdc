#==============================================================================
# upland_cfg.sdc : constraints of the top in mode func
#==============================================================================

set core_period 13.333
set ring_period 50.0
set quadrants   {qnw qne qsw qse}

#------------------------------------------------------------------------------
# Clocks
#------------------------------------------------------------------------------

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The root and inferred clock gates are integrated cells, which the timer
# traces through without generated clocks.

#------------------------------------------------------------------------------
# Mode
#------------------------------------------------------------------------------

# Functional mode holds the test controls low: the reset synchronizers are in
# use and the clock gates follow their functional enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

#------------------------------------------------------------------------------
# Derates and limits
#------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, used at every corner, so its arcs take
# a wider derate of their own.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# The SRAM's Liberty asks 40 ps on its address and mask inputs, which no kit
# cell can drive. Those pins are held to the design's limit instead, which is
# the cell library's own 1.5 ns, so that the lanes, closed against that
# library, meet it in the flat view too.
set_max_transition 1.5 [current_design]

#------------------------------------------------------------------------------
# Port drive and load
#------------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

#------------------------------------------------------------------------------
# Stream
#------------------------------------------------------------------------------

set stream_in [get_ports {str_valid str_data[*]}]
set_input_delay  {*}$core_arrival -max 5.3 $stream_in
set_input_delay  {*}$core_arrival -min 0.0 $stream_in
set_output_delay {*}$core_arrival -max 5.3 [get_ports str_ready]
set_output_delay {*}$core_arrival -min 0.0 [get_ports str_ready]

#------------------------------------------------------------------------------
# Quadrant ports
#------------------------------------------------------------------------------

foreach quadrant $quadrants {
    set quadrant_in  [get_ports "${quadrant}_rb_valid ${quadrant}_rb_data[*]"]
    set quadrant_out [get_ports "${quadrant}_fw_* ${quadrant}_rb_req ${quadrant}_rb_addr[*] ${quadrant}_rb_word[*]"]
    set_input_delay  {*}$core_arrival -max 7.3 $quadrant_in
    set_input_delay  {*}$core_arrival -min 0.0 $quadrant_in
    set_output_delay {*}$core_arrival -max 7.3 $quadrant_out
    set_output_delay {*}$core_arrival -min 0.0 $quadrant_out
}

#------------------------------------------------------------------------------
# Register ring
#------------------------------------------------------------------------------

set ring_in  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring_arrival -max 22.5 $ring_in
set_input_delay  {*}$ring_arrival -min 0.0  $ring_in
set_output_delay {*}$ring_arrival -max 22.5 $ring_out
set_output_delay {*}$ring_arrival -min 0.0  $ring_out

#------------------------------------------------------------------------------
# Test ports
#------------------------------------------------------------------------------

# Chains 0 to 19 shift on clk and chain 20 on ring_clk
set core_chains {}
for {set chain 0} {$chain < 20} {incr chain} { lappend core_chains $chain }
set test_budget [expr {0.4 * $core_period}]
set test_in  [get_ports [concat {scan_en test_mode} [lmap chain $core_chains {string cat scan_in\[$chain\]}]]]
set test_out [get_ports [lmap chain $core_chains {string cat scan_out\[$chain\]}]]
set_input_delay  {*}$core_arrival -max $test_budget $test_in
set_input_delay  {*}$core_arrival -min 0.0 $test_in
set_output_delay {*}$core_arrival -max $test_budget $test_out
set_output_delay {*}$core_arrival -min 0.0 $test_out

set ring_test_budget [expr {0.4 * $ring_period}]
set_input_delay  {*}$ring_arrival -max $ring_test_budget [get_ports {scan_in[20]}]
set_input_delay  {*}$ring_arrival -min 0.0 [get_ports {scan_in[20]}]
set_output_delay {*}$ring_arrival -max $ring_test_budget [get_ports {scan_out[20]}]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports {scan_out[20]}]

#------------------------------------------------------------------------------
# Resets and clock crossings
#------------------------------------------------------------------------------

# The resets take no budget of their own, since the bound below covers
# every path from them.
set_input_delay {*}$core_arrival 0.0 [get_ports rst_n]
set_input_delay {*}$ring_arrival 0.0 [get_ports ring_rst_n]
set resets [get_ports {rst_n ring_rst_n}]

# Both resets are asserted asynchronously and released through synchronizers
# in their own domains. Their paths are bounded by one core period and have
# no hold requirement.
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# The ring node crosses between clk and ring_clk through a request and
# acknowledge handshake with two-flop synchronizers, and its address, data
# and read-back registers are held stable while a request is pending. Each
# crossing is bounded by one core period and has no hold requirement.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
