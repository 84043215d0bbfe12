# swe_correlator: the partition, as the specification fixes it
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                      # twice the partition's estimate of 17,000

[limits]
ir_drop_pct = 1.5                  # the partition's share of 3% per rail; the top has the rest

[routing]
top_layer = "Metal4"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.5                 # the asynchronous reset, one core period

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

# scan shift at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# outline at RTL freeze: 58% starting utilization
[[goal]]
figure = "die_area_um2"
max = 745000.0
