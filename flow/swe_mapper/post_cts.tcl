# swe_mapper after the clock tree

source $::env(SWE_FLOW_DIR)/clock_balance.tcl
source $::env(FLOW_COMMON)/post_cts.tcl
