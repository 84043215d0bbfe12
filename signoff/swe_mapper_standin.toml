# swe_mapper function checks without the locked run resets_min
# The locked bench's resets_min holds the rule that reg_ack never rises while core_rst_n is low,
# which the interface document (Resets) no longer has, so that run fails and the main
# configuration's coverage and mutants, which need every run to pass, judge nothing. This
# configuration runs the other eleven entries (build/standin/design.json, written by make
# standin-designs from design.json) so that those checks still judge the design. It signs
# nothing off.
include = "signoff/swe_mapper.limits.toml"
name = "swe_mapper-standin"
design = "build/standin/design.json"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "swe_correlator"
lef = "build/swe_correlator/views/swe_correlator.lef"
gds = "build/swe_correlator/views/swe_correlator.gds"
lib = { slow = "build/swe_correlator/views/swe_correlator_slow.lib", typical = "build/swe_correlator/views/swe_correlator_typ.lib", fast = "build/swe_correlator/views/swe_correlator_fast.lib" }
report = "build/swe_correlator/signoff/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "as in the main configuration: scan flip-flops and chains 8 to 10 come after the floorplan and global placement"

[files]
synth = "build/swe_mapper/synth/swe_mapper.v"
def = "build/swe_mapper/final/swe_mapper.def"
gds = "build/swe_mapper/final/swe_mapper.gds"

[[coverage.exclude]]
module = "speed_regression"
text = ["default: state_next = TAKE;"]
reason = "as in the main configuration: none of the 10 unused codes of the 5-bit state is ever reached"

[[coverage.exclude]]
module = "corr_accumulate_control"
text = ["if (!energy_stall) begin"]
reason = "as in the main configuration: each row's last x word lands by the time the squarer has finished the row"
