# one corner a session, so that each view holds its own corner's delays
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# the view carries no driver at its ports, so the top's own cells drive them once
rename ::set_driving_cell {}
proc ::set_driving_cell { args } {}
read_sdc $::env(FLOW_DIR)/common/flow.sdc

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/common/place.tcl
estimate_parasitics -placement

# the top's own tree gives the clock source latency
set_clock_latency -source 0 [all_clocks]
set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
