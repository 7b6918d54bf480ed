set synchronizers { core_rst_n u_core_reset cfg_rst_n u_cfg_reset }

# latest arrival at each output pin from each reset that gates it, in ps: one period of the clock that
# samples the pin less its output delay. The constraints give the same as their required time for
# s_axis_tready and from cfg_rst_n. From core_rst_n to the AXI4-Lite outputs they give one core_clk
# period less 890 ps, because sign-off takes an exception only where its timer finds a path and it
# traces no clear arc, so the required time there must be that and the bound is the cfg_clk period's
set bounds {
  s_axis_tready  { core_rst_n 488.9 }
  s_axil_awready { core_rst_n 887.8 cfg_rst_n 887.8 }
  s_axil_wready  { core_rst_n 887.8 cfg_rst_n 887.8 }
  s_axil_arready { core_rst_n 887.8 cfg_rst_n 887.8 }
  s_axil_bvalid  { core_rst_n 887.8 cfg_rst_n 887.8 }
  s_axil_rvalid  { core_rst_n 887.8 cfg_rst_n 887.8 }
}
set constrained {
  s_axis_tready  { core_rst_n 488.9 }
  s_axil_awready { core_rst_n -1.1 cfg_rst_n 887.8 }
  s_axil_wready  { core_rst_n -1.1 cfg_rst_n 887.8 }
  s_axil_arready { core_rst_n -1.1 cfg_rst_n 887.8 }
  s_axil_bvalid  { core_rst_n -1.1 cfg_rst_n 887.8 }
  s_axil_rvalid  { core_rst_n -1.1 cfg_rst_n 887.8 }
}
set tolerance 0.05

# from release 1.5 the core reset's term of the AXI4-Lite outputs falls with the divider's reset, just
# after the divider's last cfg_clk edge, which is a timed path. The assertion of core_rst_n then has no
# bound at those outputs, and its paths there are listed only
set axil_outputs { s_axil_awready s_axil_wready s_axil_arready s_axil_bvalid s_axil_rvalid }
set unbounded {}
if { [info exists ::env(HANDSHAKE_ARC_AXIL_CORE)] && !$::env(HANDSHAKE_ARC_AXIL_CORE) } {
  foreach output $axil_outputs {
    dict unset bounds $output core_rst_n
    dict unset constrained $output core_rst_n
    dict set unbounded $output core_rst_n
  }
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

proc gated_by { pin } {
  set outputs {}
  dict for { output gates } $::bounds {
    if { [dict exists $gates $pin] } {
      lappend outputs $output
    }
  }
  return $outputs
}

set out $::env(HANDSHAKE_ARC_OUT)
file mkdir $out

# one corner per session, as sign-off times them
if { [info exists ::env(HANDSHAKE_ARC_CORNER)] } {
  set corner $::env(HANDSHAKE_ARC_CORNER)
  if { [catch {
    suppress_msg 1212 1010
    foreach lib [input HANDSHAKE_ARC_LIBS_$corner] {
      read_liberty $lib
    }
    read_verilog [input HANDSHAKE_ARC_NETLIST]
    link_design kamakura_bds
    set ::env(HANDSHAKE_ARC_SPEF_$corner) [string map [list CORNER $corner] $::env(HANDSHAKE_ARC_SPEF)]
    read_spef [input HANDSHAKE_ARC_SPEF_$corner]
    report_parasitic_annotation

    set ::clock_tree_built 1
    read_sdc [input HANDSHAKE_ARC_SDC]
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1

    # the timer leaves preset and clear arcs out of every path unless asked; the fault case leaves
    # them out to show that the check then finds no path
    set sta_preset_clear_arcs_enabled $::env(HANDSHAKE_ARC_TRACED)

    set ports [get_ports [dict keys $bounds]]
    if { [llength $ports] != [dict size $bounds] } {
      error "[llength $ports] of the [dict size $bounds] handshake outputs are in the netlist"
    }

    set rows [open $out/clear_arc_$corner.tsv w]
    foreach { pin synchronizer } $synchronizers {
      set clear_pins [get_pins -quiet $synchronizer.stage*/RESETN]
      set flop_outputs [get_pins -quiet $synchronizer.stage*/QN]
      if { [llength $clear_pins] == 0 || [llength $flop_outputs] == 0 } {
        error "no clear pin or output of $synchronizer.stage*"
      }
      set ends [find_timing_paths -from [get_ports $pin] -through $clear_pins -through $flop_outputs -to $ports \
        -path_delay max -group_path_count 100 -endpoint_path_count 1]
      foreach end $ends {
        puts $rows [join [list path $corner $pin [get_full_name [$end pin]] [$end check_role] [$end is_path_delay] \
          [ps [$end data_arrival_time]] [ps [$end data_required_time]] [ps [$end margin]] [ps [$end slack]]] \t]
      }
      report_checks -from [get_ports $pin] -through $clear_pins -through $flop_outputs -to $ports -path_delay max \
        -group_path_count 100 -endpoint_path_count 1 -format full_clock_expanded \
        -fields { slew capacitance fanout } -digits 1 > $out/clear_arc_${corner}_$pin.rpt
    }
    puts $rows end
    close $rows
  } message] } {
    puts "handshake clear arc, $corner: $message"
    exit 1
  }
  exit 0
}

# corner sessions side by side, one thread each
set corners $::env(HANDSHAKE_ARC_CORNERS)
set ::env(HANDSHAKE_ARC_TRACED) [expr { [info exists ::env(HANDSHAKE_ARC_TRACED)] ? $::env(HANDSHAKE_ARC_TRACED) : 1 }]
set started [clock seconds]
set failed {}
set sessions {}
foreach corner $corners {
  set ::env(HANDSHAKE_ARC_CORNER) $corner
  file delete $out/clear_arc_$corner.tsv
  set log $out/clear_arc_$corner.log
  dict set sessions $corner [open [list | [info nameofexecutable] -no_init -no_splash -threads 1 -exit [info script] >& $log] w]
}
unset ::env(HANDSHAKE_ARC_CORNER)
dict for { corner session } $sessions {
  if { [catch { close $session } message] } {
    lappend failed $corner
    puts "handshake clear arc: the $corner session failed ($message), see $out/clear_arc_$corner.log"
    puts [exec tail -5 $out/clear_arc_$corner.log]
  }
}
if { [llength $failed] } {
  puts "handshake clear arc: FAIL"
  exit 1
}

# rows of each corner
set misses {}
set found {}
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
      path {
        lassign $fields kind row_corner pin output role delay arrival required margin slack
        if { [llength $fields] != 10 || $row_corner ne $corner || ![dict exists $synchronizers $pin]
             || ![dict exists $bounds $output] || ![string is boolean -strict $delay]
             || ![string is double -strict $arrival] || ![string is double -strict $required]
             || ![string is double -strict $margin] || ![string is double -strict $slack] } {
          lappend misses "$corner: unparsed line '$line'"
          continue
        }
        if { [dict exists $found $corner $pin $output] } {
          lappend misses "$corner: $output from $pin is reported twice"
          continue
        }
        dict set found $corner $pin $output [list $arrival $required $slack]
        if { [dict exists $unbounded $output] && [dict get $unbounded $output] eq $pin } {
          continue
        }
        if { ![dict exists $bounds $output $pin] } {
          lappend misses "$corner: $pin reaches $output, which it does not gate"
          continue
        }
        if { !$delay || $role ne "setup" } {
          lappend misses "$corner: $output from $pin is a $role check, not the reset's maximum delay"
        }
        set expected [dict get $bounds $output $pin]
        set given [dict get $constrained $output $pin]
        if { abs($required - $given) > $tolerance } {
          lappend misses [format "%s: %s from %s is constrained at %.1f ps, not %.1f ps" \
            $corner $output $pin $required $given]
        }
        set slack [expr { $expected - $arrival }]
        dict set found $corner $pin $output [list $arrival $required $slack]
        if { $slack < 0 } {
          lappend misses [format "%s: %s from %s misses the bound by %.1f ps" $corner $output $pin [expr { -$slack }]]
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
}

# every output from every reset that gates it
set table [open $out/clear_arc.txt w]
puts $table "Assertion of each reset through the clear arc of its synchronizer to the handshake outputs, in ps."
puts $table "Clear arcs traced: [expr { $::env(HANDSHAKE_ARC_TRACED) ? "yes" : "no" }].\
  Constraints: $::env(HANDSHAKE_ARC_SDC)."
puts $table "Layout: $::env(HANDSHAKE_ARC_NETLIST) with $::env(HANDSHAKE_ARC_SPEF), CORNER in [join $corners {, }].\n"
puts $table [format "%-6s %-11s %-15s %9s %9s %9s %8s  %s" corner pin output arrival required bound slack result]
foreach corner $corners {
  foreach { pin synchronizer } $synchronizers {
    set outputs [gated_by $pin]
    set missing {}
    foreach output $outputs {
      set expected [dict get $bounds $output $pin]
      if { ![dict exists $found $corner $pin $output] } {
        lappend missing $output
        puts $table [format "%-6s %-11s %-15s %9s %9s %9.1f %8s  %s" $corner $pin $output - - $expected - "no path"]
        continue
      }
      lassign [dict get $found $corner $pin $output] arrival required slack
      set given [dict get $constrained $output $pin]
      set result [expr { $slack >= 0 && abs($required - $given) <= $tolerance ? "pass" : "miss" }]
      puts $table [format "%-6s %-11s %-15s %9.1f %9.1f %9.1f %+8.1f  %s" \
        $corner $pin $output $arrival $required $expected $slack $result]
    }
    dict for { output unbounded_pin } $unbounded {
      if { $unbounded_pin ne $pin } {
        continue
      }
      if { [dict exists $found $corner $pin $output] } {
        lassign [dict get $found $corner $pin $output] arrival required slack
        puts $table [format "%-6s %-11s %-15s %9.1f %9.1f %9s %8s  %s" $corner $pin $output $arrival $required - - "not bounded"]
      } else {
        puts $table [format "%-6s %-11s %-15s %9s %9s %9s %8s  %s" $corner $pin $output - - - - "not bounded, no path"]
      }
    }
    if { [llength $missing] } {
      set reached [expr { [llength $outputs] - [llength $missing] }]
      set miss "$corner: $pin reaches $reached of [llength $outputs] outputs"
      if { $reached > 0 } {
        append miss ", not [join $missing {, }]"
      }
      lappend misses $miss
    }
  }
}
close $table

puts [exec cat $out/clear_arc.txt]
puts "handshake clear arc: [join $corners { and }] in [expr { [clock seconds] - $started }] s"
if { [llength $misses] } {
  foreach miss $misses {
    puts "handshake clear arc: $miss"
  }
  puts "handshake clear arc: FAIL, [llength $misses] misses, see $out/clear_arc.txt"
  exit 1
}
puts "handshake clear arc: PASS"
exit 0
