# upland_cfg_gates: the top's gate simulation with each lane as its routed netlist
#
# Sign-off simulates a hardened block as its RTL inside the top's netlists.
# From a random start in which the core reset synchronizer (two kit flops,
# which the simulation sets at power-on) starts low, rst_n falls on a lane
# reset that is already low, so the lanes' RTL flops, which reset on an
# edge, keep their random start and the bench fails at once (run R5: 12 of
# 24 runs, every run from seed 2). The routed lane's flops are kit flops,
# which reset on the level. This configuration runs sign-off's gatesim group
# alone with the lane given as its routed netlist (build/cfg_lane/model.v,
# final.v without its filler and tap cells, written by make lane-views), as
# the stand-in for the top's gatesim group (make check-gatesim-lanes). It is
# not a sign-off of the top, whose configuration is upland_cfg.toml.
include = "signoff/upland_cfg.limits.toml"
design  = "designs/upland_cfg.json"

[files]
synth = "build/upland_cfg/synth.v"
odb   = "build/upland_cfg/final.odb"
gds   = "build/upland_cfg/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/upland_cfg.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/upland_cfg_shift.sdc"]

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/upland_cfg/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "cfg_lane"
lef   = "build/upland_cfg/views/cfg_lane.lef"
gds   = "build/cfg_lane/final.gds"
lib   = { slow = "build/cfg_lane/views/cfg_lane_ss_100C_1v60.lib", typical = "build/cfg_lane/views/cfg_lane_tt_025C_1v80.lib", fast = "build/cfg_lane/views/cfg_lane_ff_n40C_1v95.lib" }
model = ["build/cfg_lane/model.v"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops after synthesis and the chains are stitched in layout"
