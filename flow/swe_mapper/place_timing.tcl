# swe_mapper timing after placement

# Load the placed top at the slow corner
foreach lib $::env(STAGE_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)
source $::env(PROJECT_ROOT)/flow/common/corner_rc.tcl
estimate_parasitics -placement

set prefix $::env(REPORT_PREFIX)
set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
puts [format "place timing: setup worst %.3f ns, total %.3f ns, hold worst %.3f ns (ideal clocks)" $setup $tns $hold]

# Worst paths, and the paths that the floorplan was drawn for
report_checks -path_delay max -group_path_count 20 -format end > $prefix.setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $prefix.hold.rpt

set srams [get_cells -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist" *]
set partitions [get_cells -filter "ref_name == swe_correlator" *]
set bank_registers [get_cells -filter "is_sequential" *u_bank*]
set groups [list \
    arbitration_to_sram [list -to [get_pins -of_objects $srams -filter "direction == input"]] \
    sram_access [list -through [get_pins -of_objects $srams -filter "direction == output"]] \
    select_from_banks [list -from $bank_registers] \
    into_partitions [list -to [get_pins -of_objects $partitions -filter "direction == input"]] \
    from_partitions [list -from [get_pins -of_objects $partitions -filter "direction == output"]]]
foreach {name selection} $groups {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$selection]
    if {![llength $paths]} {
        puts "place timing: $name has no path"
        continue
    }
    set path [lindex $paths 0]
    puts [format "place timing: %-20s slack %7.3f ns, %s to %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks -path_delay max -fields {fanout cap slew} -digits 3 {*}$selection > $prefix.$name.rpt
}
