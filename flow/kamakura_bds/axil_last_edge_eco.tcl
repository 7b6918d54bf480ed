# AXI4-Lite outputs at the divider's last cfg_clk edge, on the routed top of release 1.4. The patched
# RTL takes the core reset's term of the handshake gating from the divider's reset and a new restart
# flop, starts the divider one core cycle after its reset releases, and lets the register file's
# sequence run at every cfg_clk edge again:
#   restart <= divider_rst_n, and divided and phase leave reset with divider_rst_n & restart
#   handshake_up = cfg_rst_sync_n & (divider_rst_n | restart)
# Both flops have only QN, so an inverter gives the restart flop's D, a NOR2 of the two QN the
# divider's run term and a NAND2 of them the gating term. The hold gates of the ten sequence flops and
# the inverter of the synchronized core reset go, and each D pin takes its old next-state net again.
# No placed cell moves.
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
extract axil_last_edge_before
report_worst_slack -max
report_worst_slack -min

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 990 "eco: no instance $name"
  }
  return $inst
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    utl::error FLW 991 "eco: [$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

# start cells, held as they are
set start_insts [$block getInsts]
set start_nets [$block getNets]
foreach inst $start_insts {
  set start_place([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental

# every net whose pins change is routed again
set touched {}
proc touch { net } {
  global touched
  if { $net ne "NULL" && [$net getSigType] ni { POWER GROUND } } {
    dict set touched [$net getName] 1
  }
}

proc remove_cell { name } {
  global removed
  set inst [find_inst $name]
  set dead {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in { POWER GROUND } } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      lappend dead $net
    } else {
      touch $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $dead {
    if { [llength [$net getITerms]] || [llength [$net getBTerms]] } {
      utl::error FLW 992 "eco: [$net getName] still has loads once $name is removed"
    }
    odb::dbNet_destroy $net
  }
  lappend removed $name
}

# the held flops take their next state straight again; their hold gate is an AO22 whose last input is
# the old next state, and an inverter of QN feeds its held term
set removed {}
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
  set gate [find_inst handshake_reset_d$index]
  set d_pin [$register findITerm D]
  if { [[$d_pin getNet] getName] ne [[pin_net $gate Y] getName] } {
    utl::error FLW 993 "eco: $name is not held by handshake_reset_d$index"
  }
  set old_next [pin_net $gate B2]
  $d_pin disconnect
  remove_cell handshake_reset_d$index
  remove_cell handshake_reset_q$index
  $d_pin connect $old_next
  touch $old_next
  incr index
}
remove_cell handshake_reset_run
remove_cell handshake_reset_hold

# the synchronized core reset's inverter fed only the hold term
remove_cell handshake_reset_core_down
utl::report "eco: [llength $removed] cells removed"

# a new cell placed at a point, inputs by pin name, a new output net
set added {}
proc add_cell { master name inputs output point } {
  global added
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if { $cell eq "NULL" } {
    utl::error FLW 996 "eco: cell $name of $master not created"
  }
  foreach { pin net } $inputs {
    [$cell findITerm $pin] connect $net
  }
  set net [odb::dbNet_create $block ${name}_out]
  [$cell findITerm $output] connect $net
  lassign $point x y
  $cell setLocation [expr { int($x) }] [expr { int($y) }]
  $cell setPlacementStatus PLACED
  lappend added $cell
  touch $net
  foreach { pin input } $inputs {
    touch $input
  }
  return $net
}

# the divider's reset, true, for the restart flop
set divider_reset [find_inst {u_clk_div.divider_rst_n$_DFF_P_}]
set divider_down [pin_net $divider_reset QN]
set divider_clock [pin_net $divider_reset CLK]
set divider_point [$divider_reset getLocation]
set divider_up [add_cell INVx1_ASAP7_75t_R axil_last_edge_divider_up [list A $divider_down] Y $divider_point]

# the restart flop keeps the register name of the synthesized RTL, and stays off the scan chains as the
# divider's own flops do
set restart [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] {u_clk_div.restart$_DFF_P_}]
[$restart findITerm CLK] connect $divider_clock
[$restart findITerm D] connect $divider_up
set restart_down [odb::dbNet_create $block axil_last_edge_restart_down]
[$restart findITerm QN] connect $restart_down
lassign $divider_point x y
$restart setLocation $x $y
$restart setPlacementStatus PLACED
lappend added $restart
touch $divider_clock
touch $restart_down
set run [add_cell NOR2x1_ASAP7_75t_R axil_last_edge_divider_run [list A $divider_down B $restart_down] Y $divider_point]

# the gating term, beside the gate that it feeds
set handshake_up [find_inst handshake_reset_up]
set up_pin [$handshake_up findITerm B]
touch [$up_pin getNet]
$up_pin disconnect
$up_pin connect [add_cell NAND2x1_ASAP7_75t_R axil_last_edge_core_up [list A $divider_down B $restart_down] Y \
  [$handshake_up getLocation]]

# divided and phase each take their next state from an AND2 of their own QN and a true copy of the
# divider's reset; that input takes the run term instead
proc polarity_to { net root } {
  set flips 0
  while { [$net getName] ne [$root getName] } {
    set drivers {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend drivers $iterm
      }
    }
    if { [llength $drivers] != 1 } {
      return -1
    }
    set driver [[lindex $drivers 0] getInst]
    set master [[$driver getMaster] getName]
    if { [string match INV* $master] } {
      incr flips
    } elseif { ![string match BUF* $master] } {
      return -1
    }
    set net [pin_net $driver A]
  }
  return $flips
}
foreach name { {u_clk_div.divided$_SDFF_PP0_} {u_clk_div.phase$_SDFF_PP0_} } {
  set register [find_inst $name]
  set own [[pin_net $register QN] getName]
  set gate ""
  foreach iterm [[pin_net $register D] getITerms] {
    if { [$iterm isOutputSignal] } {
      set gate [$iterm getInst]
    }
  }
  if { $gate eq "" || ![string match AND2* [[$gate getMaster] getName]] } {
    utl::error FLW 997 "eco: the next state of $name is not an AND2"
  }
  set run_pin ""
  foreach pin { A B } {
    if { [[pin_net $gate $pin] getName] ne $own } {
      set run_pin [$gate findITerm $pin]
    }
  }
  set flips [polarity_to [$run_pin getNet] $divider_down]
  if { $flips < 0 || $flips % 2 != 1 } {
    utl::error FLW 998 "eco: [$gate getName] of $name does not take the divider's reset"
  }
  touch [$run_pin getNet]
  $run_pin disconnect
  $run_pin connect $run
}
utl::report "eco: terms from [$divider_down getName] and [$restart_down getName], run term into divided and phase"

# repeaters on the new net only; the marks are put back as they were once the repeaters stand
set kept_insts {}
foreach inst [$block getInsts] {
  if { [info exists start_place([$inst getName])] } {
    lappend kept_insts $inst
    set kept_inst([$inst getName]) [$inst isDoNotTouch]
    $inst setDoNotTouch 1
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if { [$net getName] ni { axil_last_edge_divider_up_out axil_last_edge_divider_run_out axil_last_edge_restart_down
                            axil_last_edge_core_up_out } } {
    lappend kept_nets $net
    set kept_net([$net getName]) [$net isDoNotTouch]
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design -max_wire_length $::env(ECO_MAX_WIRE_LENGTH)
foreach inst $kept_insts {
  $inst setDoNotTouch $kept_inst([$inst getName])
}
foreach net $kept_nets {
  $net setDoNotTouch $kept_net([$net getName])
}

# legal sites for the new cells, every kept cell locked
foreach inst $kept_insts {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $kept_insts {
  $inst setPlacementStatus [lindex $start_place([$inst getName]) 2]
}

# nothing kept has moved or changed
set moved 0
foreach inst $kept_insts {
  lassign $start_place([$inst getName]) master location
  if { [[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location } {
    incr moved
    utl::warn FLW 994 "eco: [$inst getName] moved or resized"
  }
}
if { $moved } {
  utl::error FLW 995 "eco: $moved start cells moved or resized"
}

# new cells' nets too, then the wires of every touched net go
foreach inst [$block getInsts] {
  if { ![info exists start_place([$inst getName])] } {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_connect
set cells_added [expr { [llength [$block getInsts]] - [llength $kept_insts] }]
utl::report "eco: $cells_added cells added, [llength $removed] removed, [dict size $touched] nets routed"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/axil_last_edge_eco_drc.rpt -verbose 1
check_antennas

# timing of the change's own paths and of the whole layout
extract axil_last_edge_after
report_worst_slack -max
report_worst_slack -min
set term_pins [get_pins {axil_last_edge_core_up/Y axil_last_edge_divider_run/Y}]
report_checks -path_delay max -through $term_pins -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -through $term_pins -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -through $term_pins -fields {slew cap fanout}
report_checks -path_delay max -to [get_pins {u_clk_div.restart$_DFF_P_/D u_clk_div.divided$_SDFF_PP0_/D u_clk_div.phase$_SDFF_PP0_/D}] \
  -format end -group_path_count 3 -endpoint_path_count 1
report_checks -path_delay min -to [get_pins {u_clk_div.restart$_DFF_P_/D u_clk_div.divided$_SDFF_PP0_/D u_clk_div.phase$_SDFF_PP0_/D}] \
  -format end -group_path_count 3 -endpoint_path_count 1
report_checks -path_delay max -to [get_pins {u_regs.state*/D u_regs.s_axil_*/D u_regs.sched_req*/D}] -format end \
  -group_path_count 10 -endpoint_path_count 1
report_checks -path_delay min -to [get_pins {u_regs.state*/D u_regs.s_axil_*/D u_regs.sched_req*/D}] -format end \
  -group_path_count 10 -endpoint_path_count 1
write_db $::env(RESULTS_DIR)/5_2_route.odb
write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
