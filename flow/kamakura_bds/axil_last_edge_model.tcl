# The model refers the registers of both clocks to the core_clk port, and at an output that registers
# of core_clk and of cfg_clk both reach, the model writer keeps the arrivals of core_clk's alone. The
# AXI4-Lite handshake outputs are such outputs: the core reset term launches from core_clk, the register
# file and the cfg reset synchronizer from cfg_clk, and the synchronizer's path is the longest. Where
# the cfg_clk arrivals span the core_clk ones at both ends, the core reset term is cut for the model,
# so that its arcs there come from the cfg_clk paths and cover both.

# earliest and latest arrival of each launching clock edge at a pin, rise and fall, "---" where none
proc clock_arrivals { pin } {
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  set spans {}
  set time {(-?[0-9.]+|---)}
  foreach line [split [string trim $text] \n] {
    if { $line eq "" } continue
    if { ![regexp "^\\((\\S+ \\S)\\) r $time:$time f $time:$time\$" [string trim $line] \
            -> edge rise_min rise_max fall_min fall_max] } {
      utl::error FLW 902 "unparsed arrival at [get_full_name $pin]: $line"
    }
    dict set spans $edge [list $rise_min $rise_max $fall_min $fall_max]
  }
  return $spans
}

set core_term [get_cells -quiet axil_last_edge_core_up]
if { [llength $core_term] != 1 } {
  utl::error FLW 904 "no core reset term axil_last_edge_core_up in the layout"
}
set term_outputs [lsort [lmap pin [get_fanout -from [get_pins -of_objects $core_term -filter "direction == output"] \
  -endpoints_only] { expr { [get_property $pin is_port] ? [get_full_name $pin] : [continue] } }]]

# every output that both clocks reach must be one of the term's
set both {}
foreach port [get_ports -filter "direction == output"] {
  set spans [clock_arrivals $port]
  if { [dict exists $spans "core_clk ^"] && [dict exists $spans "cfg_clk ^"] } {
    if { [lsort [dict keys $spans]] ne {{cfg_clk ^} {core_clk ^}} || "---" in [concat {*}[dict values $spans]] } {
      utl::error FLW 903 "arrivals at [get_full_name $port] from other than both rise edges: $spans"
    }
    dict set both [get_full_name $port] $spans
  }
}
if { [lsort [dict keys $both]] ne $term_outputs } {
  utl::error FLW 905 "outputs that core_clk and cfg_clk both reach: [lsort [dict keys $both]], not the core\
    reset term's: $term_outputs"
}

dict for {port spans} $both {
  lassign [dict get $spans "core_clk ^"] core_rise_min core_rise_max core_fall_min core_fall_max
  lassign [dict get $spans "cfg_clk ^"] cfg_rise_min cfg_rise_max cfg_fall_min cfg_fall_max
  if { $cfg_rise_min > $core_rise_min || $cfg_rise_max < $core_rise_max
       || $cfg_fall_min > $core_fall_min || $cfg_fall_max < $core_fall_max } {
    utl::error FLW 906 "at $port the cfg_clk arrivals ([dict get $spans "cfg_clk ^"]) do not span the core_clk\
      ones ([dict get $spans "core_clk ^"])"
  }
  puts "model: $port cfg_clk r $cfg_rise_min:$cfg_rise_max f $cfg_fall_min:$cfg_fall_max spans core_clk\
    r $core_rise_min:$core_rise_max f $core_fall_min:$core_fall_max"
}

# The cut may move the cfg_clk arrivals by a slew's share at the gates that the term joins, so they
# must stay within 0.1 ps.
set_disable_timing $core_term
set largest 0.0
dict for {port spans} $both {
  set after [clock_arrivals [get_ports $port]]
  if { [dict keys $after] ne {{cfg_clk ^}} } {
    utl::error FLW 907 "at $port the cut left arrivals $after"
  }
  foreach before [dict get $spans "cfg_clk ^"] now [dict get $after "cfg_clk ^"] {
    set largest [expr { max($largest, abs($now - $before)) }]
  }
}
if { $largest > 0.1 } {
  utl::error FLW 909 "the cut moved cfg_clk arrivals at the handshake outputs by up to $largest ps"
}
puts "model: core reset term cut at [llength $term_outputs] outputs, cfg_clk arrivals moved by up to\
  [format %.3f $largest] ps"
