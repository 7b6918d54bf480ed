# SEQ_STATE on the routed top of release 1.0. The patched RTL changes only the next state of
# read_data bits 0 and 4 to 7 in the counters' read mux, for word address 0x006, which read 0 before:
#   read_data[b] next = old next | (cfg_phase & divider_rst_n & address == 0x006 & field bit)
# so each old cone stays as routed and a new AO21 joins the field bit in front of the register's D
# pin. The field bits are the sequencer's stopped state and, for each port, the OR of its 32 busy
# count bits. No register is added, and no placed cell moves or goes.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/common/flow.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]

proc extract { name } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}
extract seq_state_before
report_worst_slack -max
report_worst_slack -min

# start cells and nets, held as they are
set start_insts [$block getInsts]
set start_nets [$block getNets]
foreach inst $start_insts {
  set start_place([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental

# the inverted output of a register, found by its synthesized name; every scan flop of the kit has QN only
proc register_qn { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 970 "eco: no register $name"
  }
  set iterm [$inst findITerm QN]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    utl::error FLW 971 "eco: register $name has no QN net"
  }
  return [$iterm getNet]
}

proc centre { points } {
  set x 0
  set y 0
  foreach point $points {
    lassign $point px py
    set x [expr { $x + $px }]
    set y [expr { $y + $py }]
  }
  set count [llength $points]
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

proc net_centre { nets } {
  set points {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend points [[$iterm getInst] getLocation]
      }
    }
  }
  return [centre $points]
}

# a new cell placed at a point, inputs in pin order, a new output net
set added {}
proc add_cell { master name inputs point } {
  global added
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if { $cell eq "NULL" } {
    utl::error FLW 972 "eco: cell $name of $master not created"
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
  if { [llength $pins] != [llength $inputs] } {
    utl::error FLW 973 "eco: $master has [llength $pins] inputs, [llength $inputs] given"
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

# AND of many inverted inputs in a tree of AND4 cells, the last stage inverting: the OR of the true values
proc or_tree { name inverted_inputs } {
  set level 0
  set nets $inverted_inputs
  while { [llength $nets] > 4 } {
    set next {}
    for { set i 0 } { $i < [llength $nets] } { incr i 4 } {
      set group [lrange $nets $i [expr { $i + 3 }]]
      lappend next [add_cell AND4x1_ASAP7_75t_R ${name}_and${level}_[expr { $i / 4 }] $group [net_centre $group]]
    }
    set nets $next
    incr level
  }
  if { [llength $nets] != 2 } {
    utl::error FLW 977 "eco: tree $name ends in [llength $nets] nets"
  }
  return [add_cell NAND2x1_ASAP7_75t_R ${name}_nand $nets [net_centre $nets]]
}

# field bits
set pending {}
foreach port { 0 1 2 3 } {
  set counts {}
  for { set dest 0 } { $dest < 16 } { incr dest } {
    foreach bit { 0 1 } {
      lappend counts [register_qn "u_voq_table.owned\\\[[expr { $dest * 8 + $port * 2 + $bit }]\\\]\$_SDFF_PP0_"]
    }
  }
  lappend pending [or_tree seq_state_pending$port $counts]
}

set run_n [register_qn {u_slot_seq.run_q$_SDFF_PP0_}]
set slot_valid_n [register_qn {u_slot_seq.slot_valid$_SDFF_PP0_}]
set slot_valid_copy [add_cell BUFx2_ASAP7_75t_R seq_state_slot_valid [list $slot_valid_n] [net_centre [list $slot_valid_n]]]

# read enable of word 0x006 in the cfg_clk falling-edge cycle
set address_n {}
for { set bit 0 } { $bit < 10 } { incr bit } {
  lappend address_n [register_qn "u_regs.address\\\[$bit\\\]\$_SDFFE_PP0P_"]
}
set phase_n [register_qn {u_clk_div.phase$_SDFF_PP0_}]
set divider_rst_n_n [register_qn {u_clk_div.divider_rst_n$_DFF_P_}]
set address_point [net_centre $address_n]
set zeros_high [add_cell AND4x1_ASAP7_75t_R seq_state_address_high [lrange $address_n 6 9] $address_point]
set zeros_low [add_cell AND4x1_ASAP7_75t_R seq_state_address_low [list [lindex $address_n 0] {*}[lrange $address_n 3 5]] $address_point]
set ones [add_cell NOR2x1_ASAP7_75t_R seq_state_address_ones [lrange $address_n 1 2] $address_point]
set phase_up [add_cell NOR2x1_ASAP7_75t_R seq_state_phase [list $phase_n $divider_rst_n_n] [net_centre [list $phase_n $divider_rst_n_n]]]
set select [add_cell AND4x1_ASAP7_75t_R seq_state_select [list $zeros_high $zeros_low $ones $phase_up] $address_point]

# one AO21 in front of each register's D pin
set stopped_point [net_centre [list $run_n]]
set stopped [add_cell AND2x2_ASAP7_75t_R seq_state_stopped [list $run_n $slot_valid_copy] $stopped_point]
foreach bit { 0 4 5 6 7 } field [list $stopped {*}$pending] {
  set register [$block findInst "u_regs.u_counters.read_data\\\[$bit\\\]\$_DFFE_PP_"]
  if { $register eq "NULL" } {
    utl::error FLW 974 "eco: no read_data register for bit $bit"
  }
  set d_pin [$register findITerm D]
  set old_next [$d_pin getNet]
  $d_pin disconnect
  set next [add_cell AO21x1_ASAP7_75t_R seq_state_bit$bit [list $select $field $old_next] [$register getLocation]]
  $d_pin connect $next
}
utl::report "eco: [llength $added] logic cells added"

# repeaters on the new nets only, which cross from the VOQ table to the register file
# only the new nets may be buffered; the marks are put back as they were once the repeaters stand
foreach inst $start_insts {
  set kept_inst([$inst getName]) [$inst isDoNotTouch]
  $inst setDoNotTouch 1
}
foreach net $start_nets {
  set kept_net([$net getName]) [$net isDoNotTouch]
  $net setDoNotTouch 1
}
estimate_parasitics -placement
repair_design -max_wire_length $::env(ECO_MAX_WIRE_LENGTH)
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
    utl::warn FLW 975 "eco: [$inst getName] moved or resized"
  }
}
if { $moved } {
  utl::error FLW 976 "eco: $moved start cells moved or resized"
}

# every net on a new cell is routed again, and the rest keep their wires
set touched {}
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
utl::report "eco: $cells_added cells added, [dict size $touched] nets routed"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/seq_state_eco_drc.rpt -verbose 1
check_antennas

# timing of the change's own paths and of the whole layout
extract seq_state_after
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -through [get_pins seq_state_bit*/Y] -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -through [get_pins seq_state_bit*/Y] -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -through [get_pins seq_state_bit*/Y] -fields {slew cap fanout}
write_db $::env(RESULTS_DIR)/5_2_route.odb
