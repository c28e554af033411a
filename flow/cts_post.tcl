# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(HARLESTON_SDC)
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_balance.tcl]

# the flow's wire estimate again
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement

repair_timing_helper
detailed_placement
