proc port_names { patterns } {
  set names {}
  foreach port [get_ports -quiet $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# stream, core clock and core reset from the north
set_io_pin_constraint -region top:* -pin_names [port_names {s_axis_* core_clk core_rst_n}]

# register interface, slot start, its reset and forwarded clock from the west
set_io_pin_constraint -region left:* -pin_names [port_names {s_axil_* slot_start cfg_rst_n cfg_clk_out}]

# scan from the east
set_io_pin_constraint -region right:* -pin_names [port_names {scan_*}]

# each port's clock, reset and lanes beside its partition, in PHY order
set port 0
foreach partition [lsort -dictionary [lmap inst [$block getInsts] {
  expr { [[$inst getMaster] getName] eq "bds_port" ? [$inst getName] : [continue] }
}]] {
  set box [[$block findInst $partition] getBBox]
  set left [expr { double([$box xMin]) / $dbu }]
  set right [expr { double([$box xMax]) / $dbu }]
  set names [list port_clk$port port_rst_n\[$port\]]
  foreach lane { 0 1 2 3 } {
    lappend names {*}[port_names port${port}_lane${lane}_data*] port${port}_lane${lane}_marker port${port}_lane${lane}_clk
  }
  set_io_pin_constraint -region bottom:$left-$right -group -order -pin_names $names
  incr port
}
