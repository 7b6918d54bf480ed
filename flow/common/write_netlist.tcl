# the placed netlist without tap cells, whole for the shift simulation, and without the scan outputs
# for the equivalence check, as the reference has none
read_db $::env(RESULTS_DIR)/3_place.odb
set taps [concat $::env(TAP_CELL_NAME)]
write_verilog -remove_cells $taps $::env(RESULTS_DIR)/3_place.v

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if { [string match scan_out* [$bterm getName]] } {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $taps $::env(RESULTS_DIR)/3_place_equiv.v
