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

# each port's clock, reset and lanes under its partition, in PHY order, on the slots that the
# partition's lane word shares, so that each lane bit runs straight down from the partition's pin
# through its register and inverter to the top's pin
source $::env(FLOW_DIR)/common/lane_slots.tcl
set port 0
foreach partition [lsort -dictionary [lmap inst [$block getInsts] {
  expr { [[$inst getMaster] getName] eq "bds_port" ? [$inst getName] : [continue] }
}]] {
  set box [[$block findInst $partition] getBBox]
  set left [expr { double([$box xMin]) / $dbu }]
  set width [expr { double([$box dx]) / $dbu }]
  set slots [dict create port_clk$port [lane_slot port_clk] port_rst_n\[$port\] [lane_slot port_rst_n]]
  foreach lane { 0 1 2 3 } {
    for { set bit 0 } { $bit < 16 } { incr bit } {
      dict set slots port${port}_lane${lane}_data\[$bit\] [lane_slot data $lane $bit]
    }
    dict set slots port${port}_lane${lane}_marker [lane_slot marker $lane]
    dict set slots port${port}_lane${lane}_clk [lane_slot clk $lane]
  }
  dict for {name slot} $slots {
    if { [$block findBTerm $name] eq "NULL" } {
      utl::error FLW 951 "no port $name for slot $slot"
    }
    place_south_pin $name [expr { $left + [lane_slot_x $slot $width] }] $::env(IO_PLACER_V)
  }
  incr port
}
