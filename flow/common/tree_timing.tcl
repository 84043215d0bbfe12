# Timing of a stage with its clock tree

# Mark the tree as built before the constraints are read, so that the port budgets follow it
set ::clock_tree_built 1
source [file join [file dirname [info script]] stage_timing.tcl]

# Report the spread of the clock arrivals at the registers
report_clock_skew -digits 3 > ${prefix}_skew.rpt
set clocks clk
if {[info exists ::env(STAGE_CLOCKS)]} { set clocks $::env(STAGE_CLOCKS) }
foreach clock $clocks {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set times [dict values $pins]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts [format "stage timing: %s arrival at %d registers, %s, min %.3f ns, mean %.3f ns, max %.3f ns, spread %.3f ns" \
            $clock [llength $times] $corner $low [::clock_arrival::mean $pins] $high [expr {$high - $low}]]
    }
}
