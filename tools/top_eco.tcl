# swe_mapper repair on the routed top

# Load the routed top at both corners
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env(ECO_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ECO_ODB)
set_thread_count $::env(ECO_THREADS)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

# The vias take the technology's resistance, as in the sign-off's extraction
set ::env(RC_VIAS) lef
source $::env(PROJECT_ROOT)/flow/common/corner_rc.tcl
set rules $::env(ECO_RULES)
set_extraction_rules_file $rules
set_dont_use $::env(ECO_DONT_USE)

# Time on extracted wires
proc eco_report {label} {
    extract_parasitics -for_timing -ext_model_file $::rules
    puts [format "eco: %s, setup %.3f ns (%.3f ns total), hold %.3f ns" $label \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}
eco_report "routed"

# Take the fill out
remove_fillers

# Balance the clock branches on the extracted wires
# The tree was balanced on the placement's estimates, which put the trunk's and taps' long wires
# apart from the extraction by up to 0.5 ns (record swe_mapper-tree-1). Each round delays every
# branch still early against the latest by a buffer ahead of its head, routes and extracts
# again; the target is set in the first round.
source $::env(SWE_FLOW_DIR)/clock_branches.tcl
set branches [clock_branches]
set partitions [get_cells -filter "ref_name == $::env(SWE_PARTITION_MASTER)" *]
set arrivals [branch_arrivals $branches $partitions]
set target [balance_target $arrivals $::env(SWE_CLOCK_PARTITION_LEAD) 1]
set pads [llength [get_cells clk_pad_*]]
for {set round 1} {$round <= 4} {incr round} {
    set counts [pad_counts $arrivals $target $::env(SWE_CLOCK_BALANCE_TOLERANCE) $::env(SWE_CLOCK_PAD_DELAY) 6]
    set values [dict values $arrivals]
    puts [format "eco: clock round %d, branches %.3f to %.3f ns, target %.3f ns, %d early" \
        $round [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target [dict size $counts]]
    if {![dict size $counts]} break
    global_route -start_incremental
    set pads [pad_branches $counts $::env(SWE_CLOCK_PAD_CELL) $pads]
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt
    eco_report "round $round of clock balancing"
    set arrivals [branch_arrivals $branches $partitions]
}
dict for {head arrival} $arrivals {
    puts [format "eco: clock branch %-45s %.3f ns" $head $arrival]
}

# Buffer the long wires
# The sign-off's timer degrades slew along a long resistive wire far more than this session's:
# on run 28 a read-data wire of 1.77 mm reached its sink at 2.56 ns where this session read
# 1.53 ns, and missed setup and the slew limit there. Wires over 1.5 mm are split first; at
# 1 mm the 1,294 buffers cost this session's setup 1.3 ns that its repair did not win back. The
# SRAMs' read-data nets are held, because their outputs' capacitance limit is broken by any load
# and a buffer there only adds delay to the read path.
set held_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]]} {
            $net setDoNotTouch 1
            lappend held_nets $net
            break
        }
    }
}
puts "eco: [llength $held_nets] SRAM read-data nets held while long wires are buffered"
global_route -start_incremental
repair_design -max_wire_length 1500 -slew_margin 5 -cap_margin 5
detailed_placement
global_route -end_incremental
foreach net $held_nets {
    $net setDoNotTouch 0
}
detailed_route -output_drc $::env(ECO_REPORTS)/eco_wire_drc.rpt
eco_report "long wires buffered"

# Repair limits, setup and hold on extracted wires, routing each round
# The rules' capacitance is scaled as the sign-off's slow corner scales it. With the nominal
# rules this session read run 28 at setup +0.544 ns where the sign-off found -0.176 ns, on the
# long read-data wires, and missed three pins over their slew or capacitance limit; a setup
# margin of 0.85 ns then still left -0.057 ns, because the repair chose by its own worst paths.
# Hold is read with the same scaled rules, which the fast corner's 0.88 makes optimistic, so it
# keeps a wider margin. set_signoff_aim read -5.3 ns on run 27, so it is left off.
repair_routed_timing -setup_margin 0.15 -hold_margin 0.08 -extract_args [list -ext_model_file $rules] \
    -design_args [list -slew_margin 5 -cap_margin 5] \
    -route_args [list -output_drc $::env(ECO_REPORTS)/eco_repair_drc.rpt]
eco_report "repaired"

# Fill and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_OUT).odb
write_sdc -no_timestamp $::env(ECO_OUT).sdc
