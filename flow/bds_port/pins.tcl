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

# south pins on the slots that the top's lane pins share, so that each lane word bit stands above its
# lane register; the marker bit above lane 1's marker, the scan pins on the slots of lane clocks
source $::env(FLOW_DIR)/common/lane_slots.tcl
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr { double([[[ord::get_db_block] getDieArea] dx]) / $dbu }]
set slots [dict create port_clk [lane_slot port_clk] port_rst_n [lane_slot port_rst_n] \
  lane_word\[64\] [lane_slot marker 1] scan_in\[3\] [lane_slot clk 0] scan_out\[3\] [lane_slot clk 2]]
for { set bit 0 } { $bit < 64 } { incr bit } {
  dict set slots lane_word\[$bit\] [lane_slot data [expr { $bit / 16 }] [expr { $bit % 16 }]]
}
if { [lsort [dict keys $slots]] ne [lsort $south] } {
  utl::error FLW 950 "south pins [lsort $south] and slots [lsort [dict keys $slots]] differ"
}
dict for {name slot} $slots {
  place_south_pin $name [lane_slot_x $slot $width] $::env(IO_PLACER_V)
}
set_io_pin_constraint -region top:* -pin_names $north
