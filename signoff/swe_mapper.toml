# swe_mapper sign-off
include = "signoff/swe_mapper.limits.toml"
design = "design.json"
# The top is large: three times the command's time-outs let the mutant check's analysis of a
# survivor finish beside other work (record swe_mapper-mutants-1)
patience = 3

# Modes
[[mode]]
name = "func"
sdc = ["constraints/swe_mapper_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/swe_mapper_shift.sdc"]

# Port budgets of the project's own, beside the locked ones
# In functional mode the scan ports carry nothing, and the far partition's chain end lies
# 4.3 mm from the west edge, so they keep only 1.0 ns outside the block.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# In shift the tester takes a quarter of the 40 ns period each way for its pins and probes.
[[timing.port]]
name = ["scan_in*", "scan_out*", "in_*", "out_*", "reg_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Macros
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "swe_correlator"
lef = "build/swe_correlator/views/swe_correlator.lef"
gds = "build/swe_correlator/views/swe_correlator.gds"
lib = { slow = "build/swe_correlator/views/swe_correlator_slow.lib", typical = "build/swe_correlator/views/swe_correlator_typ.lib", fast = "build/swe_correlator/views/swe_correlator_fast.lib" }
report = "build/swe_correlator/signoff/report.json"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flip-flops are swapped for scan flip-flops after the floorplan and stitched into chains 8 to 10 after global placement, and the partitions' chains are joined to the scan ports there"

# Structure
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]",
         "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]",
         "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]",
         "reg_wdata[31]"]
reason = "no register has a writable bit above 15, and bits not named in a register ignore writes (interface document, Registers)"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.acc_req"]
reason = "request level of the control port, from ctrl_clk into the core domain through u_regs.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acc_done"]
reason = "done level of a control access, from the core domain back to ctrl_clk through u_ctrl.u_done_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.acc_write", "u_ctrl.acc_addr", "u_ctrl.acc_wdata"]
reason = "held from the start of an access until done is seen, and read in the core domain only once the synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.acc_rdata"]
reason = "held while the request is high, and taken into reg_rdata only once the synchronized done has risen"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_corr0.rst_n", "u_corr1.rst_n", "u_corr2.rst_n", "u_corr3.rst_n"]
reason = "each partition takes the raw core reset and releases it through its own two-flop reset synchronizer (u_reset_sync), which the partition's own sign-off checks as a reset crossing"

[[crossing]]
scheme = "reset"
from = ["u_core_rst_sync.stage2"]
to = ["u_ctrl.u_done_sync.stage1"]
reason = "the synchronized core reset clears the first stage of the control port's done synchronizer in the ctrl_clk domain, and the second stage has no reset, so the assertion reaches the port's logic only through that stage; acc_done, the first stage's data input, is held at 0 by the same reset, so the release changes no stage"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through the two-flop reset synchronizers at the top and in each partition"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ctrl_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses every reset synchronizer in scan shift, and the tester changes the resets only while the clocks are stopped"

# Release 1.5's goals, from release 1.4's figures (run swe_mapper-signoff-9, power 122.437 mW,
# cell area 545,886 um2) and the breakdown of record swe_mapper-breakdown-1; the workload, its
# window and its activity are release 1.4's, so the figures compare
[[goal]]
figure = "power_mw"
max = 110.0

[[goal]]
figure = "cell_area_um2"
max = 491000.0

# Layout
[files]
synth = "build/swe_mapper/synth/swe_mapper.v"
def = "build/swe_mapper/final/swe_mapper.def"
gds = "build/swe_mapper/final/swe_mapper.gds"

# Coverage
[[coverage.exclude]]
module = "speed_regression"
text = ["default: state_next = TAKE;"]
reason = "the state resets to TAKE and every arm names one of the 22 states, so none of the 10 unused codes of the 5-bit state is ever reached"

[[coverage.exclude]]
module = "corr_accumulate_control"
text = ["if (!energy_stall) begin"]
reason = "the squarer never waits for a row of x words: a read request loses its bank at most three times in a row (fair_grant in window_crossbar), so each row's last x word lands at most 16 cycles after the previous row's, by the time the squarer has finished that row"

# Port cycle regression (verification plan, Port cycle regression): the locked bench with a
# monitor bound into it that holds the cycle of every transfer at the pixel ports to the
# recording made from the released RTL, in a run with contention at the banks and one with
# the output held back
[[extra_bench]]
top = "swe_mapper_tb"
files = ["build/bench/src/tb/beat_source.sv", "build/bench/src/tb/ctrl_master.sv",
         "build/bench/src/tb/pixel_sink.sv", "build/bench/src/tb/swe_mapper_properties.sv",
         "build/bench/src/tb/swe_mapper_tb.sv", "tb/port_cycles_monitor.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=corner_cases +cases=build/bench/src/tests/cases/",
            "+test=ready_random +seed=1 +cases=build/bench/src/tests/cases/"]
