# Routed extraction with the kit's rules

foreach name {RCX_DEF RCX_LEFS RCX_RULES RCX_SPEF} {
    if {![info exists ::env($name)]} {
        puts "extraction: $name is not set"
        exit 2
    }
}
foreach path [list $::env(RCX_DEF) $::env(RCX_RULES) {*}$::env(RCX_LEFS)] {
    if {![file readable $path]} {
        puts "extraction: cannot read $path"
        exit 2
    }
}

# Load the routed layout
foreach lef $::env(RCX_LEFS) {
    read_lef $lef
}
read_def $::env(RCX_DEF)

# Take each cut's resistance from the technology LEF
# The kit's rules file holds no vias, so the cuts keep the LEF's ohms per cut.
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "CUT"} {
        puts [format "extraction: %s %.1f ohm per cut" [$layer getName] [$layer getResistance]]
    }
}

# Extract at nominal and write one SPEF
set start [clock milliseconds]
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RCX_SPEF)
puts [format "extraction: %s written in %.1f s" $::env(RCX_SPEF) [expr {([clock milliseconds] - $start) / 1000.0}]]
