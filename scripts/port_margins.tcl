# Margins at the top's ports, for the integration notes
#
# Times the released top at one corner as the sign-off does (its netlist, the sign-off's
# extraction of that corner, the partitions' views of that corner, the functional constraints
# with scan held off) and writes, for each group of ports, the worst setup and hold slack of the
# paths that start at its inputs or end at its outputs. From them it writes the window around the
# block's mean register arrival within which a neighbour's interface registers must be clocked:
# a neighbour clocked later eats into the block's input setup and output hold margins, one
# clocked earlier into input hold and output setup.

foreach lib $::env(PM_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PM_NETLIST)
link_design $::env(PM_TOP)
read_spef $::env(PM_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PM_SDC)
# A load that the constraints set is timed wrongly until the parasitics are read again
read_spef $::env(PM_SPEF)

# Slack of a port's paths, or "" for a port that no timed path reaches (an input that nothing
# reads); any other value is an error
proc port_slack {port side} {
    set value [get_property $port slack_$side]
    if {![string is double -strict $value]} {
        error "port margins: unreadable $side slack '$value' at [get_full_name $port]"
    }
    if {abs($value) > 1e6} { return "" }
    return $value
}

# Groups: name, clock, ports
set groups {
    in_data  core_clk {in_valid in_data* in_mark}
    in_ready core_clk {in_ready}
    out_ready core_clk {out_ready}
    out_data core_clk {out_valid out_data*}
    reg_in   ctrl_clk {reg_req reg_write reg_addr* reg_wdata*}
    reg_out  ctrl_clk {reg_ack reg_rdata*}
}

set out [open $::env(PM_OUT) w]
puts $out "corner,group,clock,direction,ports,untimed,setup,setup_port,hold,hold_port"
set window [dict create]
foreach {group clock patterns} $groups {
    set ports [get_ports $patterns]
    if {![llength $ports]} { error "port margins: no port matches $patterns" }
    set direction [get_property [lindex $ports 0] direction]
    set setup ""
    set hold ""
    set untimed 0
    foreach port $ports {
        if {[get_property $port direction] ne $direction} {
            error "port margins: group $group mixes inputs and outputs"
        }
        set max [port_slack $port max]
        set min [port_slack $port min]
        if {$max eq "" && $min eq ""} {
            incr untimed
            continue
        }
        if {$max eq "" || $min eq ""} { error "port margins: [get_full_name $port] is timed for one side only" }
        if {$setup eq "" || $max < $setup} { set setup $max; set setup_port [get_full_name $port] }
        if {$hold eq "" || $min < $hold} { set hold $min; set hold_port [get_full_name $port] }
    }
    if {$setup eq ""} { error "port margins: no port of group $group is timed" }
    puts $out [format "%s,%s,%s,%s,%d,%d,%.3f,%s,%.3f,%s" $::env(PM_CORNER) $group $clock $direction \
        [llength $ports] $untimed $setup $setup_port $hold $hold_port]
    # Later: input setup and output hold; earlier: input hold and output setup
    if {$direction eq "input"} {
        set late [list $setup "$group setup"]
        set early [list $hold "$group hold"]
    } else {
        set late [list $hold "$group hold"]
        set early [list $setup "$group setup"]
    }
    foreach {key bound} [list late $late early $early] {
        if {![dict exists $window $clock $key] || [lindex $bound 0] < [lindex [dict get $window $clock $key] 0]} {
            dict set window $clock $key $bound
        }
    }
}
close $out
dict for {clock bounds} $window {
    puts [format "port margins: %s %s window %+.3f ns (%s) to %+.3f ns (%s)" $::env(PM_CORNER) $clock \
        [expr {-[lindex [dict get $bounds early] 0]}] [lindex [dict get $bounds early] 1] \
        [lindex [dict get $bounds late] 0] [lindex [dict get $bounds late] 1]]
}
