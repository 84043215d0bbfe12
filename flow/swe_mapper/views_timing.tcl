# Liberty view of the routed top at one corner

# Time the built tree, so that the port budgets count from the mean clock arrival
set ::clock_tree_built 1

# Load this corner's libraries alone, because with several corners loaded every view takes the
# slow corner's clock-to-output
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(STAGE_ODB)

# Read the parasitics ahead of the constraints, which place the budgets from the tree's arrivals
read_spef $::env(STAGE_SPEF)
read_sdc $::env(STAGE_SDC)

# Write the model
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) -cell_name $design $::env(VIEW_OUT)
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts "timing view: $::env(VIEW_CORNER) $name mean arrival [format %.3f [mean_clock_arrival $name]] ns"
}
puts "timing view: $::env(VIEW_OUT)"
