set level $::env(FLAT_LEVEL)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set ports {0 1 2 3}
file mkdir $out
set summary [open $out/summary.txt w]
set failed 0

proc read_text { path } {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc note { line } {
  puts $line
  puts $::summary $line
}

# libraries of the corner
# the kit's timing groups on output pins, and port clocks that share no period with core_clk, would
# give a warning in every search
suppress_msg 1212 1010
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# netlists
# a partition whose ports differ from the top's instances stops the run instead of being linked in
read_verilog $::env(FLAT_PORT_NETLIST)
if { $level eq "kamakura_bds" } {
  read_verilog $::env(FLAT_TOP_NETLIST)
}
sta::redirect_string_begin
link_design $level
set link_messages [sta::redirect_string_end]
puts -nonewline $link_messages
if { $level eq "kamakura_bds" } {
  set mismatches [regexp -all -inline -line {^Warning 20[01]: .*instance u_port.*$} $link_messages]
  foreach port $ports {
    foreach pin [get_pins u_port$port/*] {
      if { [get_property $pin direction] eq "input" && [get_nets -quiet -of_objects $pin] in { NULL {} } } {
        lappend mismatches "u_port$port/[get_property $pin name] is not driven"
      }
    }
  }
  if { [llength $mismatches] } {
    note "the partition netlist does not match the top's instances"
    foreach line $mismatches {
      note $line
    }
    exit 1
  }
}

# parasitics, the partition's once for each instance
if { $level eq "kamakura_bds" } {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach port $ports {
    read_spef -path u_port$port $::env(FLAT_PORT_SPEF)
  }
} else {
  read_spef $::env(FLAT_PORT_SPEF)
}
report_parasitic_annotation

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_CONSTRAINTS)/${level}_$mode.sdc

# the top's constraints stop at the partition pins, so its own crossings between core_clk and
# port_clk are applied again on each instance's port clock
if { $level eq "kamakura_bds" } {
  set crossings [read_text $::env(FLAT_CONSTRAINTS)/bds_port_crossings.sdc]
  foreach port $ports {
    eval [regsub -all {\mport_clk\M} $crossings port_clk$port]
  }
}
set_propagated_clock [all_clocks]

# worst and total negative slack of each path group
note "$level $mode $corner, slack in ps"
note [format "%-6s %-22s %10s %12s %10s" check group wns tns failing]
foreach side { max min } check { setup hold } {
  foreach group [sta::path_group_names] {
    if { $group eq "unconstrained" } {
      continue
    }
    set worst [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1 -endpoint_path_count 1]
    if { [llength $worst] == 0 } {
      continue
    }
    set wns [sta::time_sta_ui [[lindex $worst 0] slack]]
    set tns 0.0
    set failing [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 10000000 \
      -endpoint_path_count 1 -slack_max 0]
    foreach end $failing {
      set tns [expr { $tns + [sta::time_sta_ui [$end slack]] }]
    }
    note [format "%-6s %-22s %10.1f %12.1f %10d" $check $group $wns $tns [llength $failing]]
    if { $wns < 0 } {
      set failed 1
    }
  }
}

# worst paths
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
  -fields { slew capacitance fanout } -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
  -fields { slew capacitance fanout } -digits 1 > $out/hold.rpt

# hold of the paths that start and end at registers of one partition
set registers {}
foreach cell [all_registers -cells] {
  set owner ""
  regexp {^(u_port[0-3])/} [get_full_name $cell] -> owner
  dict lappend registers $owner $cell
}
close [open $out/internal_hold.rpt w]
if { $level eq "kamakura_bds" } {
  set own [string trim [read_text $::env(FLAT_PORT_HOLD)]]
  note [format "hold inside the partitions: %.1f ps in the partition's own run" $own]
  set owners [lmap port $ports { string cat u_port $port }]
} else {
  set owners [list ""]
}
foreach owner $owners {
  set cells [dict get $registers $owner]
  set worst [find_timing_paths -path_delay min -from $cells -to $cells -group_path_count 1 -endpoint_path_count 1]
  if { [llength $worst] == 0 } {
    note "no register to register path in [expr { $owner eq {} ? $level : $owner }]"
    set failed 1
    continue
  }
  set slack [sta::time_sta_ui [[lindex $worst 0] slack]]
  report_checks -path_delay min -from $cells -to $cells -format full_clock_expanded -fields { slew capacitance fanout } \
    -digits 1 >> $out/internal_hold.rpt
  if { $level eq "kamakura_bds" } {
    note [format "hold inside %s: %.1f ps flat, %+.1f ps against the partition's own run" $owner $slack \
      [expr { round(10 * ($slack - $own)) / 10.0 }]]
  } else {
    set file [open $out/internal_hold.txt w]
    puts $file $slack
    close $file
    note [format "hold inside %s: %.1f ps" $level $slack]
  }
  if { $slack < 0 } {
    set failed 1
  }
}

close $summary

# the partition's own session only gives the reference, so only the flat one fails on slack
if { $level eq "kamakura_bds" } {
  exit $failed
}
