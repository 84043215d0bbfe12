# Constraints of one mode as the integrator reads them

# Resolve the port budgets on the routed tree of this corner
set ::clock_tree_built 1
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(STAGE_ODB)
read_spef $::env(STAGE_SPEF)
read_sdc $::env(STAGE_SDC)

# Write the flat constraints, with each budget's reference pin named
write_sdc -digits 6 $::env(VIEW_OUT)
puts "constraints: $::env(VIEW_OUT)"
