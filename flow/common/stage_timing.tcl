# Timing of a saved stage at one corner

foreach lib $::env(STAGE_LIB) {
    read_liberty $lib
}
read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)
source $::env(PROJECT_ROOT)/flow/common/corner_rc.tcl

if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
    corner_rc::read_spef $::env(STAGE_SPEF) $::env(REPORT_PREFIX)_parasitics
} elseif {[info exists ::env(STAGE_ROUTED)] && $::env(STAGE_ROUTED)} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set prefix $::env(REPORT_PREFIX)
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 > ${prefix}_setup.rpt
report_checks -path_delay max -group_path_count 50 -sort_by_slack -format end -digits 3 > ${prefix}_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 3 > ${prefix}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > ${prefix}_drv.rpt
report_design_area > ${prefix}_area.rpt

set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
puts [format "stage timing: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns" $setup $tns $hold]
puts "stage timing: [string trim [read [open ${prefix}_area.rpt]]]"
