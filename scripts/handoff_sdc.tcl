set misses 0

proc miss { message } {
  puts "constraints: $message"
  incr ::misses
}

proc commands { text } {
  set found {}
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if { [info complete $command] && ![string match {*\\} $line] } {
      set command [string trim $command]
      if { [regexp {^if \{ \$block_netlist \} \{\n(.*)\}$} $command -> body] } {
        lappend found {*}[commands $body]
      } elseif { $command ne "" && ![string match "#*" $command] } {
        lappend found $command
      }
      set command ""
    }
  }
  return $found
}

foreach mode $::env(MODES) {
  set path [file join $::env(HANDOFF_DIR) kamakura_bds_$mode.sdc]
  if { ![file readable $path] } {
    miss "no readable $path"
    continue
  }

  # commands, guards opened
  set file [open $path]
  set commands [commands [read $file]]
  close $file

  # nothing outside the file
  foreach command $commands {
    if { [regexp {(^|[\s;\[])(source|package|load|exec|open)\s} $command]
         || [regexp {(^|[\s\{"'])(/|~/)[A-Za-z_.]} $command]
         || [regexp {env\(|at_mean_arrival|mean_clock_arrival} $command] } {
      miss "$mode reaches outside its own file: [string range $command 0 120]"
    }
  }

  # clocks, masters and uncertainty
  set clocks {}
  set generated 0
  foreach command $commands {
    regsub -all {\\\n\s*} $command " " command
    if { [regexp {^create_clock .*-name (\S+) .*-period (\S+) .*(\[get_ports \{[^\}]+\}\])$} $command -> name period source] } {
      dict set clocks $name {}
    } elseif { [string match "create_clock *" $command] } {
      miss "$mode has a clock without a name, period or source port: $command"
    }
    if { [string match "create_generated_clock *" $command] } {
      if { [regexp {^create_generated_clock .*-name (\S+) } $command -> name] && [string match "* -master_clock *" $command]
           && [string match "* -source *" $command] && [regexp {\[get_(ports|pins) \{[^\}]+\}\]$} $command] } {
        dict set clocks $name {}
        incr generated
      } else {
        miss "$mode has a generated clock without name, master, source or target: $command"
      }
    }
    if { [regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $command -> side value name] } {
      dict set clocks $name $side $value
    }
  }
  dict for {name sides} $clocks {
    foreach side { setup hold } {
      if { ![dict exists $sides $side] } {
        miss "$mode: clock $name has no $side uncertainty"
      }
    }
  }
  puts "read $path: [llength $commands] commands, [dict size $clocks] clocks ($generated generated), each with its source and uncertainty"
}

if { $misses } {
  puts "constraints: $misses misses"
  exit 1
}
puts "constraints: every mode self-contained"
