# timing repair on the routed layout, one corner a session: with both corners loaded, a divided
# clock takes the slow corner's latency up to its divider at the fast one too, which hid hold misses
# of paths from cfg_clk flops at FF. Setup is repaired in the slow session and hold in the fast one
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/common/flow.sdc
set_propagated_clock [all_clocks]

# the lane cells stay as the clock tree step built them (they are kept from repair), so a lane output
# at the head of the list stopped the setup repair before it reached any other path; in this session
# only, the lane outputs are left out of repair, and the lane trim stage after this one judges them
if { [llength [get_ports -quiet {port*_lane*_data* port*_lane*_marker}]] } {
  set_false_path -to [get_ports {port*_lane*_data* port*_lane*_marker}]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# parasitics of the routed wires
proc extract { name } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}
extract eco_before
report_worst_slack -max
report_worst_slack -min
report_tns

# the cells as routed, to find what the repair changes
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
if { $::env(ECO_REPAIR) eq "setup" } {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
} else {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}
detailed_placement

# every net on a new, resized or moved cell loses its wires and is routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni { POWER GROUND } } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::report "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_$::env(ECO_REPAIR)_drc.rpt -verbose 1
check_antennas

extract eco_after
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
