set reset_pins { core_rst_n port_rst_n }
set synchronizer u_fifo_rd_reset

# endpoint groups by register name; the first that matches takes the endpoint, and every register
# of a group with a count must be reached
set groups {
  "lane word" {^u_lane\.lane_word\[\d+\]}
  "read pointer" {^u_fifo\.rd_ptr\[\d+\]}
  "Gray read pointer" {^u_fifo\.rd_gray\[\d+\]}
  "other" {}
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

proc ps { seconds } {
  return [expr { $seconds * 1e12 }]
}

proc group_of { name } {
  foreach { group pattern } $::groups {
    if { $pattern eq "" || [regexp $pattern $name] } {
      return $group
    }
  }
}

set out $::env(CLEAR_ARC_OUT)
file mkdir $out

# one corner per session, as sign-off times them
if { [info exists ::env(CLEAR_ARC_CORNER)] } {
  set corner $::env(CLEAR_ARC_CORNER)
  if { [catch {
    suppress_msg 1212 1010
    foreach lib [input CLEAR_ARC_LIBS_$corner] {
      read_liberty $lib
    }
    read_verilog [input CLEAR_ARC_NETLIST]
    link_design bds_port
    set ::env(CLEAR_ARC_SPEF_$corner) [string map [list CORNER $corner] $::env(CLEAR_ARC_SPEF)]
    read_spef [input CLEAR_ARC_SPEF_$corner]
    report_parasitic_annotation

    set ::clock_tree_built 1
    read_sdc [input CLEAR_ARC_SDC]
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1

    # the timer leaves preset and clear arcs out of every path unless asked; the fault case leaves
    # them out to show that the check then finds no path
    set sta_preset_clear_arcs_enabled $::env(CLEAR_ARC_TRACED)

    set clear_pins [get_pins -quiet $synchronizer.stage*/RESETN]
    set outputs [get_pins -quiet $synchronizer.stage*/QN]
    if { [llength $clear_pins] == 0 || [llength $outputs] == 0 } {
      error "no clear pin or output of $synchronizer.stage*"
    }

    # registers of each group, for the count that must be reached
    set registers {}
    foreach cell [all_registers -cells] {
      dict lappend registers [group_of [get_full_name $cell]] [get_full_name $cell]
    }

    set rows [open $out/clear_arc_$corner.tsv w]
    set period [ps [[lindex [get_clocks core_clk] 0] period]]
    puts $rows [join [list period $corner $period] \t]
    foreach { group pattern } $groups {
      set count [expr { [dict exists $registers $group] ? [llength [dict get $registers $group]] : 0 }]
      puts $rows [join [list registers $corner $group $count] \t]
    }
    foreach pin $reset_pins {
      set ends [find_timing_paths -from [get_ports $pin] -through $clear_pins -through $outputs -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1]
      foreach end $ends {
        set bound [ps [expr { [$end data_required_time] + [$end margin] }]]
        puts $rows [join [list path $corner $pin [get_full_name [[$end pin] instance]] [get_full_name [$end pin]] \
          [$end check_role] [$end is_path_delay] [ps [$end data_arrival_time]] [ps [$end slack]] $bound] \t]
      }
      report_checks -from [get_ports $pin] -through $clear_pins -through $outputs -path_delay max \
        -format full_clock_expanded -fields { slew capacitance fanout } -digits 1 > $out/clear_arc_${corner}_$pin.rpt
    }
    puts $rows end
    close $rows
  } message] } {
    puts "clear arc, $corner: $message"
    exit 1
  }
  exit 0
}

# corner sessions side by side, one thread each
set corners $::env(CLEAR_ARC_CORNERS)
set ::env(CLEAR_ARC_TRACED) [expr { [info exists ::env(CLEAR_ARC_TRACED)] ? $::env(CLEAR_ARC_TRACED) : 1 }]
set failed {}
set sessions {}
foreach corner $corners {
  set ::env(CLEAR_ARC_CORNER) $corner
  file delete $out/clear_arc_$corner.tsv
  set log $out/clear_arc_$corner.log
  dict set sessions $corner [open [list | [info nameofexecutable] -no_init -no_splash -threads 1 -exit [info script] >& $log] w]
}
unset ::env(CLEAR_ARC_CORNER)
dict for { corner session } $sessions {
  if { [catch { close $session } message] } {
    lappend failed $corner
    puts "clear arc: the $corner session failed ($message), see $out/clear_arc_$corner.log"
    puts [exec tail -5 $out/clear_arc_$corner.log]
  }
}
if { [llength $failed] } { exit 1 }

# rows of each corner
set misses {}
set periods {}
set counts {}
set reached {}
set latest {}
set least {}
foreach corner $corners {
  set file $out/clear_arc_$corner.tsv
  if { ![file readable $file] } {
    lappend misses "$corner: no rows written"
    continue
  }
  set rows [open $file]
  set ended 0
  while { [gets $rows line] >= 0 } {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      period {
        if { [llength $fields] != 3 || ![string is double -strict [lindex $fields 2]] } {
          lappend misses "$corner: unparsed line '$line'"
          continue
        }
        dict set periods $corner [lindex $fields 2]
      }
      registers {
        if { [llength $fields] != 4 || ![string is integer -strict [lindex $fields 3]] } {
          lappend misses "$corner: unparsed line '$line'"
          continue
        }
        dict set counts $corner [lindex $fields 2] [lindex $fields 3]
      }
      path {
        lassign $fields kind row_corner pin cell endpoint role delay arrival slack bound
        if { [llength $fields] != 10 || $row_corner ne $corner || $pin ni $reset_pins
             || ![string is boolean -strict $delay] || ![string is double -strict $arrival]
             || ![string is double -strict $slack] || ![string is double -strict $bound] } {
          lappend misses "$corner: unparsed line '$line'"
          continue
        }
        set key [list $corner $pin [group_of $cell]]
        dict lappend reached $key $cell
        if { ![dict exists $latest $key] || $arrival > [lindex [dict get $latest $key] 0] } {
          dict set latest $key [list $arrival $cell]
        }
        if { ![dict exists $least $key] || $slack < [lindex [dict get $least $key] 0] } {
          dict set least $key [list $slack $cell]
        }
        if { !$delay || $role ne "setup" } {
          lappend misses "$corner: $endpoint from $pin is a $role check, not the reset pins' maximum delay"
        }
        if { [dict exists $periods $corner] && abs($bound - [dict get $periods $corner]) > 0.05 } {
          lappend misses [format "%s: %s from %s is bounded by %.1f ps, not one core_clk period" \
            $corner $endpoint $pin $bound]
        }
      }
      end {
        set ended 1
      }
      default {
        lappend misses "$corner: unparsed line '$line'"
      }
    }
  }
  close $rows
  if { !$ended } {
    lappend misses "$corner: the rows end early"
  }
  if { ![dict exists $periods $corner] } {
    lappend misses "$corner: no core_clk period"
  }
}

# latest arrival and least slack of each reset pin and group
set table [open $out/clear_arc.txt w]
set bounds [lsort -unique [lmap period [dict values $periods] { format %.1f $period }]]
puts $table "Latest arrival and least slack of each reset pin through the clear arc of $synchronizer, by endpoint group, in ps."
puts $table "Clear arcs traced: [expr { $::env(CLEAR_ARC_TRACED) ? "yes" : "no" }]. Bound: the maximum delay that\
  $::env(CLEAR_ARC_SDC) sets from [join $reset_pins { and }], one core_clk period ([join $bounds {, }] ps)."
puts $table "Layout: $::env(CLEAR_ARC_NETLIST) with $::env(CLEAR_ARC_SPEF), CORNER in [join $corners {, }].\n"
puts $table [format "%-6s %-11s %-19s %9s %9s %8s  %-7s %s" \
  corner pin group reached arrival slack result "latest endpoint"]
foreach corner $corners {
  foreach pin $reset_pins {
    foreach { group pattern } $groups {
      set key [list $corner $pin $group]
      set total [expr { [dict exists $counts $corner $group] ? [dict get $counts $corner $group] : 0 }]
      set cells [expr { [dict exists $reached $key] ? [lsort -unique [dict get $reached $key]] : {} }]
      if { $group eq "other" } {
        if { [llength $cells] == 0 } {
          continue
        }
        set total [llength $cells]
      }
      set result pass
      if { $total == 0 || [llength $cells] != $total } {
        set result miss
        lappend misses "$corner: $pin reaches [llength $cells] of $total $group registers"
      }
      if { [dict exists $latest $key] } {
        lassign [dict get $latest $key] arrival cell
        lassign [dict get $least $key] slack slack_cell
        if { $slack < 0 } {
          set result miss
          lappend misses [format "%s: %s from %s misses the bound by %.1f ps" $corner $slack_cell $pin [expr { -$slack }]]
        }
        puts $table [format "%-6s %-11s %-19s %4d of %-2d %9.1f %8.1f  %-7s %s" \
          $corner $pin $group [llength $cells] $total $arrival $slack $result $cell]
      } else {
        puts $table [format "%-6s %-11s %-19s %4d of %-2d %9s %8s  %-7s %s" \
          $corner $pin $group 0 $total - - $result "no path"]
      }
    }
  }
}
close $table

puts [exec cat $out/clear_arc.txt]
if { [llength $misses] } {
  foreach miss [lrange $misses 0 19] {
    puts "clear arc: $miss"
  }
  puts "clear arc: [llength $misses] misses, see $out/clear_arc.txt"
  exit 1
}
puts "clear arc: every reset path through the clear arc within [join $bounds {, }] ps at [join $corners { and }]"
exit 0
