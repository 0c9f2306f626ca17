# cfg_lane: the specification's limits for the hardened lane partition.
# Port budgets are derived from the top's floorplan and kept in signoff/cfg_lane.toml.
kind = "block"
kit = "sky130hd"
cells = 34000                      # twice the planned 17,000 cells of one lane

[limits]
ir_drop_pct = 1.0                  # the lane's share of the 3% static drop per rail

[power]
corner = "ss_100C_1v60"             # the requirements' corner for every figure, IR drop too

[routing]
top_layer = "met4"
top_supply_layer = "met4"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[goal]]
figure = "die_area_um2"            # one outline at the specification's 50% starting utilization: 693.68 x 462.40 um at RTL freeze (3f49519)
max = 330000
