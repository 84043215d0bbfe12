# Liberty view of a routed stage at one corner

# Mark the tree as built, so that the port budgets count from the mean clock arrival
set ::clock_tree_built 1

# Load only this corner's library, because with several loaded every view takes the slow
# corner's clock-to-output
read_liberty $::env(VIEW_LIB)
read_db $::env(STAGE_ODB)

# Read the extracted parasitics ahead of the constraints, which time the tree to place the budgets
read_spef $::env(STAGE_SPEF)
read_sdc $::env(STAGE_SDC)

set name [[ord::get_db_block] getName]
write_timing_model -library_name ${name}_$::env(VIEW_CORNER) -cell_name $name $::env(VIEW_OUT)
puts "timing view: $::env(VIEW_OUT), clock latency [format %.3f [mean_clock_arrival clk]] ns"
