# cfg_lane: sign-off configuration of the hardened lane partition
include = "signoff/cfg_lane.limits.toml"
design  = "designs/cfg_lane.json"

# The lane is tested where it stands, by the top's testbench, whose RTL holds
# the banks.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[files]
synth = "build/cfg_lane/synth.v"
odb   = "build/cfg_lane/final.odb"
gds   = "build/cfg_lane/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/cfg_lane.sdc"]
vars = { LANE_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/cfg_lane.sdc"]
vars = { LANE_MODE = "shift" }

# Port budgets at the slow corner from the mean clock arrival, derived from
# the top's floorplan in "cfg_lane floorplan", section 6

# Quadrant frame-write outputs and readback requests
[[timing.port]]
name      = ["fw_*", "rb_req", "rb_addr*", "rb_word*"]
modes     = ["func"]
output_ns = [0.0, 9.0]

# Readback inputs
[[timing.port]]
name     = ["rb_valid", "rb_data*"]
modes    = ["func"]
input_ns = [0.0, 8.0]

# Stream slot inputs
[[timing.port]]
name     = ["in_valid", "in_data*"]
modes    = ["func"]
input_ns = [0.0, 8.0]

# Bank read and write ports, sequencer controls and status
[[timing.port]]
name      = ["gl_*", "ctl_*", "sts_*"]
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Ports that the requirements do not name
[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = ["*"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops replace the flip-flops after synthesis, and the chains are stitched by location after global placement. The RTL leaves scan_in unread and ties scan_out low."

# test_mode reaches no cell of the lane: the reset synchronizer and the root
# clock gate that it controls sit at the top, and scan uses scan_en alone
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the lane's reset synchronizer and root clock gate are at the top, which takes test_mode itself; the port keeps the lane's test interface the same as the plan's"
