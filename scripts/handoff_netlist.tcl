set design kamakura_bds
set corner $::env(NETLIST_CORNER)
set mode $::env(NETLIST_MODE)
set misses 0

proc miss { message } {
  puts "netlist, $::mode $::corner: $message"
  incr ::misses
}

proc view { name } {
  set path [file join $::env(HANDOFF_DIR) $name]
  if { ![file readable $path] } {
    puts "netlist, $::mode $::corner: no readable $path"
    exit 1
  }
  return $path
}

proc ps { seconds } {
  return [expr { $seconds * 1e12 }]
}

# libraries and netlist
if { [catch {
  suppress_msg 1212
  foreach library [concat $::env(CELL_LIBS) $::env(RAM_LIBS) [view bds_port_$corner.lib]] {
    read_liberty $library
  }
  read_verilog [view $design.v]
  sta::redirect_string_begin
  link_design $design
  set link_messages [sta::redirect_string_end]
} message] } {
  puts "netlist, $mode $corner: the views did not link: $message"
  exit 1
}
puts -nonewline $link_messages
foreach line [regexp -all -inline -line {^Warning.*(not found|black box|not defined).*$} $link_messages] {
  miss $line
}
puts "read [view $design.v]: [llength [get_cells -hierarchical *]] instances, [llength [get_ports *]] ports"

# ports against the model
read_liberty [view ${design}_$corner.lib]
set model_pins [lsort [lmap pin [get_lib_pins -of_objects [get_lib_cells $design/$design]] {
  expr { [$pin is_bus] ? [continue] : [get_name $pin] }
}]]
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
if { $ports ne $model_pins } {
  miss "the netlist's ports and the timing model's pins differ"
}

# parasitics
# a driver whose net reaches no load needs none
read_spef [view $design.spef]
set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
if { ![regexp -line {^Found (\d+) unannotated drivers} $annotation] } {
  miss "no annotation report: $annotation"
}
set unloaded 0
set unannotated {}
foreach line [split $annotation \n] {
  if { ![regexp {^ (\S+)$} $line -> driver] } continue
  set pin [get_pins -quiet $driver]
  if { $pin eq "" } { set pin [get_ports -quiet $driver] }
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
  if { [llength $loads] } {
    lappend unannotated $driver
  } else {
    incr unloaded
  }
}
puts "read [view $design.spef]: [llength $unannotated] loaded nets without parasitics, $unloaded unloaded nets without"
foreach driver [lrange $unannotated 0 9] {
  miss "no parasitics on the net of $driver"
}

# constraints
sta::redirect_string_begin
set status [catch { read_sdc [view ${design}_$mode.sdc] } message]
set messages [sta::redirect_string_end]
if { $status } {
  miss "[view ${design}_$mode.sdc] did not read: $message"
} else {
  foreach line [regexp -all -inline -line {^(?:Warning|Error).*$} $messages] {
    miss "[view ${design}_$mode.sdc]: $line"
  }
  set names [lsort [lmap clock [all_clocks] { get_name $clock }]]
  puts "read [view ${design}_$mode.sdc]: [llength $names] clocks"
  foreach clock { core_clk cfg_clk cfg_clk_out } {
    if { $clock ni $names } { miss "no clock $clock" }
  }

  # unconstrained endpoints
  # a forwarded clock's own port carries its clock, not data, and needs no output delay
  set forwarded [lmap clock [all_clocks] {
    expr { [get_property $clock is_generated] ? [get_full_name [get_property $clock sources]] : [continue] }
  }]
  set setup [sta::redirect_string_begin; check_setup -verbose; sta::redirect_string_end]
  set excused 0
  set warning ""
  foreach line [split $setup \n] {
    if { [regexp {^Warning: (.*)$} $line -> warning] } continue
    if { [regexp {^  (\S+)$} $line -> object] && $object in $forwarded } {
      incr excused
    } elseif { [string trim $line] ne "" } {
      miss "check_setup: $warning $line"
    }
  }
  puts "check_setup: nothing unconstrained or unclocked, but $excused findings on the ports of forwarded clocks"

  puts [format "worst slack: setup %+.1f ps, hold %+.1f ps" \
    [ps [sta::worst_slack_cmd max]] [ps [sta::worst_slack_cmd min]]]

  # forwarded clock arrivals
  if { $mode eq "func" } {
    foreach {label ports} { cfg_clk_out cfg_clk_out {lane clocks} port*_lane*_clk } {
      set early 1e9
      set late -1e9
      foreach port [get_ports $ports] {
        set arrival [sta::redirect_string_begin; report_arrival $port; sta::redirect_string_end]
        if { [regexp {\^\) r ([\d.-]+):([\d.-]+)} $arrival -> rise_early rise_late] } {
          set early [expr { min($early, $rise_early) }]
          set late [expr { max($late, $rise_late) }]
        } else {
          miss "no rising arrival at [get_full_name $port]"
        }
      }
      puts [format "%s: rise %.1f to %.1f ps after the source clock's edge at its pin, derated" $label $early $late]
    }
  }

  # lane offsets
  if { $mode eq "func" } {
    unset_clock_uncertainty -setup -hold [all_clocks]
    set ends [find_timing_paths -to [get_ports "port*_lane*_data* port*_lane*_marker"] -path_delay min_max \
      -unique_edges_to_endpoint -endpoint_path_count 2 -group_path_count 10000]
    set earliest 1e9
    set latest -1e9
    foreach end $ends {
      if { [$end min_max] eq "max" } {
        set latest [expr { max($latest, [ps [expr { -[$end slack] - [$end margin] }]]) }]
      } else {
        set earliest [expr { min($earliest, [ps [expr { [$end slack] + [$end margin] }]]) }]
      }
    }
    puts [format "lanes: %d checks, every bit within %.1f to %+.1f ps of its lane clock" [llength $ends] $earliest $latest]
    if { [llength $ends] != 4 * 17 * 16 } {
      miss "[llength $ends] of [expr { 4 * 17 * 16 }] lane checks timed"
    }
  }
}

if { $misses } {
  puts "netlist, $mode $corner: $misses misses"
  exit 1
}
puts "netlist, $mode $corner: linked, annotated and fully constrained"
exit 0
