#==============================================================================
# upland_cfg_shift.sdc : constraints of the top in mode shift
#==============================================================================

set core_period 50.0
set crossing_bound 13.333
set ring_period 50.0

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

# Scan mode holds test_mode high, which bypasses the reset synchronizers.
# scan_en is free, so the chains, the capture paths and the paths from
# scan_en to every SE and SCE pin are timed, scan_en against the core
# clock's budget below. Its paths to chain 20 and its gates on ring_clk keep
# the crossing bound at the end of this file.
set_case_analysis 1 [get_ports test_mode]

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
# Ports
#------------------------------------------------------------------------------

# In shift every port other than the resets takes 40% of its clock's period.
set core_budget [expr {0.4 * $core_period}]
set ring_budget [expr {0.4 * $ring_period}]
# Chains 0 to 19 shift on clk and chain 20 on ring_clk
set core_chains {}
for {set chain 0} {$chain < 20} {incr chain} { lappend core_chains $chain }
set core_in [get_ports [concat {str_valid str_data[*] q*_rb_valid q*_rb_data[*] scan_en test_mode} [lmap chain $core_chains {string cat scan_in\[$chain\]}]]]
set core_out [get_ports [concat {str_ready q*_fw_* q*_rb_req q*_rb_addr[*] q*_rb_word[*]} [lmap chain $core_chains {string cat scan_out\[$chain\]}]]]
set_input_delay  {*}$core_arrival -max $core_budget $core_in
set_input_delay  {*}$core_arrival -min 0.0 $core_in
set_output_delay {*}$core_arrival -max $core_budget $core_out
set_output_delay {*}$core_arrival -min 0.0 $core_out

set ring_in  [get_ports {ring_in_valid ring_in_data[*] scan_in[20]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*] scan_out[20]}]
set_input_delay  {*}$ring_arrival -max $ring_budget $ring_in
set_input_delay  {*}$ring_arrival -min 0.0 $ring_in
set_output_delay {*}$ring_arrival -max $ring_budget $ring_out
set_output_delay {*}$ring_arrival -min 0.0 $ring_out

#------------------------------------------------------------------------------
# Resets and clock crossings
#------------------------------------------------------------------------------

# The resets take no budget of their own, since the bound below covers
# every path from them.
set_input_delay {*}$core_arrival 0.0 [get_ports rst_n]
set_input_delay {*}$ring_arrival 0.0 [get_ports ring_rst_n]
set resets [get_ports {rst_n ring_rst_n}]

# Both resets are asserted asynchronously. In test mode they reach the flops
# past the bypassed synchronizers. Their paths are bounded by one functional
# core period and have no hold requirement.
set_max_delay $crossing_bound -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# The ring node crosses between clk and ring_clk through a request and
# acknowledge handshake with two-flop synchronizers, and its address, data
# and read-back registers are held stable while a request is pending. Each
# crossing keeps the functional bound of one core period and has no hold
# requirement.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
