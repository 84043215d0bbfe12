# swe_mapper clock balance after the tree

source $::env(SWE_FLOW_DIR)/clock_branches.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(POST_CTS_SDC)
estimate_parasitics -placement

split_clock_fanout 8 $::env(SWE_CLOCK_TAP_CELL)
estimate_parasitics -placement
set branches [clock_branches]
set partitions [get_cells -filter "ref_name == $::env(SWE_PARTITION_MASTER)" *]

# Delay each early branch by buffers ahead of its head, a round at a time
# Every branch is brought to the latest top branch, so that the top's registers stay together,
# and an early partition to the same. The partitions do not set the target here, because the
# placement's estimate of their long tap wires put them up to 0.7 ns later than the routed
# extraction did (record swe_mapper-tree-1, layout 4); the repair stage balances them on the
# extraction. The target is set once, so that a branch that a buffer takes past it does not
# raise it.
set tolerance $::env(SWE_CLOCK_BALANCE_TOLERANCE)
set lead $::env(SWE_CLOCK_PARTITION_LEAD)
set pad_cell $::env(SWE_CLOCK_PAD_CELL)
set arrivals [branch_arrivals $branches $partitions]
set target [balance_target $arrivals $lead 0]
set pads 0
for {set round 1} {$round <= $::env(SWE_CLOCK_BALANCE_ROUNDS)} {incr round} {
    set counts [pad_counts $arrivals $target $tolerance $::env(SWE_CLOCK_PAD_DELAY) 1]
    set values [dict values $arrivals]
    puts [format "clock balance: round %d, branches %.3f to %.3f ns, target %.3f ns, %d early" \
        $round [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target [dict size $counts]]
    if {![dict size $counts]} break
    set pads [pad_branches $counts $pad_cell $pads]
    estimate_parasitics -placement
    set arrivals [branch_arrivals $branches $partitions]
}

# Report the branches
dict for {head arrival} [branch_arrivals $branches $partitions] {
    puts [format "clock balance: %-45s %.3f ns" $head $arrival]
}
puts "clock balance: $pads pad buffers"

# Keep the trunk, taps and pads as built
foreach inst [$block getInsts] {
    if {[string match clk_trunk_* [$inst getName]] || [string match clk_tap_* [$inst getName]] \
            || [string match clk_gates_* [$inst getName]] || [string match clk_pad_* [$inst getName]] \
            || [string match clk_split_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
detailed_placement
