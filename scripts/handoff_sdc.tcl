set misses 0

proc miss { message } {
  puts "constraints: $message"
  incr ::misses
}

# commands of SDC 2.1 that the hand-off may hold, and the object queries that may stand in them
set sdc_commands {
  current_design set_units create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_propagated_clock set_clock_groups set_sense set_input_delay set_output_delay set_load set_driving_cell
  set_input_transition set_case_analysis set_timing_derate set_multicycle_path set_false_path set_max_delay
  set_min_delay set_disable_timing set_max_transition set_max_capacitance set_max_fanout
}
# the timer's own command for the divider's clock mux, kept in the netlist's file only
set netlist_commands { set_disable_inferred_clock_gating }
set queries { get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks }
set inner_queries { get_pins get_cells get_nets get_lib_cells }

proc excerpt { command } {
  return [string range [regsub -all {\s+} $command " "] 0 100]
}

proc commands { text } {
  set found {}
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if { [info complete $command] && ![string match {*\\} $line] } {
      set command [string trim $command]
      if { $command ne "" && ![string match "#*" $command] } {
        lappend found $command
      }
      set command ""
    }
  }
  return $found
}

# the first word of each bracketed command, and whether a variable, a second command on the line or an
# unclosed bracket stands outside braces
proc scan_command { command } {
  set depth 0
  set nested {}
  set findings {}
  set length [string length $command]
  for { set index 0 } { $index < $length } { incr index } {
    set char [string index $command $index]
    if { $char eq "\\" } {
      incr index
      continue
    }
    if { $char eq "\{" } {
      incr depth
    } elseif { $char eq "\}" } {
      incr depth -1
    } elseif { $depth == 0 && $char eq "\$" } {
      lappend findings "a variable"
    } elseif { $depth == 0 && $char eq ";" } {
      lappend findings "a second command"
    } elseif { $depth == 0 && $char eq "\[" } {
      regexp {^\s*(\S+)} [string range $command [expr { $index + 1 }] end] -> word
      lappend nested $word
    }
  }
  return [list $nested [lsort -unique $findings]]
}

foreach mode $::env(MODES) {
  foreach kind { netlist model } {
    set name [expr { $kind eq "netlist" ? "kamakura_bds_$mode.sdc" : "kamakura_bds_${mode}_model.sdc" }]
    set path [file join $::env(HANDOFF_DIR) $name]
    if { ![file readable $path] } {
      miss "no readable $path"
      continue
    }
    set file [open $path]
    set text [read $file]
    close $file
    set commands [commands $text]
    if { ![llength $commands] } {
      miss "$name holds no command"
      continue
    }
    set allowed [expr { $kind eq "netlist" ? [concat $sdc_commands $netlist_commands] : $sdc_commands }]

    # plain SDC: every command and every query is one of the lists, with no Tcl around them
    foreach command $commands {
      set word [lindex [split $command] 0]
      lassign [scan_command $command] nested findings
      if { $word ni $allowed } {
        miss "$name holds the command $word, which is no SDC of the hand-off: [excerpt $command]"
      }
      foreach finding $findings {
        miss "$name holds $finding outside braces: [excerpt $command]"
      }
      foreach query $nested {
        if { $query ni $queries } {
          miss "$name runs $query inside a command: [excerpt $command]"
        } elseif { $kind eq "model" && $query in $inner_queries } {
          miss "$name names an object inside the block: [excerpt $command]"
        }
      }
      if { $kind eq "model" && [regexp -- {-reference_pin|-lib_cell} $command] } {
        miss "$name names an object inside the block: [excerpt $command]"
      }
      if { [regexp {(^|\s)(/|~/)[A-Za-z_.]} $command] } {
        miss "$name names a file: [excerpt $command]"
      }
    }

    # clocks, masters and uncertainty
    set clocks {}
    set generated 0
    foreach command $commands {
      regsub -all {\\\n\s*} $command " " command
      if { [regexp {^create_clock .*-name (\S+) .*-period (\S+) .*(\[get_ports \{[^\}]+\}\])$} $command -> clock period source] } {
        dict set clocks $clock {}
      } elseif { [string match "create_clock *" $command] } {
        miss "$name has a clock without a name, period or source port: $command"
      }
      if { [string match "create_generated_clock *" $command] } {
        if { [regexp {^create_generated_clock -name (\S+) } $command -> clock] && [string match "* -master_clock *" $command]
             && [string match "* -source *" $command] && [regexp {\[get_(ports|pins) \{[^\}]+\}\]$} $command] } {
          dict set clocks $clock {}
          incr generated
        } else {
          miss "$name has a generated clock without name, master, source or target: $command"
        }
      }
      if { [regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $command -> side value clock] } {
        dict set clocks $clock $side $value
      }
    }
    dict for {clock sides} $clocks {
      foreach side { setup hold } {
        if { ![dict exists $sides $side] } {
          miss "$name: clock $clock has no $side uncertainty"
        }
      }
    }
    if { $kind eq "model" && $mode eq "func" && ![dict exists $clocks cfg_clk_out] } {
      miss "$name defines no cfg_clk_out"
    }
    puts "read $path: [llength $commands] commands, [dict size $clocks] clocks ($generated generated), each with its source and uncertainty"
  }
}

if { $misses } {
  puts "constraints: $misses misses"
  exit 1
}
puts "constraints: every file plain SDC, the model's on the block's ports alone"
