# Flow checks on a saved stage

read_liberty $::env(STAGE_LIB)
read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)
source $::env(PROJECT_ROOT)/flow/common/corner_rc.tcl
estimate_parasitics -placement

# One line "check NAME pass|fail DETAIL" for each check, for tools/check_flow.sh
set prefix $::env(REPORT_PREFIX)
set report [open ${prefix}_checks.rpt w]
proc stage_check {report name passed detail} {
    puts $report "check $name [expr {$passed ? "pass" : "fail"}] $detail"
    puts "stage check: $name [expr {$passed ? "pass" : "fail"}] $detail"
}

# Unconstrained endpoints and open ports
check_setup -verbose > ${prefix}_check_setup.rpt
set text [read [open ${prefix}_check_setup.rpt]]
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $text -> unconstrained
set missing_inputs 0
regexp {There are (\d+) input ports missing set_input_delay} $text -> missing_inputs
set missing_outputs 0
regexp {There are (\d+) output ports missing set_output_delay} $text -> missing_outputs
stage_check $report unconstrained [expr {$unconstrained == 0}] "$unconstrained unconstrained endpoints"
stage_check $report port_delays [expr {$missing_inputs + $missing_outputs == 0}] \
    "$missing_inputs inputs and $missing_outputs outputs without a delay"

# Macros inside the die, placed and fixed
set block [ord::get_db_block]
set die [$block getDieArea]
set bad {}
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}
        || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend bad [$inst getName]
    }
}
stage_check $report macros [expr {[llength $bad] == 0}] "$macros macros, illegal: [join $bad]"

# Placement legality
set legal [expr {![catch {check_placement -verbose} message]}]
stage_check $report placement $legal [expr {$legal ? "legal" : [string map {"\n" " "} $message]}]

# Supplies: every supply pin on its net, and each net one piece
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
        }
    }
}
stage_check $report supply_pins [expr {$open_pins == 0}] "$open_pins supply pins on no net"
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set name [$net getName]
    set connected [expr {![catch {check_power_grid -net $name} message]}]
    stage_check $report grid_$name $connected [expr {$connected ? "connected" : [string map {"\n" " "} $message]}]
}
close $report

# CHECK_SCAN: chain count, input and output port bases, scan data pin, output pin and the
# pattern of synchronizer first stages
# Scan chains: trace each from its input port to its output port through buffer trees
proc stage_scan_next {net data_pin out_name} {
    # The scan data pins and the chain output that a net reaches through buffers and inverters
    set found {}
    set front [list [list $net 0]]
    while {[llength $front]} {
        set front [lassign $front item]
        lassign $item net inverted
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $out_name} { lappend found [list port $inverted] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq $data_pin} {
                lappend found [list $inst $inverted]
            } elseif {[string match *_buf_* $master]} {
                lappend front [list [[$inst getFirstOutput] getNet] $inverted]
            } elseif {[string match *_inv_* $master]} {
                lappend front [list [[$inst getFirstOutput] getNet] [expr {!$inverted}]]
            }
        }
    }
    return $found
}

if {[info exists ::env(CHECK_SCAN)] && $::env(CHECK_SCAN) ne ""} {
    lassign $::env(CHECK_SCAN) chains in_port out_port data_pin q_pin sync_first
    set report [open ${prefix}_checks.rpt a]
    # Spare flip-flops stay off the chains, and one on a chain is a fault
    set scan_flops 0
    set spares {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm $data_pin] eq "NULL"} continue
        if {[string match spare_* [$inst getName]]} {
            dict set spares [$inst getName] 1
        } else {
            incr scan_flops
        }
    }
    set seen 0
    set problems {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set net [[$block findBTerm "$in_port\[$chain\]"] getNet]
        set out_name "$out_port\[$chain\]"
        set length 0
        set last ""
        while {1} {
            set next [stage_scan_next $net $data_pin $out_name]
            if {[llength $next] != 1} {
                lappend problems "chain $chain forks or breaks after $length flops"
                break
            }
            lassign [lindex $next 0] inst inverted
            if {$inverted} { lappend problems "chain $chain inverts after $length flops" }
            if {$inst eq "port"} break
            set last [$inst getName]
            if {[dict exists $spares $last]} { lappend problems "chain $chain holds the spare flop $last" }
            incr length
            if {$length > $scan_flops} {
                lappend problems "chain $chain loops"
                break
            }
            set net [[$inst findITerm $q_pin] getNet]
        }
        if {$last ne "" && [string match $sync_first $last]} { lappend problems "chain $chain ends on $last" }
        incr seen $length
        puts "stage check: chain $chain has $length flops, last $last"
    }
    if {$seen != $scan_flops} { lappend problems "$seen of $scan_flops scan flops on chains" }
    stage_check $report scan_chains [expr {[llength $problems] == 0}] \
        "$chains chains, $seen of $scan_flops scan flops, [dict size $spares] spare flops apart [join $problems {, }]"
    close $report
}
