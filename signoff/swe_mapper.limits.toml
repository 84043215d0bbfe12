# swe_mapper: the top level, as the specification fixes it
kind = "block"
kit = "ihp-sg13g2"
cells = 28000                      # twice the top's own estimate of 14,000

[limits]
ir_drop_pct = 1.5                  # the top's share of 3% per rail; the partition has the rest

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 7.5                 # crossings and asynchronous resets, one core period

# clocks in functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["ctrl_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

# scan shift drives every clock at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# displacement estimator, abutting on the north edge
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]

# scan converter on the south edge
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# control port, on ctrl_clk, system controller at the far end of the die
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 20.0

# every port, in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# throughput, scaled to 8 lag lanes
[[goal]]
figure = "cycles_per_pixel_at_8_lanes"
value = "bench_cycles_per_pixel * bench_lag_lanes / 8"
max = 300.0

# outline at RTL freeze: 52% of the area that the SRAMs and their halos leave free
[[goal]]
figure = "die_area_um2"
max = 6721000.0
