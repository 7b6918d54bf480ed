# lane word, port clock and port reset face the lane stage in the south
# the port_clk scan chain continues through the lane registers below, so its pins go south too
proc port_names { patterns } {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

set south [port_names {lane_word[*] port_clk port_rst_n scan_in[3] scan_out[3]}]
set north {}
foreach port [all_inputs] {
  lappend north [get_full_name $port]
}
foreach port [all_outputs] {
  lappend north [get_full_name $port]
}
set north [lmap name $north { expr { $name in $south ? [continue] : $name } }]

set_io_pin_constraint -region bottom:* -group -order -pin_names $south
set_io_pin_constraint -region top:* -pin_names $north
