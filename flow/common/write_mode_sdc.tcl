# the constraints of one mode as the timer holds them on the routed layout, with the port budgets'
# reference pins resolved, so that the hand-off needs no script of this project
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
set ::env(FLOW_CONSTRAINTS) $::env(MODE_SDC)
read_sdc $::env(FLOW_DIR)/common/flow.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef
write_sdc -no_timestamp $::env(MODE_SDC_OUT)
