# any finding fails the run
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set mode $::env(CHECK_MODE)
set reports $::env(REPORTS_DIR)
set findings {}

# unmatched constraints
# each pattern of a query is looked up on its own, so one that matches nothing is seen beside others that match
set unmatched {}
foreach command { get_ports get_pins get_cells get_nets get_clocks } {
  rename ::$command ::checked_$command
  proc ::$command { args } [string map [list COMMAND $command] {
    set options {}
    set patterns {}
    while { [llength $args] } {
      set args [lassign $args word]
      if { $word in { -filter -of_objects -hsc } } {
        set args [lassign $args value]
        lappend options $word $value
      } elseif { [string match -* $word] } {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if { "-of_objects" ni $options && "-quiet" ni $options } {
      foreach pattern $patterns {
        if { [llength [::checked_COMMAND -quiet {*}$options $pattern]] == 0 } {
          lappend ::unmatched "COMMAND $pattern"
        }
      }
    }
    return [::checked_COMMAND -quiet {*}$options $patterns]
  }]
}

set ::env(FLOW_CONSTRAINTS) $::env(CHECK_SDC)
read_sdc $::env(FLOW_DIR)/common/flow.sdc

foreach command { get_ports get_pins get_cells get_nets get_clocks } {
  rename ::$command {}
  rename ::checked_$command ::$command
}
foreach query $unmatched {
  lappend findings "constraint matches nothing: $query"
}

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/common/place.tcl
estimate_parasitics -placement

# constraint coverage
# a forwarded clock leaves through its own output port, which is the clock's source and not a data endpoint
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}

# an asynchronous input bounded by set_max_delay alone has no input delay, and an endpoint that only such
# an input reaches counts as unconstrained; both stand if a constrained path leaves or reaches them
proc bounded { kind name } {
  set pattern [string map {[ \\[ ] \\]} $name]
  if { [string match "*input ports*" $kind] } {
    set ports [get_ports -quiet $pattern]
    return [expr { [llength $ports] && [llength [find_timing_paths -path_delay max -from $ports]] }]
  }
  if { [string match "*unconstrained endpoint*" $kind] } {
    set pins [get_pins -quiet $pattern]
    if { [llength $pins] == 0 } {
      set pins [get_ports -quiet $pattern]
    }
    return [expr { [llength $pins] && [llength [find_timing_paths -path_delay max -to $pins]] }]
  }
  return 0
}

check_setup -verbose > $reports/check_setup_$mode.rpt
set report [open $reports/check_setup_$mode.rpt]
set kind ""
foreach line [split [read $report] \n] {
  if { [regexp {^Warning: (.*)$} $line -> kind] } {
    set objects($kind) {}
  } elseif { $kind ne "" && [string trim $line] ne "" } {
    set name [string trim $line]
    if { ([string match "*output*" $kind] || [string match "*unconstrained*" $kind]) && $name in $clock_sources } {
      continue
    }
    if { [bounded $kind $name] } {
      utl::report "check_setup: $name is bounded by a path delay alone"
      continue
    }
    lappend objects($kind) $name
  }
}
close $report
foreach kind [array names objects] {
  if { [llength $objects($kind)] } {
    lappend findings "check_setup: $kind [lrange $objects($kind) 0 7][expr { [llength $objects($kind)] > 8 ? " ..." : "" }]"
  }
}

# legal placement, macros included
if { [catch { check_placement -verbose -report_file_name $reports/check_placement.rpt } message] } {
  lappend findings "check_placement: $message"
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if { ![$macro isFixed] } {
    lappend findings "macro $name is not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend findings "macro $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other ne $macro && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax]
      && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax] } {
      lappend findings "macro $name overlaps [$other getName]"
    }
  }
}

# supplies: every cell's supply pins on a net, and each grid joined
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in { POWER GROUND } && [$iterm getNet] eq "NULL" } {
      lappend findings "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net { VDD VSS } {
  if { [catch { check_power_grid -net $net -error_file $reports/power_grid_$net.rpt } message] } {
    lappend findings "supply $net is not joined: $message"
  }
}

# timing at placement, ideal clocks
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -fields { slew capacitance fanout } \
  -format full_clock_expanded > $reports/timing_setup_$mode.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack > $reports/timing_hold_$mode.rpt
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
utl::report [format "timing %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $mode $setup_wns $setup_tns $hold_wns]

# the lane outputs of the top are timed against forwarded clocks that have no insertion delay before the
# clock tree, so their placed slack says little; the figures without them are reported beside
set lane_ports [get_ports -quiet {port*_lane*_data* port*_lane*_marker}]
if { [llength $lane_ports] } {
  set lane_names [lmap port $lane_ports { get_full_name $port }]
  # the worst endpoints of each path group, the lane outputs left out
  set other {}
  foreach kind { max min } {
    set worst 1e30
    foreach path [find_timing_paths -path_delay $kind -group_path_count 100 -endpoint_path_count 1] {
      if { [get_full_name [get_property $path endpoint]] ni $lane_names } {
        set worst [expr { min($worst, [get_property $path slack]) }]
      }
    }
    lappend other $worst
  }
  lassign $other other_wns other_hold
  set other_tns 0.0
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    if { [get_full_name [get_property $path endpoint]] ni $lane_names } {
      set other_tns [expr { $other_tns + [get_property $path slack] }]
    }
  }
  utl::report [format "timing %s without the %d lane outputs: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" \
    $mode [llength $lane_names] $other_wns $other_tns $other_hold]
}

# cell counts without taps and end caps, utilization of the rows that macros leave free
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set flops 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master getType] ni { CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST } } {
    incr cells
    set cell_area [expr { $cell_area + $area }]
    if { [string match *_SL [$master getName]] } {
      incr slvt
    }
    if { [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]] } {
      incr flops
    }
  }
}
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
utl::report [format "cells %d (%d flops), SLVT %.1f%%, cell area %.0f um2, utilization %.1f%% of %.0f um2 beside the macros" \
  $cells $flops [expr { 100.0 * $slvt / $cells }] $cell_area [expr { 100.0 * $cell_area / ($core_area - $macro_area) }] \
  [expr { $core_area - $macro_area }]]
if { $slvt > 0.35 * $cells } {
  lappend findings [format "SLVT cells are %.1f%% of all, above 35%%" [expr { 100.0 * $slvt / $cells }]]
}

if { [llength $findings] } {
  foreach finding $findings {
    utl::warn FLW 900 $finding
  }
  utl::error FLW 901 "[llength $findings] findings at the placed $mode checks"
}
utl::report "placed $mode checks passed"
