# swe_correlator function checks without the locked run resets_min
# As for the top (signoff/swe_mapper_standin.toml): the partition's bench is the top's, and its
# resets_min holds the rule that reg_ack never rises while core_rst_n is low, which the interface
# document (Resets) no longer has. This configuration runs the other eleven entries
# (build/standin/swe_correlator.json, written by make standin-designs). It signs nothing off.
include = "signoff/swe_correlator.limits.toml"
name = "swe_correlator-standin"
design = "build/standin/swe_correlator.json"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "as in the main configuration: scan flip-flops and the two chains come after the floorplan and the first global placement"

[files]
synth = "build/swe_correlator/synth/swe_correlator.v"
def = "build/swe_correlator/final/swe_correlator.def"
gds = "build/swe_correlator/final/swe_correlator.gds"

[[coverage.exclude]]
module = "corr_accumulate_control"
text = ["if (!energy_stall) begin"]
reason = "as in the main configuration: each row's last x word lands by the time the squarer has finished the row"
