# the constraints of one mode as the timer holds them on the routed layout, with the port budgets'
# reference pins resolved, so that the hand-off needs no script of this project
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

# commands that name objects inside the block, the clocks defined on them and the cell libraries
# stand under a guard, so that the file also reads on the block's timing model alone
set inner_clocks {}
set guarded {}
foreach command $commands {
  set inner [regexp {\[get_(pins|cells|nets|lib_cells) |-lib_cell } $command]
  foreach clock $inner_clocks {
    if { [string first "get_clocks {$clock}" $command] >= 0 || [regexp "^set_clock_\\S+ .* $clock\$" $command] } {
      set inner 1
    }
  }
  if { $inner && [regexp {^create_(?:generated_)?clock .*-name (\S+) } $command -> name] } {
    lappend inner_clocks $name
  }
  lappend guarded $inner
}
if { ![regexp {\[get_pins \{([^\}]+)/[^/\}]+\}\]} [join $commands \n] -> guard_cell] } {
  utl::error FLW 961 "no pin inside the block to test for its netlist"
}

regexp {_([^_]+)\.sdc$} $::env(MODE_SDC) -> mode
set file [open $::env(MODE_SDC_OUT) w]
puts $file "# $::env(DESIGN_NAME), mode $mode: constraints of the routed block as the timer holds them"
puts $file "# Commands that name cells, pins or libraries inside the block run only where its netlist is linked."
puts $file "# On the timing model alone they are skipped: [join $inner_clocks {, }], the port budgets taken at"
puts $file "# the block's own registers, the memories' derates and the port drivers."
puts $file "current_design $::env(DESIGN_NAME)"
puts $file "set block_netlist \[expr {\[llength \[get_cells -quiet {$guard_cell}\]\] > 0}\]"
set open 0
foreach command $commands inner $guarded {
  if { [string match "current_design *" $command] } {
    continue
  }
  if { $inner && !$open } {
    puts $file "if \{ \$block_netlist \} \{"
  } elseif { !$inner && $open } {
    puts $file "\}"
  }
  set open $inner
  puts $file $command
}
if { $open } {
  puts $file "\}"
}
close $file
