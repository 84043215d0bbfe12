# Liberty view of a saved stage at one corner

# Load only this corner's library, because with several loaded every view takes the slow
# corner's clock-to-output
read_liberty $::env(VIEW_LIB)
read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)
set ::env(RC_CORNER) $::env(VIEW_CORNER)
source $::env(PROJECT_ROOT)/flow/common/corner_rc.tcl

if {[info exists ::env(STAGE_ROUTED)] && $::env(STAGE_ROUTED)} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set name [[ord::get_db_block] getName]
write_timing_model -library_name ${name}_$::env(VIEW_CORNER) -cell_name $name $::env(VIEW_OUT)
puts "timing view: $::env(VIEW_OUT)"
