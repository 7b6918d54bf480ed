# Reset idle on the routed partition of release 1.0. The patched RTL takes the clear off the read
# side's copy of the published pointer and makes the read side report empty while its synchronized
# reset is asserted. The second folds into the lane registers' reset term:
#   lane_word next = (port_reset_n & fifo_rd_reset_n) ? old next without reset : 0
# so one NAND2 of the two synchronized resets takes over the loads of the inverter that heads the
# lane registers' reset tree. The core side's synchronizer of the port reset hangs on the same tree
# and keeps the port reset alone. No register is added, and no placed cell moves or goes.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/common/flow.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc extract { name } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}
extract reset_idle_before
report_worst_slack -max
report_worst_slack -min

# start cells and nets, held as they are
set start_insts [$block getInsts]
set start_nets [$block getNets]
foreach inst $start_insts {
  set start_place([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental

# cells by their synthesized names, and their nets
proc instances { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  return $found
}

proc instance { pattern } {
  set found [instances $pattern]
  if { [llength $found] != 1 } {
    utl::error FLW 980 "eco: [llength $found] cells match $pattern, one expected"
  }
  return [lindex $found 0]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  utl::error FLW 981 "eco: [$inst getName] drives no net"
}

proc input_iterms { object } {
  set found {}
  foreach iterm [$object getITerms] {
    if { [$iterm isInputSignal] } {
      lappend found $iterm
    }
  }
  return $found
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  utl::error FLW 982 "eco: net [$net getName] has no driver"
}

proc is_inverter { inst } {
  return [string match INV* [[$inst getMaster] getName]]
}

# a new cell placed at a point, inputs in pin order, a new output net
set added {}
proc add_cell { master name inputs point } {
  global added
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if { $cell eq "NULL" } {
    utl::error FLW 983 "eco: cell $name of $master not created"
  }
  set pins {}
  foreach mterm [[$cell getMaster] getMTerms] {
    if { [$mterm getSigType] in { POWER GROUND } } {
      continue
    }
    if { [$mterm getIoType] eq "INPUT" } {
      lappend pins [$mterm getName]
    } else {
      set output [$mterm getName]
    }
  }
  foreach pin $pins net $inputs {
    [$cell findITerm $pin] connect $net
  }
  set net [odb::dbNet_create $block ${name}_out]
  [$cell findITerm $output] connect $net
  lassign $point x y
  $cell setLocation [expr { int($x) }] [expr { int($y) }]
  $cell setPlacementStatus PLACED
  lappend added $cell
  return $net
}

# the synchronized resets
set port_reset [output_net [instance u_port_reset.u_bypass.u_mux]]
set read_reset [output_net [instance u_fifo_rd_reset.u_bypass.u_mux]]

# head of the lane registers' reset tree: the one load of the synchronized port reset, an inverter
set head_pins [input_iterms $port_reset]
if { [llength $head_pins] != 1 || ![is_inverter [[lindex $head_pins 0] getInst]] } {
  utl::error FLW 984 "eco: the synchronized port reset does not end in one inverter"
}
set head [[lindex $head_pins 0] getInst]
set tree [output_net $head]

# the core side's synchronizer of the port reset, on the tree behind buffers and inverters; its
# driver must take the tree's value through an even number of inversions to keep its function
set up_pin [[instance {u_port_up_sync.stage1$_DFF_PN0_}] findITerm D]
set up_driver [driver [$up_pin getNet]]
set up_input [lindex [input_iterms $up_driver] 0]
set inversions [is_inverter $up_driver]
set net [$up_input getNet]
while { [$net getName] ne [$tree getName] } {
  set cell [driver $net]
  if { ![string match {BUF*} [[$cell getMaster] getName]] && ![is_inverter $cell] } {
    utl::error FLW 985 "eco: [$cell getName] lies between the tree and the core side's synchronizer"
  }
  incr inversions [is_inverter $cell]
  set net [[lindex [input_iterms $cell] 0] getNet]
}
if { $inversions % 2 != 1 } {
  utl::error FLW 986 "eco: the core side's synchronizer does not take the port reset's true value"
}
set up_old_net [$up_input getNet]

# the lane registers' reset term from both synchronized resets, beside the head
set gated [add_cell NAND2x1_ASAP7_75t_R reset_idle_lane_reset [list $port_reset $read_reset] [$head getLocation]]
set moved_pins 0
foreach iterm [input_iterms $tree] {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  $iterm disconnect
  [$inst findITerm $pin] connect $gated
  incr moved_pins
}
$up_input disconnect
$up_input connect $tree
utl::report "eco: $moved_pins loads moved to the gated reset, [$up_driver getName] on the port reset alone"

# the read side's pointer synchronizer without its clear: each reset pin goes to the tie cell that
# already holds the same flop's set pin high
set sync_cells {}
foreach inst [instances u_fifo.u_pub_sync.stage*] {
  if { [$inst findITerm RESETN] ne "NULL" } {
    lappend sync_cells $inst
  }
}
if { [llength $sync_cells] != 12 } {
  utl::error FLW 987 "eco: [llength $sync_cells] pointer synchronizer flops, 12 expected"
}
set fifo_reset_net [[[lindex $sync_cells 0] findITerm RESETN] getNet]
set tie_nets {}
foreach inst $sync_cells {
  set iterm [$inst findITerm RESETN]
  set tie [[$inst findITerm SETN] getNet]
  if { [[$iterm getNet] getName] ne [$fifo_reset_net getName] || ![string match TIEHI* [[[driver $tie] getMaster] getName]] } {
    utl::error FLW 988 "eco: [$inst getName] is not on the FIFO reset with its set pin tied high"
  }
  $iterm disconnect
  $iterm connect $tie
  dict set tie_nets [$tie getName] $tie
}
utl::report "eco: [llength $sync_cells] synchronizer resets moved from [$fifo_reset_net getName] to their tie cells"
set changed_nets [list $gated $tree $port_reset $read_reset $up_old_net $fifo_reset_net {*}[dict values $tie_nets]]

# repeaters on the new net only; the marks are put back as they were once the repeaters stand
foreach inst $start_insts {
  set kept_inst([$inst getName]) [$inst isDoNotTouch]
  $inst setDoNotTouch 1
}
foreach net $start_nets {
  set kept_net([$net getName]) [$net isDoNotTouch]
  $net setDoNotTouch 1
}
estimate_parasitics -placement
repair_design
foreach inst $start_insts {
  $inst setDoNotTouch $kept_inst([$inst getName])
}
foreach net $start_nets {
  $net setDoNotTouch $kept_net([$net getName])
}

# legal sites for the new cells, every start cell locked
foreach inst $start_insts {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $start_insts {
  $inst setPlacementStatus [lindex $start_place([$inst getName]) 2]
}

# nothing placed before has moved or changed
set moved 0
foreach inst $start_insts {
  lassign $start_place([$inst getName]) master location
  if { [[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location } {
    incr moved
    utl::warn FLW 989 "eco: [$inst getName] moved or resized"
  }
}
if { $moved } {
  utl::error FLW 990 "eco: $moved start cells moved or resized"
}

# every net whose pins changed is routed again, and the rest keep their wires
set touched {}
foreach net $changed_nets {
  dict set touched [$net getName] $net
}
foreach inst [$block getInsts] {
  if { [info exists start_place([$inst getName])] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni { POWER GROUND } } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_connect
set cells_added [expr { [llength [$block getInsts]] - [llength $start_insts] }]
utl::report "eco: $cells_added cells added, [dict size $touched] nets routed: [lsort [dict keys $touched]]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/reset_idle_eco_drc.rpt -verbose 1
check_antennas

# timing of the change's own paths and of the whole layout
extract reset_idle_after
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -through [get_pins reset_idle_lane_reset/Y] -format end -group_path_count 5 -endpoint_path_count 1
report_checks -path_delay min -through [get_pins reset_idle_lane_reset/Y] -format end -group_path_count 5 -endpoint_path_count 1
report_checks -path_delay max -through [get_pins reset_idle_lane_reset/Y] -fields {slew cap fanout}

# the reset's way to the lane registers through the synchronizers' clear arcs, from each reset pin
set sta_preset_clear_arcs_enabled 1
foreach pin { core_rst_n port_rst_n } {
  report_checks -path_delay max -from [get_ports $pin] -through [get_pins reset_idle_lane_reset/Y] -fields {slew cap fanout}
}
set sta_preset_clear_arcs_enabled 0
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(RESULTS_DIR)/5_2_route.odb
