# swe_correlator sign-off
include = "signoff/swe_correlator.limits.toml"
design = "designs/swe_correlator.json"
# As at the top: three times the command's time-outs, so that the mutant check's analysis of
# a survivor can finish beside other work (record swe_mapper-mutants-1)
patience = 3

# Modes
[[mode]]
name = "func"
sdc = ["constraints/swe_correlator_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/swe_correlator_shift.sdc"]

# Port budgets
# The chain ends join top-level scan ports on the west edge of the die with no register between,
# about 4.8 mm away for the placement at the east end, so the top takes 15 ns of the 40 ns shift
# period at either end.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

# Job and read data interfaces: every port is registered at its pin, and the top's end of each is
# a register in the port column on the partition's side, under 0.75 mm of repeated wire in the
# farthest placement, so the top takes 4.0 ns of the 7.5 ns period.
[[timing.port]]
name = ["job_*", "rd_data*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

# Read request and result interfaces: the request skid buffers sit beside the arbiters in the
# centre and the result FIFOs in the regression, up to 2.0 mm from the pins, and each takes the
# beat through its input logic, so the top takes 5.0 ns on the outputs. The ready inputs come
# from registers there and take 4.0 ns.
[[timing.port]]
name = ["rd_req_*", "res_*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

# Scan chain ends in functional mode: they carry nothing but keep their arcs, and run straight to
# the top's scan ports up to 4.9 mm away, with the top's own 1.0 ns outside the block, so the top
# takes 5.0 ns.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

# Clock, reset and test pins come from the top's buffers like the data ports
[[timing.port]]
name = ["clk", "rst_n", "scan_en", "test_mode"]
driver = "sg13g2_buf_4"
load_ff = 10

# Macros
# The bench is the top's, whose trace banks hold the kit's SRAM. The partition holds none.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into two chains after the first global placement, which also replaces the RTL's tie on scan_out"

# Structure
[[allow]]
what = "unread_input"
names = ["rd_data[0]", "rd_data[1]", "rd_data[2]", "rd_data[16]", "rd_data[17]", "rd_data[18]",
         "rd_data[32]", "rd_data[33]", "rd_data[34]", "rd_data[48]", "rd_data[49]", "rd_data[50]"]
reason = "rounding a 16-bit sample to 12 bits, (s16 + 8) >>> 4 with clamping, never reads its three lowest bits"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the raw core reset from the top, asserted asynchronously and released through u_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses u_reset_sync in scan shift, and the tester changes the reset only while the clock is stopped"

# Release 1.5's goal, from release 1.4's cell area of 457,791 um2 (run swe_mapper-signoff-9) and
# the breakdown of record swe_mapper-breakdown-1
[[goal]]
figure = "cell_area_um2"
max = 435000.0

# Layout
[files]
synth = "build/swe_correlator/synth/swe_correlator.v"
def = "build/swe_correlator/final/swe_correlator.def"
gds = "build/swe_correlator/final/swe_correlator.gds"

# Coverage
[[coverage.exclude]]
module = "corr_accumulate_control"
text = ["if (!energy_stall) begin"]
reason = "the squarer never waits for a row of x words: at the top a read request loses its bank at most three times in a row (fair_grant in window_crossbar), so each row's last x word lands at most 16 cycles after the previous row's, by the time the squarer has finished that row"

