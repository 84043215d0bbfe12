# Clock-path slew limit

# Inputs
# SLEW_SDC is one mode's constraints, SLEW_MODE and SLEW_CORNER name the session. The layout
# (SLEW_DB, SLEW_SPEF, SLEW_LIBS for the corner) is read only when the constraints limit the
# slew on clock paths. SLEW_REPORT is the report file.
foreach name {SLEW_SDC SLEW_MODE SLEW_CORNER SLEW_REPORT} {
    if {![info exists ::env($name)]} {
        puts "check_clock_slew: $name is not set"
        puts "FAIL clock_path_slew: the check could not run"
        exit 2
    }
}
set mode $::env(SLEW_MODE)
set corner $::env(SLEW_CORNER)
set session "$mode mode, $corner corner"

proc give_up {message} {
    global session
    puts "check_clock_slew: $message"
    puts "FAIL clock_path_slew: $session, the check could not run"
    exit 2
}

# Collect the commands of an SDC file and of the files that it sources
proc sdc_commands {path depth} {
    if {$depth > 8} { give_up "sources nest deeper than 8 files at $path" }
    if {[catch {open $path} file]} { give_up "cannot read $path: $file" }
    set text [string map [list "\\\n" " "] [read $file]]
    close $file
    set commands {}
    set command ""
    foreach line [split $text "\n"] {
        append command $line "\n"
        if {![info complete $command]} continue
        set command [string trim $command]
        if {$command ne "" && [string index $command 0] ne "#"} {
            foreach part [split $command ";"] {
                set part [string trim $part]
                if {[string index $part 0] eq "#"} break
                if {[regexp {^source\s+(\S+)$} $part -> sourced]} {
                    if {[string match {*[$[]*} $sourced]} { give_up "cannot follow 'source $sourced' in $path" }
                    lappend commands {*}[sdc_commands $sourced [expr {$depth + 1}]]
                } elseif {[regexp {(^|[\n;\{])\s*source\s} $part]} {
                    give_up "cannot follow the source command in '[string range $part 0 60]' of $path"
                } elseif {$part ne ""} {
                    lappend commands [list $path $part]
                }
            }
        }
        set command ""
    }
    return $commands
}

# Find slew limits on clock paths: -clock_path, or clocks named without -data_path
set limits {}
set others 0
foreach entry [sdc_commands $::env(SLEW_SDC) 0] {
    lassign $entry path command
    if {![string match "*set_max_transition*" $command]} continue
    if {[regexp -- {-clock_path} $command]
        || ([regexp {get_clocks|all_clocks} $command] && ![regexp -- {-data_path} $command])} {
        lappend limits $command
        puts "check_clock_slew: clock-path limit in [file tail $path]: $command"
    } else {
        incr others
        puts "check_clock_slew: other slew limit in [file tail $path]: $command"
    }
}
set report [open $::env(SLEW_REPORT) w]
puts $report "Clock-path slew, $session, constraints $::env(SLEW_SDC)"
if {![llength $limits]} {
    puts $report "No set_max_transition on clock paths: the check does not apply."
    close $report
    puts "N/A clock_path_slew: $session, $::env(SLEW_SDC) and the files it sources set no slew limit on clock paths ($others other set_max_transition commands)"
    exit 0
}

# Load the layout at this corner
foreach name {SLEW_DB SLEW_SPEF SLEW_LIBS} {
    if {![info exists ::env($name)]} { give_up "$name is not set" }
}
foreach path [list $::env(SLEW_DB) $::env(SLEW_SPEF) {*}$::env(SLEW_LIBS)] {
    if {![file readable $path]} { give_up "cannot read $path" }
}
foreach lib $::env(SLEW_LIBS) {
    read_liberty $lib
}
read_db $::env(SLEW_DB)
read_spef $::env(SLEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# Read back the limits in effect, one for each clock
set written [file rootname $::env(SLEW_REPORT)].sdc
write_sdc $written
set file [open $written]
set limit {}
foreach line [split [read $file] "\n"] {
    if {![regexp {^set_max_transition\s+(.*)$} $line -> arguments]} continue
    if {[regexp -- {-data_path} $arguments]} continue
    if {![regexp {(-clock_path\s+)?(?:-rise\s+|-fall\s+)?([0-9.eE+-]+)\s+\[get_clocks\s+\{?([^\]\}]*)\}?\]} $arguments -> flag value clocks]} continue
    foreach clock $clocks {
        if {![dict exists $limit $clock] || $value < [dict get $limit $clock]} {
            dict set limit $clock $value
        }
    }
}
close $file
if {![dict size $limit]} {
    give_up "the constraints name clock-path slew limits, but none is in effect after read_sdc (see $written)"
}

# Walk each limited clock's tree from its source, through every cell whose output is a clock
set failures 0
dict for {clock_name value} $limit {
    set clock [get_clocks $clock_name]
    set pins {}
    set seen {}
    set frontier {}
    foreach source [get_property $clock sources] {
        lappend frontier [get_nets -of_objects $source]
        dict set pins [get_full_name $source] [get_property $source slew_max]
    }
    set drivers {}
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        foreach pin [get_pins -of_objects $net] {
            dict set pins [get_full_name $pin] [get_property $pin slew_max]
            if {[get_property $pin direction] ne "input"} continue
            set cell [get_cells -of_objects $pin]
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                if {![sta::is_clock $output]} continue
                set next [get_nets -of_objects $output]
                if {$next eq ""} continue
                lappend frontier $next
                dict set drivers [get_full_name $cell] 1
            }
        }
    }

    # Compare every pin of the tree with the limit
    set ranked [lsort -real -decreasing -index 1 [lmap {pin slew} $pins { list $pin $slew }]]
    set over [lmap item $ranked { expr {[lindex $item 1] > $value ? $item : [continue]} }]
    lassign [lindex $ranked 0] worst_pin worst_slew
    puts $report "Clock $clock_name, limit $value ns, [dict size $pins] pins, [llength $over] over"
    foreach item $ranked {
        puts $report [format "%8.4f %s%s" [lindex $item 1] [lindex $item 0] \
            [expr {[lindex $item 1] > $value ? "  over" : ""}]]
    }
    puts [format "check_clock_slew: %s, clock %s, %d tree pins behind %d driving cells, worst %.3f ns at %s" \
        $session $clock_name [dict size $pins] [dict size $drivers] $worst_slew $worst_pin]
    if {[llength $over]} {
        incr failures
        puts [format "FAIL clock_path_slew: %s, clock %s, %d of %d tree pins over the %.3f ns limit" \
            $session $clock_name [llength $over] [dict size $pins] $value]
        foreach item [lrange $over 0 19] {
            puts [format "check_clock_slew: over %.3f ns at %s" [lindex $item 1] [lindex $item 0]]
        }
    } else {
        puts [format "PASS clock_path_slew: %s, clock %s, every one of %d tree pins within the %.3f ns limit" \
            $session $clock_name [dict size $pins] $value]
    }
}
close $report
exit [expr {$failures ? 1 : 0}]
