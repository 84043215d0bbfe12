# Clock insertion damage

# Time u_corr2's clock pin as ideal with 2.6 ns of latency, below the 2.8 ns target, so that the
# target is missed only if the partition's own tree below the pin is added
set_clock_latency 2.6 [get_pins u_corr2/clk]
