# Routed extraction in the router with the LEF's via resistance

foreach name {RCX_ODB RCX_TECH_LEF RCX_RULES RCX_SPEF} {
    if {![info exists ::env($name)]} {
        puts "extraction: $name is not set"
        exit 2
    }
}
foreach path [list $::env(RCX_ODB) $::env(RCX_TECH_LEF) $::env(RCX_RULES)] {
    if {![file readable $path]} {
        puts "extraction: cannot read $path"
        exit 2
    }
}
read_db $::env(RCX_ODB)

# Give each cut the technology LEF's resistance
# The router's extraction takes a cut's resistance from the database, where the kit's setRC.tcl
# (set_layer_rc -via) left a tenth of the LEF's value. The sign-off's extraction uses the LEF's.
set ohm [sta::resistance_ui_sta 1.0]
set cuts 0
set name ""
set file [open $::env(RCX_TECH_LEF)]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set cut 0
    } elseif {$name ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$name ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        set layer [[ord::get_db_tech] findLayer $name]
        puts [format "extraction: %s %.2f ohm per cut in the database, %.2f in the LEF" $name [$layer getResistance] $ohms]
        if {[catch {set_layer_rc -via $name -resistance [expr {$ohms / $ohm}]}]} {
            $layer setResistance $ohms
        }
        incr cuts
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $name} {
        set name ""
    }
}
close $file
if {!$cuts} {
    puts "extraction: no cut resistance in $::env(RCX_TECH_LEF)"
    exit 1
}

# Choose the extraction engine
# Its main engine gives 7 to 9% more capacitance than the sign-off's on the worst paths' nets.
if {[info exists ::env(RCX_ENGINE)] && $::env(RCX_ENGINE) ne ""} {
    set_extraction_version $::env(RCX_ENGINE)
    puts "extraction: engine $::env(RCX_ENGINE)"
}

# Extract at nominal and write one SPEF
set start [clock milliseconds]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RCX_SPEF)
puts [format "extraction: %s written in %.1f s" $::env(RCX_SPEF) [expr {([clock milliseconds] - $start) / 1000.0}]]
