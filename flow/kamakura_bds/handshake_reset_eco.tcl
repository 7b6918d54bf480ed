# Handshake outputs in reset, on the routed top of releases 1.1 to 1.3. The patched RTL gates the
# stream's and the register file's handshake outputs with the synchronized resets behind them, and the
# register file's sequence holds its state while the core reset is asserted:
#   s_axis_tready  = old & core_rst_sync_n
#   s_axil_*ready, s_axil_bvalid, s_axil_rvalid = old & cfg_rst_sync_n & core_rst_sync_n
#   D of the sequence's flops = hold ? Q : old D, hold = !core_rst_sync_n & cfg_rst_sync_n
# Each output gets an AND2 in front of its output buffer, and each held flop an AO22 in front of its D
# pin. No register is added, and no placed cell moves or goes.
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
extract handshake_reset_before
report_worst_slack -max
report_worst_slack -min

# start cells and nets, held as they are
set start_insts [$block getInsts]
set start_nets [$block getNets]
foreach inst $start_insts {
  set start_place([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 980 "eco: no instance $name"
  }
  return $inst
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    utl::error FLW 981 "eco: [$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

proc distance { a b } {
  lassign $a ax ay
  lassign $b bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

# of a reset net and the nets that its buffers drive, the one driven nearest to a point
proc nearest_copy { root point } {
  set best $root
  set best_distance [distance [[[lindex [driver_iterms $root] 0] getInst] getLocation] $point]
  set nets [list $root]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      set copy [pin_net $inst Y]
      lappend nets $copy
      set copy_distance [distance [$inst getLocation] $point]
      if { $copy_distance < $best_distance } {
        set best $copy
        set best_distance $copy_distance
      }
    }
  }
  return $best
}

proc driver_iterms { net } {
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers $iterm
    }
  }
  if { [llength $drivers] != 1 } {
    utl::error FLW 982 "eco: net [$net getName] has [llength $drivers] drivers"
  }
  return $drivers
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
  if { [llength $pins] != [llength $inputs] } {
    utl::error FLW 984 "eco: $master has [llength $pins] inputs, [llength $inputs] given"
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

# an AND2 between an output port's buffer and the logic that drives it
proc gate_output { port mask name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" } {
    utl::error FLW 985 "eco: no port $port"
  }
  set buffer [[lindex [driver_iterms [$bterm getNet]] 0] getInst]
  set input [$buffer findITerm A]
  set old [$input getNet]
  $input disconnect
  $input connect [add_cell AND2x2_ASAP7_75t_R $name [list $old $mask] [$buffer getLocation]]
}

# the synchronized resets: for the register file the copies nearest to it, and for s_axis_tready the
# synchronizer's own output, since the copies near the stream lie deep in the core reset's tree and the
# assertion has only one core_clk period less the output delay to reach the pin
set core_root [pin_net [find_inst u_core_reset.u_bypass.u_mux] Y]
set cfg_root [pin_net [find_inst u_cfg_reset.u_bypass.u_mux] Y]
set regs_point [[find_inst {u_regs.state\[0\]$_SDFF_PP0_}] getLocation]
set core_regs [nearest_copy $core_root $regs_point]
set cfg_regs [nearest_copy $cfg_root $regs_point]
set core_stream $core_root
utl::report "eco: core reset from [$core_regs getName] and [$core_stream getName], cfg reset from [$cfg_regs getName]"

# outputs
gate_output s_axis_tready $core_stream handshake_reset_tready
set handshake_up [add_cell AND2x2_ASAP7_75t_R handshake_reset_up [list $cfg_regs $core_regs] $regs_point]
foreach port { s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid } {
  gate_output $port $handshake_up handshake_reset_[string range $port 7 end]
}

# the sequence's flops hold while the core reset is asserted
set core_down [add_cell INVx1_ASAP7_75t_R handshake_reset_core_down [list $core_regs] $regs_point]
set hold [add_cell AND2x2_ASAP7_75t_R handshake_reset_hold [list $core_down $cfg_regs] $regs_point]
set run [add_cell INVx2_ASAP7_75t_R handshake_reset_run [list $hold] $regs_point]
set held {}
foreach bit { 0 1 2 3 } {
  lappend held "u_regs.state\\\[$bit\\\]\$_SDFF_PP0_"
}
foreach name { s_axil_arready s_axil_awready s_axil_wready s_axil_rvalid s_axil_bvalid sched_req } {
  lappend held "u_regs.$name\$_SDFF_PP0_"
}
set index 0
foreach name $held {
  set register [find_inst $name]
  set d_pin [$register findITerm D]
  set old_next [$d_pin getNet]
  set point [$register getLocation]
  set q [add_cell INVx1_ASAP7_75t_R handshake_reset_q$index [list [pin_net $register QN]] $point]
  $d_pin disconnect
  $d_pin connect [add_cell AO22x1_ASAP7_75t_R handshake_reset_d$index [list $hold $q $run $old_next] $point]
  incr index
}
utl::report "eco: [llength $added] logic cells added"

# repeaters on the new nets only; the marks are put back as they were once the repeaters stand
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
    utl::warn FLW 986 "eco: [$inst getName] moved or resized"
  }
}
if { $moved } {
  utl::error FLW 987 "eco: $moved start cells moved or resized"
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
detailed_route -output_drc $::env(REPORTS_DIR)/handshake_reset_eco_drc.rpt -verbose 1
check_antennas

# timing of the change's own paths and of the whole layout
extract handshake_reset_after
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -through [get_pins handshake_reset_*/Y] -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay min -through [get_pins handshake_reset_*/Y] -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay max -through [get_pins handshake_reset_*/Y] -fields {slew cap fanout}
write_db $::env(RESULTS_DIR)/5_2_route.odb
write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
