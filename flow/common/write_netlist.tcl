# the unstitched scan outputs are left out, as they are of the reference, and so are the tap cells
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if { [string match scan_out* [$bterm getName]] } {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells [lmap master_name [concat $::env(TAP_CELL_NAME)] { set master_name }] \
  $::env(RESULTS_DIR)/3_place_equiv.v
