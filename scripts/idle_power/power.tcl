#==============================================================================
# power.tcl : standard-cell power of one activity window
#==============================================================================

set out    $::env(IDLE_POWER_OUT)
set window $::env(IDLE_POWER_WINDOW)
set lanes  {u_lane_nw u_lane_ne u_lane_sw u_lane_se}

read_liberty $::env(IDLE_POWER_KIT_LIB)
read_liberty $::env(IDLE_POWER_SRAM_LIB)
read_verilog $out/cfg_lane.v
read_verilog $out/upland_cfg.v
link_design upland_cfg

read_sdc constraints/upland_cfg.sdc
set_propagated_clock [all_clocks]

#------------------------------------------------------------------------------
# Parasitics
#------------------------------------------------------------------------------

read_spef $out/upland_cfg.spef
foreach lane $lanes {
    read_spef -path $lane $out/cfg_lane.spef
}
report_parasitic_annotation -report_unannotated > $out/$window.parasitics.rpt
puts "power: [llength [get_pins -hierarchical * -filter {direction == output}]] output pins"

#------------------------------------------------------------------------------
# Activity
#------------------------------------------------------------------------------

read_vcd -scope idle_power_replay/dut $out/$window.vcd
report_activity_annotation > $out/$window.annotation.rpt
report_activity_annotation -report_unannotated > $out/$window.unannotated.rpt

#------------------------------------------------------------------------------
# Power
#------------------------------------------------------------------------------

report_power -digits 6 > $out/$window.power.rpt
report_power -digits 6 -format json > $out/$window.power.json
report_power -instances [get_cells $lanes] -digits 6 > $out/$window.lanes.rpt
puts "power: $window done"
