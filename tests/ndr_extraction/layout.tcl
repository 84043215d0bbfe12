# Wire rule case layout

foreach name {KIT_DIR CASE_DIR CASE_OUT CASE_RULE CASE_NAMING} {
    if {![info exists ::env($name)]} {
        puts "ndr case: $name is not set"
        exit 2
    }
}
set rule $::env(CASE_RULE)
set naming $::env(CASE_NAMING)
set out $::env(CASE_OUT)
puts "ndr case: rule $rule, naming $naming, into $out"
file mkdir $out

# Read the kit and the design
read_lef $::env(KIT_DIR)/lef/sg13g2_tech.lef
read_lef $::env(KIT_DIR)/lef/sg13g2_stdcell.lef
read_liberty $::env(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog $::env(CASE_DIR)/ndr_case.v
link_design ndr_case
read_sdc $::env(CASE_DIR)/ndr_case.sdc

# Floorplan, tracks and pins
initialize_floorplan -die_area {0 0 120 60} -core_area {10.08 11.34 110.4 49.14} -site CoreSite
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
place_pins -hor_layers Metal3 -ver_layers Metal2
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Place the chain by hand
# The root stands at the west end and the tap at the east end, so the root's net spans about
# 80 um and goes up to Metal4 and Metal5 as the trunk's nets do.
place_inst -name clk_root -location {14.4 26.46} -status FIRM
place_inst -name clk_tap -location {96.0 26.46} -status FIRM
for {set index 0} {$index < 8} {incr index} {
    set x [expr {80.0 + 5.76 * ($index % 4)}]
    set y [expr {$index < 4 ? 18.9 : 34.02}]
    place_inst -name flop_$index -location [list $x $y]
}
detailed_placement
check_placement

# Mark the buffers' output nets as clock, named after their buffers in the same variants
set block [ord::get_db_block]
set clock_nets {}
foreach driver {clk_root clk_tap} {
    set net [[[$block findInst $driver] findITerm X] getNet]
    if {$naming eq "same"} {
        $net rename $driver
    }
    $net setSigType CLOCK
    lappend clock_nets [$net getName]
}
puts "ndr case: buffer output nets [join $clock_nets {, }]"

# Give both nets double width and spacing
if {$rule eq "double"} {
    create_ndr -name CLK_2W2S -width *2 -spacing *2
    foreach net $clock_nets {
        assign_ndr -ndr CLK_2W2S -net $net
    }
    foreach net $clock_nets {
        puts "ndr case: $net carries rule [[[$block findNet $net] getNonDefaultRule] getName]"
    }
}

# Route, clocks on Metal4 and Metal5 where they fit
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
global_route
detailed_route -output_drc $out/route_drc.rpt

# Write the layout
write_db $out/ndr_case.odb
write_def $out/ndr_case.def
puts "ndr case: wrote $out/ndr_case.def"
