# one corner a session, so that each view holds its own corner's delays
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# the view carries no driver at its ports, so the chip's own cells drive them once
rename ::set_driving_cell {}
proc ::set_driving_cell { args } {}
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/common/flow.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# the chip's tree gives the source latency of the clocks that enter at ports; the generated
# clocks keep the latency of the block's own path from their master
set port_clocks [lmap clock [all_clocks] { expr { [get_property $clock is_generated] ? [continue] : $clock } }]
set_clock_latency -source 0 $port_clocks

# cfg_clk moves from the divider's mux to the clock pins of its registers. On the mux it makes the tree
# that also feeds cfg_clk_out a clock network, and the model writer writes no arc to an output of a
# clock network. From the registers' pins, the divider's toggle reaches cfg_clk_out as data launched by
# core_clk, so the model gets a core_clk to cfg_clk_out arc, and the registers keep their latency through
# the divider as the generated clock's.
set cfg_sinks [all_registers -clock cfg_clk -clock_pins]
if { ![llength $cfg_sinks] } {
  utl::error FLW 962 "no register is clocked by cfg_clk"
}
set cfg_period [get_property [get_clocks cfg_clk] period]
set core_period [get_property [get_clocks core_clk] period]
if { abs($cfg_period - 2 * $core_period) > 1e-3 * $core_period } {
  utl::error FLW 963 "cfg_clk has a period of $cfg_period, not twice core_clk's"
}
delete_generated_clock [get_clocks {cfg_clk_out cfg_clk}]
create_generated_clock -name cfg_clk -source [get_ports core_clk] -master_clock core_clk -divide_by 2 $cfg_sinks
set_propagated_clock [get_clocks cfg_clk]

# a release's own steps on the timer's view before the model is written
if { [info exists ::env(MODEL_STEPS)] } {
  source $::env(MODEL_STEPS)
}

set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
