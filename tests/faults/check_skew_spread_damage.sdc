# Register spread damage

# Time three registers of the regression's divider as ideal with 2.0 ns of latency, about 0.7 ns
# after the top's latest register at the fast corner and below the 2.8 ns insertion target.
# They neither feed nor read an SRAM or a partition, so only the spread and the skew against the
# partitions may move.
set_clock_latency 2.0 [get_pins {u_regress.u_divider.term\[8\]$_DFF_P_/CLK}]
set_clock_latency 2.0 [get_pins {u_regress.u_divider.term\[11\]$_DFF_P_/CLK}]
set_clock_latency 2.0 [get_pins {u_regress.u_divider.accumulator\[17\]$_DFF_P_/CLK}]
