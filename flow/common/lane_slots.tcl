# slots of a port's south pins, shared by the partition and the top so that each lane bit's pins
# stand one above the other: the partition's lane word bit above the top's lane pin, with the lane
# register and its inverter between them
#
# lanes 0 and 1, then the port clock and reset, then lanes 2 and 3, from west to east. In each lane
# the clock stands in the middle of its pins: data bits 0 to 7, the clock, data bits 8 to 15 and the
# marker. 74 slots 0.864 um (18 M5 tracks) apart, centred on the partition's width
set ::lane_slot_pitch 0.864
set ::lane_slot_count 74

# slot of one of a port's south pins: data with its lane and bit, marker or clk with its lane,
# port_clk or port_rst_n
proc lane_slot { kind { lane 0 } { bit 0 } } {
  set base [expr { 18 * $lane + ($lane >= 2 ? 2 : 0) }]
  switch $kind {
    port_clk { return 36 }
    port_rst_n { return 37 }
    data { return [expr { $base + $bit + ($bit >= 8 ? 1 : 0) }] }
    clk { return [expr { $base + 8 }] }
    marker { return [expr { $base + 17 }] }
  }
  error "lane_slot: unknown kind $kind"
}

# x of a slot from the partition's west edge, in um
proc lane_slot_x { slot partition_width } {
  set first [expr { ($partition_width - ($::lane_slot_count - 1) * $::lane_slot_pitch) / 2 }]
  return [expr { $first + $slot * $::lane_slot_pitch }]
}

# a pin on the south edge at x (um), on the vertical pin layer, snapped to its nearest track
proc place_south_pin { name x layer } {
  place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size {0.024 0.084} -force_to_die_boundary
}
