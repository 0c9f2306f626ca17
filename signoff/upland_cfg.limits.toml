# upland_cfg: the specification's limits for the assembled controller.
kind = "block"
kit = "sky130hd"
cells = 24000                      # twice the planned 12,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% static drop per rail

[routing]
top_layer = "met5"

[power]
corner = "ss_100C_1v60"             # the requirements' corner for every figure, idle power and IR drop too
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

[timing]
max_delay_ns = 13.333              # crossings between clk and ring_clk, asynchronous resets

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 50.0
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

[[timing.port]]
name = ["str_*"]
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name = ["qnw_*", "qne_*", "qsw_*", "qse_*"]
modes = ["func"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 22.5]
output_ns = [0.0, 22.5]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_load_gbps"         # FIGURE load_gbps from the workload run
min = 9.6

[[goal]]
figure = "bench_scrub_cycles"      # FIGURE scrub_cycles from the workload run
max = 33000

[[goal]]
figure = "die_area_um2"            # the top floorplan at RTL freeze around lanes of 50% starting utilization: 1786.18 x 2195.04 um
max = 3950000
