#==============================================================================
# kit.tcl : sky130hd views used by the OpenROAD stages
#==============================================================================

set kit_dir          $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set kit_tech_lef     $kit_dir/techlef/sky130_fd_sc_hd__nom.tlef
set kit_cell_lef     $kit_dir/lef/sky130_fd_sc_hd.lef
set kit_slow_lib     $kit_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set kit_typical_lib  $kit_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set kit_fast_lib     $kit_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

set kit_site         unithd
set kit_tap_cell     sky130_fd_sc_hd__tapvpwrvgnd_1
set kit_tie_cell     sky130_fd_sc_hd__conb_1
set kit_row_height   2.72
set kit_site_width   0.46

set kit_dont_use {
    sky130_fd_sc_hd__probe_p_8
    sky130_fd_sc_hd__probec_p_8
    sky130_fd_sc_hd__lpflow_*
}

# Routing estimates before extraction, taken from the platform's correlated
# layer values where they lie.
proc kit_wire_rc {} {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
}
