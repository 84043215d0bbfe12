# swe_mapper clock branches

# Insertion delay of the partition's view for a slew at its clock pin
proc view_insertion {path slew} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {timing_type\s*:\s*max_clock_tree_path;.*?cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*index_1\s*\(\s*"([^"]+)"\s*\)\s*;\s*values\s*\(\s*"([^"]+)"} \
            $text -> template index values] \
        && !([regexp {timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"} $text -> template values] \
             && [regexp "lu_table_template\\s*\\(\\s*$template\\s*\\)\\s*\\{\[^\\}\]*index_1\\s*\\(\\s*\"(\[^\"\]+)\"" $text -> index])} {
        error "clock balance: no max_clock_tree_path table in $path"
    }
    set index [split [string map {" " ""} $index] ,]
    set values [split [string map {" " ""} $values] ,]
    if {[llength $index] == 1} { return [lindex $values 0] }
    for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
    lassign [lrange $index $i-1 $i] x0 x1
    lassign [lrange $values $i-1 $i] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Head of a register's clock branch: its tap driver or its clock gate
proc branch_head {iterm} {
    set net [$iterm getNet]
    for {set level 0} {$level < 40 && $net ne "NULL"} {incr level} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[string match clk_tap_* [$inst getName]] || [[$inst getMaster] getName] eq $::env(SWE_CLOCK_GATE_CELL)} {
            return $inst
        }
        set net ""
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set net [$input getNet] }
        }
        if {$net eq ""} { return "" }
    }
    return ""
}

# Input pin through which a head takes the clock
proc head_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    error "clock balance: [$inst getName] has no clock input"
}

# Registers of the top by branch
proc clock_branches {} {
    set branches [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set clocks {}
        foreach clock [get_property $pin clocks] {
            lappend clocks [get_property $clock name]
        }
        if {[lsearch -exact $clocks core_clk] < 0} continue
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        set head [branch_head [sta::sta_to_db_pin $pin]]
        if {$head eq ""} {
            error "clock balance: [get_full_name $pin] reaches no tap or clock gate"
        }
        dict lappend branches [$head getName] [get_full_name $pin]
    }
    return $branches
}

# Mean arrival of each branch's registers, and the partitions' registers by their view
proc branch_arrivals {branches partitions} {
    set arrivals [dict create]
    dict for {head pins} $branches {
        set sum 0.0
        foreach pin $pins {
            set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
        }
        dict set arrivals $head [expr {$sum / [llength $pins]}]
    }
    foreach cell $partitions {
        set pin [get_pins [get_full_name $cell]/clk]
        set insertion [view_insertion $::env(SWE_PARTITION_LIB_SLOW) [get_property $pin slew_max_rise]]
        dict set arrivals clk_tap_[get_full_name $cell] [expr {[get_property $pin arrival_max_rise] + $insertion}]
    }
    return $arrivals
}

# Target of the balance: the latest top branch, or with partitions set, the latest partition
# less the lead that the partitions may keep if that is later
proc balance_target {arrivals lead partitions} {
    set target 0.0
    dict for {head arrival} $arrivals {
        set partition [string match clk_tap_u_* $head]
        if {$partition && !$partitions} continue
        set reach [expr {$partition ? $arrival - $lead : $arrival}]
        set target [expr {max($target, $reach)}]
    }
    return $target
}

# Buffers ahead of each head, beside it, as many as the list gives for it
# The trunk and taps are dont_touch once balanced, so each head is freed for the insertion.
proc pad_branches {counts cell first} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set total $first
    dict for {head count} $counts {
        set inst [$block findInst $head]
        set touched [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        lassign [$inst getLocation] x y
        for {set pad 0} {$pad < $count} {incr pad} {
            set input [head_input $inst]
            incr total
            insert_buffer -buffer_cell $cell -load_pins [get_pins [$inst getName]/[[$input getMTerm] getName]] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name clk_pad_$total -net_name clk_pad_$total
            foreach iterm [[[head_input $inst] getNet] getITerms] {
                if {[$iterm isOutputSignal]} { [$iterm getInst] setDoNotTouch $touched }
            }
        }
        $inst setDoNotTouch $touched
    }
    return $total
}

# Buffers that bring each early branch nearest the target, at the given delay for each buffer
proc pad_counts {arrivals target tolerance delay limit} {
    set counts [dict create]
    dict for {head arrival} $arrivals {
        if {$arrival >= $target - $tolerance} continue
        set count [expr {max(1, min($limit, round(($target - $arrival) / $delay)))}]
        dict set counts $head $count
    }
    return $counts
}

# Split the loads of any clock driver over the fanout limit among new buffers beside them
# The tree builder can leave a small tap with more loads than the Liberty limit.
proc split_clock_fanout {limit cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set split 0
    foreach net [$block getNets] {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || ![string match clk* [[$driver getInst] getName]] || [llength $loads] <= $limit} continue
        set loads [lsort -command {apply {{a b} {
            expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
        }}} $loads]
        set groups [expr {int(ceil([llength $loads] / double($limit)))}]
        set size [expr {int(ceil([llength $loads] / double($groups)))}]
        for {set first 0} {$first < [llength $loads]} {incr first $size} {
            set group [lrange $loads $first [expr {$first + $size - 1}]]
            set sum_x 0.0
            set sum_y 0.0
            set pins {}
            foreach iterm $group {
                lassign [[$iterm getInst] getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
            incr split
            insert_buffer -buffer_cell $cell -load_pins $pins \
                -location [list [expr {$sum_x / [llength $group] / $dbu}] [expr {$sum_y / [llength $group] / $dbu}]] \
                -buffer_name clk_split_$split -net_name clk_split_$split
        }
        puts "clock balance: [[$driver getInst] getName] drove [llength $loads] loads, now $groups buffers"
    }
    return $split
}
