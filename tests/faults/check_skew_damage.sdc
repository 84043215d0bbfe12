# Skew check damage

# Time u_corr2's clock pin as ideal with 4 ns of latency, over 2 ns later than the top's tree
# brings it at the slow corner
set_clock_latency 4.0 [get_pins u_corr2/clk]
