# timing of a lane at its pins, shared by the clock tree step and the lane trim on the routed layout

# arrival of a clock's rising edge at a pin, early and late, from the timer's report
proc edge_arrival { pin clock scene } {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  set early 1e9
  set late -1e9
  foreach line [split $text "\n"] {
    if { [regexp "^\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> rise_early rise_late fall_early fall_late] } {
      foreach value [list $rise_early $fall_early] {
        if { [string is double -strict $value] } {
          set early [expr { min($early, $value) }]
        }
      }
      foreach value [list $rise_late $fall_late] {
        if { [string is double -strict $value] } {
          set late [expr { max($late, $value) }]
        }
      }
    }
  }
  if { $early > $late } {
    utl::error FLW 943 "no arrival of $clock at [get_full_name $pin] in scene $scene"
  }
  return [list $early $late]
}

# margins of a lane at the pins in one scene: the data no later than 5 ps after its clock, and no
# earlier than 30 ps before it, the window that the lane constraints leave with their uncertainty,
# with the pessimism of the path up to the leaf taken back
proc lane_margins { port lane scene } {
  set block [ord::get_db_block]
  set clock_driver [[[$block findBTerm port${port}_lane${lane}_clk] getNet] getFirstOutput]
  set clock_pin [get_pins [[$clock_driver getInst] getName]/[[$clock_driver getMTerm] getName]]
  lassign [edge_arrival $clock_pin port_clk$port $scene] clock_early clock_late
  set data_early 1e9
  set data_late -1e9
  set names [list port${port}_lane${lane}_marker]
  for { set bit 0 } { $bit < 16 } { incr bit } {
    lappend names port${port}_lane${lane}_data\[$bit\]
  }
  foreach name $names {
    lassign [edge_arrival [get_ports $name] port_clk$port $scene] early late
    set data_early [expr { min($data_early, $early) }]
    set data_late [expr { max($data_late, $late) }]
  }
  # data and clock part at the lane's leaf, so the spread of the leaf's own arrival is common to both
  set leaf_pin [get_pins lane_leaf_${port}_$lane/Y]
  lassign [edge_arrival $leaf_pin port_clk$port $scene] leaf_early leaf_late
  set common [expr { $leaf_late - $leaf_early }]
  return [list [expr { $clock_early + 5 - $data_late + $common }] [expr { $data_early - $clock_late + 30 + $common }]]
}

proc lane_worst { port lane } {
  set worst 1e9
  foreach scene { slow fast } {
    lassign [lane_margins $port $lane $scene] setup hold
    set worst [expr { min($worst, $setup, $hold) }]
  }
  return $worst
}

