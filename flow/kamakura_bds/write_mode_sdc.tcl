# the constraints of one mode as the timer holds them on the routed layout, with the port budgets'
# reference pins resolved, written as plain SDC twice: whole for the netlist, and with the block's
# ports alone for the timing model
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
set ::env(FLOW_CONSTRAINTS) $::env(MODE_SDC)
read_sdc $::env(FLOW_DIR)/common/flow.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef
set written $::env(MODE_SDC_OUT).timer
write_sdc -no_timestamp $written

# commands as written, the timer's banner and library list dropped
set file [open $written]
set commands {}
set command ""
while { [gets $file line] >= 0 } {
  if { $command eq "" && ([string match "#*" $line] || [string trim $line] eq "") } {
    continue
  }
  append command $line \n
  if { [info complete $command] && ![string match {*\\} $line] } {
    lappend commands [string trimright $command]
    set command ""
  }
}
close $file
file delete $written

# a list of ports as one query, since a plain reader may take no list command
set commands [lmap command $commands {
  while { [regexp {\[list((?:\s*\\?\s*\[get_ports \{[^\}]+\}\])+)\s*\]} $command list ports] } {
    set names [regexp -all -inline {\{[^\}]+\}} $ports]
    set query "\[get_ports \{[join [lmap name $names { string range $name 1 end-1 }]]\}\]"
    set command [string map [list $list $query] $command]
  }
  if { [string match {*\[list *} $command] } {
    utl::error FLW 964 "a list of other objects than ports: [string range $command 0 120]"
  }
  set command
}]

# the master of each generated clock that the timer wrote without one, from the clock on its source
set defined {}
foreach command $commands {
  if { [regexp {^create_(?:generated_)?clock .*-name (\S+) .*(\[get_(?:ports|pins) \{[^\}]+\}\])$} $command -> name object] } {
    dict lappend defined $object $name
  }
}
set commands [lmap command $commands {
  if { [string match "create_generated_clock *" $command] && ![string match "* -master_clock *" $command] } {
    if { ![regexp { -source (\[get_(?:ports|pins) \{[^\}]+\}\])} $command -> source]
         || ![dict exists $defined $source] || [llength [dict get $defined $source]] != 1 } {
      utl::error FLW 960 "no single master clock for: $command"
    }
    regsub { -source } $command " -master_clock \[get_clocks {[dict get $defined $source]}\] -source " command
  }
  set command
}]

# clocks defined inside the block, and those forwarded from them to a port
set inner_clocks {}
set forwarded {}
foreach command $commands {
  if { [regexp {^create_generated_clock -name (\S+) .*\[get_pins \{[^\}]+\}\]$} $command -> name] } {
    dict set inner_clocks $name $command
  }
}
foreach command $commands {
  if { [regexp {^create_generated_clock -name (\S+) -source \[get_pins \{[^\}]+\}\] -master_clock \[get_clocks \{([^\}]+)\}\] (.*\[get_ports \{[^\}]+\}\])$} \
          $command -> name master target]
       && [dict exists $inner_clocks $master] } {
    set definition [dict get $inner_clocks $master]
    if { ![regexp { -master_clock (\[get_clocks \{[^\}]+\}\])} $definition -> root_clock]
         || ![regexp { -source (\[get_ports \{[^\}]+\}\])} $definition -> root_port] } {
      utl::error FLW 965 "$master is not derived from a clock at a port: $definition"
    }
    if { [regexp { -divide_by (\d+) } $definition -> ratio] } {
      set target [string map {"-combinational " ""} $target]
    } elseif { [string match "* -combinational *" $definition] } {
      set ratio 1
    } else {
      utl::error FLW 966 "$master is neither divided nor combinational: $definition"
    }
    dict set forwarded $master [dict create name $name ratio $ratio root_clock $root_clock \
      definition "create_generated_clock -name $name -source $root_port -master_clock $root_clock -divide_by $ratio $target"]
  }
}

# For the model, a clock forwarded from a divided inner clock is derived from the inner clock's master at
# its port, and the budgets against the inner clock move to it. The model refers the inner clock's
# registers to the master's edges, so the inner clock's uncertainty goes onto the paths from the forwarded
# clock, and the division needs multicycles. Behind a clock that only passes the mux, the forwarded clock
# has no arc in the model, which is written in mode func, and stays out with its budgets.
set model_clocks [dict keys $inner_clocks]
set moved {}
dict for {master clock} $forwarded {
  if { [dict get $clock ratio] > 1 } {
    lappend moved $master
  } else {
    lappend model_clocks [dict get $clock name]
  }
}
set model_commands {}
foreach command $commands {
  set inner [regexp {\[get_(pins|cells|nets|lib_cells) |-lib_cell } $command]
  if { [regexp {^create_generated_clock -name \S+ -source \[get_pins \{[^\}]+\}\] -master_clock \[get_clocks \{([^\}]+)\}\] } \
          $command -> master] && $master in $moved } {
    set command [dict get $forwarded $master definition]
    set inner 0
  } elseif { [regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\] } $command -> direction master]
             && $master in $moved } {
    regsub { -reference_pin \[get_pins \{[^\}]+\}\]} $command "" command
    set name [dict get $forwarded $master name]
    set command [string map [list "\[get_clocks {$master}\]" "\[get_clocks {$name}\]"] $command]
    set inner 0
  } else {
    foreach clock $model_clocks {
      if { [string first "get_clocks {$clock}" $command] >= 0 || [regexp "^create_generated_clock -name $clock " $command]
           || [regexp "^set_clock_\\S+ .* $clock\$" $command] } {
        set inner 1
      }
    }
  }
  # The model refers the inner clock's registers to the master's edges, so an exception that names the
  # master would reach the inner clock's paths as well. A multicycle or false path stays out, which only
  # makes the model more pessimistic, and the division's multicycles below relate the clocks.
  foreach master $moved {
    set root_clock [dict get $forwarded $master root_clock]
    if { [string first $root_clock $command] < 0 } continue
    if { [regexp {^set_(multicycle_path|false_path) } $command] } {
      set inner 1
    } elseif { [regexp {^set_(max|min)_delay } $command] } {
      utl::error FLW 961 "a path delay on $root_clock, which the model also gives $master's paths: [string range $command 0 120]"
    }
  }
  if { !$inner } {
    lappend model_commands $command
  }
}
foreach master $moved {
  set name [dict get $forwarded $master name]
  set root_clock [dict get $forwarded $master root_clock]
  set ratio [dict get $forwarded $master ratio]
  foreach command $commands {
    if { [regexp "^set_clock_uncertainty -(setup|hold) (\\S+) $master\$" $command -> side value] } {
      lappend model_commands "set_clock_uncertainty -from \[get_clocks {$name}\] -to $root_clock -$side $value"
    }
  }
  lappend model_commands \
    "set_multicycle_path $ratio -setup -end -from \[get_clocks {$name}\] -to $root_clock" \
    "set_multicycle_path [expr { $ratio - 1 }] -hold -end -from \[get_clocks {$name}\] -to $root_clock" \
    "set_multicycle_path $ratio -setup -start -from $root_clock -to \[get_clocks {$name}\]" \
    "set_multicycle_path [expr { $ratio - 1 }] -hold -start -from $root_clock -to \[get_clocks {$name}\]"
}

regexp {_([^_]+)\.sdc$} $::env(MODE_SDC) -> mode
set file [open $::env(MODE_SDC_OUT) w]
puts $file "# $::env(DESIGN_NAME), mode $mode: constraints of the routed block as the timer holds them,"
puts $file "# for the netlist with its parasitics"
foreach command $commands {
  puts $file $command
}
close $file

set file [open $::env(MODE_SDC_MODEL_OUT) w]
puts $file "# $::env(DESIGN_NAME), mode $mode: constraints of the block's timing model, on its ports alone"
puts $file "# The budgets taken at the block's own registers, the drivers, the memories' derates and the"
puts $file "# clocks inside are left out."
dict for {master clock} $forwarded {
  if { $master in $moved } {
    regexp {\{([^\}]+)\}} [dict get $clock root_clock] -> root
    puts $file "# [dict get $clock name] is derived from $root at its port, and the budgets against $master move to it."
  } else {
    puts $file "# [dict get $clock name] passes no arc of the model, written in mode func, and stays out with $master's budgets."
  }
}
foreach command $model_commands {
  puts $file $command
}
close $file
