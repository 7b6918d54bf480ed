# the port budgets count from the mean clock arrival, so the constraints are read again once the
# tree stands and the timing is repaired against them here, not in the tree step
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/common/flow.sdc
set_propagated_clock [all_clocks]

source $::env(FLOW_DIR)/common/place.tcl
estimate_parasitics -placement
# the level's own clock edits move arrivals, so the constraints are read once more after them
if { [info exists ::env(CLOCK_EDITS_TCL)] } {
  source $::env(CLOCK_EDITS_TCL)
  read_sdc $::env(FLOW_DIR)/common/flow.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
repair_timing_helper
detailed_placement
check_placement -verbose
