set corners { SS FF }
set levels { bds_port kamakura_bds }

# limits of the clock trees in ps, by clock, level and figure
set limits {
  {core_clk partition insertion} 200
  {core_clk partition skew} 40
  {core_clk top pins} 395
  {core_clk top insertion} 595
  {core_clk top skew} 60
  {core_clk total insertion} 595
  {core_clk total skew} 100
  {cfg_clk top insertion} 420
  {port_clk partition insertion} 120
  {port_clk partition skew} 30
  {port_clk top pins} 230
  {port_clk top insertion} 350
  {port_clk top skew} 50
  {port_clk total insertion} 350
  {port_clk total skew} 80
}

proc input { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    error "$name is not set"
  }
  foreach file $::env($name) {
    if { ![file readable $file] } { error "$name names $file, which cannot be read" }
  }
  return $::env($name)
}

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# {clock {min max}} of the clocks' rising source edge at a pin, in ps
proc clock_arrivals { pin } {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition { rise fall } {
    foreach side { min max } {
      set paths [$vertex path_iterator $transition $side]
      while { [$paths has_next] } {
        set path [$paths next]
        if { ![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock] } {
          continue
        }
        set time [expr { ([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12 }]
        if { ![dict exists $found $clock] } {
          dict set found $clock [list $time $time]
        }
        lassign [dict get $found $clock] earliest latest
        if { $side eq "min" } { set earliest [expr { min($earliest, $time) }] }
        if { $side eq "max" } { set latest [expr { max($latest, $time) }] }
        dict set found $clock [list $earliest $latest]
      }
      $paths finish
    }
  }
  return $found
}

# one level and corner per session, since generated clocks' latencies mix when two corners share one
if { [info exists ::env(CLOCK_SESSION)] } {
  lassign $::env(CLOCK_SESSION) level corner
  if { [catch {
    suppress_msg 1212
    if { $level eq "bds_port" } {
      set libs [concat [input CELL_LIBS_$corner] [input RAM_LIBS]]
      set prefix PORT
    } else {
      set libs [concat [input CELL_LIBS_$corner] [input RAM_LIBS] [input PORT_LIB_$corner]]
      set prefix TOP
    }
    foreach lib $libs {
      read_liberty $lib
    }
    read_verilog [input ${prefix}_NETLIST]
    link_design $level
    read_spef [input ${prefix}_SPEF_$corner]
    report_parasitic_annotation

    set ::clock_tree_built 1
    read_sdc [input ${prefix}_SDC]
    set_propagated_clock [all_clocks]
    unset_timing_derate
    report_worst_slack -max
    report_worst_slack -min

    # a register that makes a generated clock, such as the divider, belongs to that clock's tree
    set generators {}
    foreach clock [all_clocks] {
      if { [get_property $clock is_generated] } {
        foreach pin [get_fanin -to [get_property $clock sources] -startpoints_only] {
          dict set generators [get_full_name $pin] 1
        }
      }
    }

    # registers, memories, clock generators and partition pins are kept apart
    set groups {}
    foreach pin [all_registers -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if { [dict exists $generators [get_full_name $pin]] } {
        set group generators
      } elseif { [get_property $cell is_memory] } {
        set group memories
      } elseif { [get_property $cell ref_name] eq "bds_port" } {
        set group partition
      } else {
        set group registers
      }
      dict for {clock times} [clock_arrivals $pin] {
        lassign $times earliest latest
        set name [get_full_name $pin]
        set key [list $clock $group]
        if { $group eq "partition" } { lappend key $name }
        if { ![dict exists $groups $key] } {
          dict set groups $key [list 0 $earliest $name $latest $name]
        }
        lassign [dict get $groups $key] count first first_pin last last_pin
        if { $earliest < $first } { set first $earliest; set first_pin $name }
        if { $latest > $last } { set last $latest; set last_pin $name }
        dict set groups $key [list [incr count] $first $first_pin $last $last_pin]
      }
    }

    set rows [open $report_dir/clock_figures_${level}_$corner.tsv w]
    dict for {key figures} $groups {
      lassign $key clock group pin
      puts $rows [join [concat $level $corner $clock $group [list $pin] $figures] \t]
    }
    close $rows
  } message] } {
    puts "clock figures, $level $corner: $message"
    exit 1
  }
  exit 0
}

# level and corner sessions
set failed {}
foreach level $levels {
  foreach corner $corners {
    set ::env(CLOCK_SESSION) "$level $corner"
    file delete $report_dir/clock_figures_${level}_$corner.tsv
    set log $report_dir/clock_figures_${level}_$corner.log
    if { [catch { exec [info nameofexecutable] -no_init -no_splash -threads 1 -exit [info script] >& $log }] } {
      lappend failed "$level $corner"
      puts "clock figures: the $level $corner session failed, see $log"
      puts [exec tail -5 $log]
    }
  }
}
unset ::env(CLOCK_SESSION)
if { [llength $failed] } { exit 1 }

# figures by level, corner, clock and group: {count earliest earliest_pin latest latest_pin}
set figures {}
foreach level $levels {
  foreach corner $corners {
    set rows [open $report_dir/clock_figures_${level}_$corner.tsv]
    while { [gets $rows line] >= 0 } {
      lassign [split $line \t] level corner clock group pin count earliest earliest_pin latest latest_pin
      if { $group eq "partition" } {
        dict set figures $level $corner $clock partition $pin [list $count $earliest $earliest_pin $latest $latest_pin]
      } else {
        dict set figures $level $corner $clock $group [list $count $earliest $earliest_pin $latest $latest_pin]
      }
    }
    close $rows
  }
}

set misses 0
set lines {}
proc row { corner clock figure value limit_key {where ""} } {
  global limits misses lines
  if { $limit_key eq "" } {
    set limit -
    set result reported
  } elseif { $value eq "" } {
    set limit [dict get $limits $limit_key]
    set result "miss, not measured"
    incr misses
  } else {
    set limit [dict get $limits $limit_key]
    set result [expr { $value <= $limit ? "pass" : "miss" }]
    if { $result eq "miss" } { incr misses }
  }
  if { [string is double -strict $value] } { set value [format %.1f $value] }
  lappend lines [format "%-6s %-10s %-34s %14s %6s  %-8s %s" $corner $clock $figure $value $limit $result $where]
}

proc figure { level corner clock group } {
  if { ![dict exists $::figures $level $corner $clock $group] } { return {} }
  return [dict get $::figures $level $corner $clock $group]
}

foreach corner $corners {
  # the partition's own tree, from its clock ports to its registers
  foreach clock { core_clk port_clk } {
    set own [figure bds_port $corner $clock registers]
    if { [llength $own] } {
      lassign $own count own_earliest own_first own_latest own_last
      set own_skew [expr { $own_latest - $own_earliest }]
      row $corner $clock "partition insertion" $own_latest "$clock partition insertion" $own_last
      row $corner $clock "partition skew, $count registers" $own_skew "$clock partition skew" "earliest $own_first"
    } else {
      row $corner $clock "partition insertion" "" "$clock partition insertion"
    }
    set partition($clock) $own
    set memories [figure bds_port $corner $clock memories]
    if { [llength $memories] } {
      lassign $memories count earliest first latest last
      row $corner $clock "partition memory clock pins, $count" [format "%.1f to %.1f" $earliest $latest] "" $last
    }
  }

  # the top's trees, its partition pins taken with the partition's own range behind them
  foreach clock { core_clk cfg_clk port_clk0 port_clk1 port_clk2 port_clk3 } {
    set kind [regsub {[0-9]$} $clock ""]
    set own [figure kamakura_bds $corner $clock registers]
    if { ![llength $own] } {
      row $corner $clock "top insertion" "" "$kind top insertion"
      continue
    }
    lassign $own count top_earliest top_first top_latest top_last
    set total_earliest $top_earliest
    set total_first $top_first
    set total_latest $top_latest
    set sink_earliest $top_earliest
    set sink_first $top_first
    set sink_latest $top_latest
    row $corner $clock "top insertion, $count registers" $top_latest "$kind top insertion" $top_last

    if { $kind ne "cfg_clk" } {
      set pins [figure kamakura_bds $corner $clock partition]
      set expected [expr { $kind eq "core_clk" ? 4 : 1 }]
      if { [dict size $pins] != $expected || ![llength $partition($kind)] } {
        row $corner $clock "top to partition pins" "" "$kind top pins"
        continue
      }
      lassign $partition($kind) count own_earliest own_first own_latest own_last
      set pin_latest -1e9
      dict for {pin times} $pins {
        lassign $times count earliest first latest last
        if { $latest > $pin_latest } { set pin_latest $latest; set pin_last $pin }
        # a partition pin is a sink of the top's tree whose latency is the partition's insertion
        if { $earliest + $own_latest < $sink_earliest } {
          set sink_earliest [expr { $earliest + $own_latest }]
          set sink_first $pin
        }
        set sink_latest [expr { max($sink_latest, $latest + $own_latest) }]
        if { $earliest + $own_earliest < $total_earliest } {
          set total_earliest [expr { $earliest + $own_earliest }]
          set total_first "$pin, then $own_first"
        }
        set total_latest [expr { max($total_latest, $latest + $own_latest) }]
      }
      row $corner $clock "top to partition pins" $pin_latest "$kind top pins" $pin_last
      row $corner $clock "top skew, partition pins as sinks" [expr { $sink_latest - $sink_earliest }] "$kind top skew" \
        "earliest $sink_first"
      row $corner $clock "insertion through the partitions" $total_latest "$kind total insertion"
      row $corner $clock "skew through the partitions" [expr { $total_latest - $total_earliest }] "$kind total skew" \
        "earliest $total_first"
    } else {
      row $corner $clock "top skew" [expr { $top_latest - $top_earliest }] "" "earliest $top_first"
    }

    foreach group { memories generators } {
      set pins [figure kamakura_bds $corner $clock $group]
      if { [llength $pins] } {
        lassign $pins count earliest first latest last
        set label [dict get { memories "memory clock pins" generators "clock generator registers" } $group]
        row $corner $clock "$label, $count" \
          [format "%.1f to %.1f" $earliest $latest] "" $last
      }
    }
  }
}

set table [open $report_dir/clock_figures.txt w]
puts $table "Clock arrival of the rising edge at register clock pins, without derates, in ps."
puts $table "Insertion is the latest arrival and skew the latest minus the earliest. Memory clock pins and the"
puts $table "registers that make a generated clock are reported apart and lie outside the limits. Through the"
puts $table "partitions, the top's arrival at each partition pin is added to the partition's own earliest and"
puts $table "latest arrival at its registers.\n"
puts $table [format "%-6s %-10s %-34s %14s %6s  %-8s %s" corner clock figure ps limit result pin]
puts $table [join $lines \n]
close $table

puts [exec cat $report_dir/clock_figures.txt]
if { $misses } {
  puts "clock figures: $misses misses, see $report_dir/clock_figures.txt"
  exit 1
}
puts "clock figures: every tree within its limits"
exit 0
