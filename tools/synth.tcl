# Synthesis with gatesyn

set top     $::env(SYNTH_TOP)
set sources $::env(SYNTH_FILES)
set out_dir $::env(SYNTH_OUT)
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
set params  [expr {[info exists ::env(SYNTH_PARAMS)] ? $::env(SYNTH_PARAMS) : ""}]

puts "synth: $top into $out_dir"
file mkdir $out_dir
set_thread_count $threads

# Read the kit at the slow corner
read_liberty $::env(SYNTH_LIB)
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef $::env(SYNTH_CELL_LEF)

# Keep scan flops, latch-based gates and fillers out of the netlist
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register of the RTL under its own name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Name the reset, so that reset gates and power-up values follow it
if {[info exists ::env(SYNTH_RESET)] && $::env(SYNTH_RESET) ne ""} {
    set_reset_inputs $::env(SYNTH_RESET)
}

# Read the RTL
set read_options [list -top $top]
foreach param $params {
    lappend read_options -parameter $param
}
read_rtl {*}$read_options {*}$sources
# Keep every unit boundary for a count by unit
if {[info exists ::env(SYNTH_KEEP_HIERARCHY)] && $::env(SYNTH_KEEP_HIERARCHY)} {
    set_keep_hierarchy -all
}
link_design

# Hold the instantiated clock gates, the always-enabled ones too
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "synth: [llength $gates] clock gates held"
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort high -stages $out_dir/stages

# Write the netlist and its reports
write_netlist $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_cell_usage > $out_dir/cells_by_module.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_results
