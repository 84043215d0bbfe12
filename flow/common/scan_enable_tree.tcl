# Scan enable buffer tree

# The enable is held constant in both timing modes, so repair never buffers it. The tree groups
# the loads by place, level by level, and dont_touch keeps later steps from taking it apart.

proc scan_enable_groups {pins size} {
    # Split the pins, alternately by x and y, into groups of at most size
    if {[llength $pins] <= $size} {
        return [list $pins]
    }
    set xs [lmap pin $pins { lindex $pin 1 }]
    set ys [lmap pin $pins { lindex $pin 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $pins]
    set parts [expr {([llength $pins] + $size - 1) / $size}]
    set half [expr {(($parts + 1) / 2) * $size}]
    return [concat [scan_enable_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
                   [scan_enable_groups [lrange $sorted $half end] $size]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# SCAN_ENABLE_PORT: the port whose net is buffered
set port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
set net [$port getNet]

# SCAN_ENABLE_FANOUT: most loads on any net of the tree
set fanout $::env(SCAN_ENABLE_FANOUT)

# SCAN_ENABLE_BUFFERS: buffer cells by level, leaves first; the last serves every level above
set buffers $::env(SCAN_ENABLE_BUFFERS)

set level 0
set made 0
while {1} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend pins [list $iterm $x $y]
    }
    if {[llength $pins] <= $fanout} break
    set cell [lindex $buffers [expr {min($level, [llength $buffers] - 1)}]]
    set group_count 0
    foreach group [scan_enable_groups $pins $fanout] {
        set xs [lmap pin $group { lindex $pin 1 }]
        set ys [lmap pin $group { lindex $pin 2 }]
        set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
        set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
        set loads [lmap pin $group { set iterm [lindex $pin 0]; format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
        set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] -location [list $x $y] \
                        -buffer_name scan_en_l${level}_buf -net_name scan_en_l${level}]
        incr group_count
    }
    puts "scan enable tree: level $level has $group_count $cell"
    incr made $group_count
    incr level
}

# Keep the tree as built
foreach inst [$block getInsts] {
    if {[string match scan_en_l*_buf* [$inst getName]]} {
        $inst setDoNotTouch 1
        [[$inst getFirstOutput] getNet] setDoNotTouch 1
    }
}
$net setDoNotTouch 1
puts "scan enable tree: $made buffers in $level levels, [llength $pins] loads on the port"
