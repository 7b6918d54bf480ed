set corners { SS FF }
set window 40.0
set spread_limit 120.0

proc input { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    error "$name is not set"
  }
  foreach file $::env($name) {
    if { ![file readable $file] } { error "$name names $file, which cannot be read" }
  }
  return $::env($name)
}

proc ps { seconds } {
  return [expr { $seconds * 1e12 }]
}

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# one corner per session, since generated clocks' latencies mix when two corners share one
if { [info exists ::env(LANE_CORNER)] } {
  set corner $::env(LANE_CORNER)
  if { [catch {
    suppress_msg 1212
    foreach lib [concat [input CELL_LIBS_$corner] [input RAM_LIBS] [input PORT_LIB_$corner]] {
      read_liberty $lib
    }
    read_verilog [input TOP_NETLIST]
    link_design kamakura_bds
    read_spef [input TOP_SPEF_$corner]
    report_parasitic_annotation

    set ::clock_tree_built 1
    read_sdc [input TOP_SDC]
    set_propagated_clock [all_clocks]

    # the offsets are taken from the checks of the lane exception without uncertainty,
    # so that slack and output delay alone separate a bit from its lane clock
    unset_clock_uncertainty -setup -hold [all_clocks]

    set rows [open $report_dir/lane_table_$corner.tsv w]
    foreach port { 0 1 2 3 } {
      foreach lane { 0 1 2 3 } {
        set lane_ports [get_ports "port${port}_lane${lane}_data* port${port}_lane${lane}_marker"]
        set ends [find_timing_paths -to $lane_ports -path_delay min_max -unique_edges_to_endpoint \
          -endpoint_path_count 2 -group_path_count 1000]
        set earliest 1e9
        set latest -1e9
        set clock_early 1e9
        set clock_late -1e9
        set early_bit none
        set late_bit none
        foreach end $ends {
          set bit [get_full_name [$end pin]]
          set clock [ps [$end target_clk_delay]]
          # the required time is the lane clock with its common path credit, less the margin at setup
          # and plus it at hold
          if { [$end min_max] eq "max" } {
            set offset [ps [expr { -[$end slack] - [$end margin] }]]
            set clock_early [expr { min($clock_early, $clock) }]
            if { $offset > $latest } { set latest $offset; set late_bit $bit }
          } else {
            set offset [ps [expr { [$end slack] + [$end margin] }]]
            set clock_late [expr { max($clock_late, $clock) }]
            if { $offset < $earliest } { set earliest $offset; set early_bit $bit }
          }
        }
        puts $rows [join [list $corner $port $lane [llength $lane_ports] [llength $ends] \
          $earliest $early_bit $latest $late_bit $clock_early $clock_late] \t]
      }
    }
    close $rows
  } message] } {
    puts "lane table, $corner: $message"
    exit 1
  }
  exit 0
}

# corner sessions
set failed {}
foreach corner $corners {
  set ::env(LANE_CORNER) $corner
  file delete $report_dir/lane_table_$corner.tsv
  set log $report_dir/lane_table_$corner.log
  if { [catch { exec [info nameofexecutable] -no_init -no_splash -threads 1 -exit [info script] >& $log }] } {
    lappend failed $corner
    puts "lane table: the $corner session failed, see $log"
    puts [exec tail -5 $log]
  }
}
unset ::env(LANE_CORNER)
if { [llength $failed] } { exit 1 }

# lane rows, then the spread of each port's lane clocks
set misses 0
set table [open $report_dir/lane_table.txt w]
puts $table "Offsets of the data and marker bits from the rising edge of their lane clock at the pins, in ps."
puts $table "Derates as in the constraints, common path credit to the lane leaf, window -$window to +$window ps.\n"
puts $table [format "%-6s %-5s %-5s %10s %10s  %-7s  %-26s %-26s" \
  corner port lane "min" "max" result "earliest bit" "latest bit"]
set clocks {}
foreach corner $corners {
  set rows [open $report_dir/lane_table_$corner.tsv]
  while { [gets $rows line] >= 0 } {
    lassign [split $line \t] corner port lane bits ends earliest early_bit latest late_bit clock_early clock_late
    set result pass
    if { $bits != 17 || $ends != 4 * $bits || $earliest < -$window || $latest > $window } {
      set result miss
      incr misses
    }
    if { $ends != 4 * $bits } { set result "miss, $ends of [expr { 4 * $bits }] checks timed" }
    puts $table [format "%-6s %-5s %-5s %10.1f %10.1f  %-7s  %-26s %-26s" \
      $corner $port $lane $earliest $latest $result $early_bit $late_bit]
    dict lappend clocks "$corner $port" [list $clock_early $clock_late]
  }
  close $rows
}

# early and late arrivals are compared apart, so the spread holds no derate between lanes
puts $table "\nSpread of the four lane clocks of each port at the pins, latest minus earliest arrival, in ps.\n"
puts $table [format "%-6s %-5s %10s %10s %10s  %s" corner port "early" "late" spread result]
dict for {key arrivals} $clocks {
  lassign $key corner port
  set early [lmap arrival $arrivals { lindex $arrival 0 }]
  set late [lmap arrival $arrivals { lindex $arrival 1 }]
  set early_spread [expr { [tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early] }]
  set late_spread [expr { [tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late] }]
  set spread [expr { max($early_spread, $late_spread) }]
  set result pass
  if { [llength $arrivals] != 4 || $spread > $spread_limit } {
    set result miss
    incr misses
  }
  puts $table [format "%-6s %-5s %10.1f %10.1f %10.1f  %s" $corner $port $early_spread $late_spread $spread $result]
}
puts $table "\nSpread limit $spread_limit ps."
close $table

puts [exec cat $report_dir/lane_table.txt]
if { $misses } {
  puts "lane table: $misses misses, see $report_dir/lane_table.txt"
  exit 1
}
puts "lane table: every lane within -$window to +$window ps and every port's spread within $spread_limit ps"
exit 0
