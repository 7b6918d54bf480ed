# size the core for the netlist after the scan swap, which adds the scan mux to every plain flop
set db [ord::get_db]
set cell_area 0.0
set scan_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / 1e6 }]
  set cell_area [expr { $cell_area + $area }]
  if { [regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt] } {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr { [$scan_master getWidth] * [$scan_master getHeight] / 1e6 }]
  }
  set scan_area [expr { $scan_area + $area }]
}

set target $::env(CORE_UTILIZATION)
set ::env(CORE_UTILIZATION) [format %.2f [expr { $target * $cell_area / $scan_area }]]
set side [expr { sqrt($scan_area / ($target / 100.0)) }]
utl::report [format "partition: cells %.0f um2, with scan flops %.0f um2, core side %.1f um at %s%%" \
  $cell_area $scan_area $side $target]

# the flow repairs timing in this step too, and must keep to the barred cells
set_dont_use $::env(DONT_USE_CELLS)
