# Faulty partition parasitics for flat timing

# Without a net, every capacitance is scaled through the file's capacitance unit. With a net,
# its capacitances and resistances are both scaled, which slows its wire by about the factor
# squared.
lassign $argv input output factor net
set in [open $input]
set out [open $output w]

# Scale while copying, once the net's index is known from the name map
set index ""
set section ""
set scaled 0
while {[gets $in line] >= 0} {
    if {$net eq "" && [regexp {^\*C_UNIT (\S+) (\S+)} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * $factor}] $unit"
        incr scaled
    }
    if {$net ne "" && $index eq "" && [regexp {^(\*\d+) (\S+)$} $line -> key name] && $name eq $net} {
        set index $key
    }
    if {[regexp {^\*D_NET (\S+) (\S+)} $line -> key total]} {
        set section [expr {$key eq $index && $index ne "" ? "net" : ""}]
        if {$section eq "net"} {
            set line "*D_NET $key [expr {$total * $factor}]"
            incr scaled
        }
    } elseif {$section ne ""} {
        if {$line in {*CAP *RES *CONN}} {
            set section [expr {$line eq "*CONN" ? "net" : $line}]
        } elseif {$line eq "*END"} {
            set section ""
        } elseif {$section in {*CAP *RES} && [string trim $line] ne ""} {
            set fields [regexp -all -inline {\S+} $line]
            lset fields end [expr {[lindex $fields end] * $factor}]
            set line [join $fields]
            incr scaled
        }
    }
    puts $out $line
}
close $in
close $out

if {!$scaled} {
    puts "fault: nothing scaled in $input"
    exit 1
}
puts "fault: $output written, $scaled values scaled by $factor[expr {$net eq "" ? "" : " on net $net"}]"
