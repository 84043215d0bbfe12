# Port slack of a saved stage at one corner

# Time the stage as its views are timed, with the constraints' driving cells this time, because
# the budget view passes on what each port leaves of its budget
read_liberty $::env(VIEW_LIB)
read_db $::env(STAGE_ODB)
if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
    set ::clock_tree_built 1
    read_spef $::env(STAGE_SPEF)
    read_sdc $::env(STAGE_SDC)
    read_spef $::env(STAGE_SPEF)
} else {
    read_sdc $::env(STAGE_SDC)
    source $::env(PROJECT_ROOT)/flow/common/corner_rc.tcl
    estimate_parasitics -placement
}

# Write each signal port's worst setup and hold slack
proc port_slack {port side} {
    set value [get_property $port slack_$side]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return [format %.3f $value]
}
set block [ord::get_db_block]
set csv [open $::env(SLACK_OUT) w]
puts $csv "port,direction,setup,hold"
set count 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[[$block findBTerm $name] getSigType] in {POWER GROUND}} continue
    if {[llength [get_property $port clocks]]} continue
    puts $csv [join [list $name [get_property $port direction] [port_slack $port max] [port_slack $port min]] ,]
    incr count
}
close $csv
puts "port slack: $count ports in $::env(SLACK_OUT), setup WNS [format %.3f [worst_slack -max]] ns"
