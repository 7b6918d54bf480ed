# lane trim on the routed top: the clock tree step balanced each lane on estimated wires, and the
# routes then moved its data and clock a few ps apart. Here each lane's forwarding cell, delay cells
# and data inverters are swapped between the threshold flavours of their footprint, which share every
# pin shape, so the wires stay as routed. A swap is kept while it raises the lane's worst margin at
# SS and FF, measured on the extracted wires with both corners loaded
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(LANE_TRIM_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/common/flow.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/kamakura_bds/lane_timing.tcl
set block [ord::get_db_block]
set db [ord::get_db]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/lane_trim.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/lane_trim.spef
}

# the flavours of a cell's footprint, fastest first
proc flavours { master_name } {
  if { ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> base flavour] } {
    return [list $master_name]
  }
  set found {}
  foreach flavour { SL L R } {
    if { [[ord::get_db] findMaster $base$flavour] ne "NULL" } {
      lappend found $base$flavour
    }
  }
  return $found
}

# the lane cells are kept from repair since the clock tree step; the mark is lifted for the swap alone
proc swap_flavour { cell name } {
  set kept [$cell isDoNotTouch]
  $cell setDoNotTouch 0
  $cell swapMaster [[ord::get_db] findMaster $name]
  $cell setDoNotTouch $kept
}

proc lane_report { port lane label } {
  lassign [lane_margins $port $lane slow] slow_setup slow_hold
  lassign [lane_margins $port $lane fast] fast_setup fast_hold
  utl::report [format "lane %d.%d %s: margins setup %.1f hold %.1f ps at SS, %.1f and %.1f ps at FF" \
    $port $lane $label $slow_setup $slow_hold $fast_setup $fast_hold]
  return [expr { min($slow_setup, $slow_hold, $fast_setup, $fast_hold) }]
}

set total_swaps 0
set worst_before 1e9
set worst_after 1e9
foreach port { 0 1 2 3 } {
  foreach lane { 0 1 2 3 } {
    # the clock side: forwarding cell and delay cells; the data side: one inverter a bit
    set cells [list [$block findInst u_lane_out$port.u_fwd$lane.u_fwd]]
    for { set index 0 } { [$block findInst lane_delay_${port}_${lane}_$index] ne "NULL" } { incr index } {
      lappend cells [$block findInst lane_delay_${port}_${lane}_$index]
    }
    set names [list port${port}_lane${lane}_marker]
    for { set bit 0 } { $bit < 16 } { incr bit } {
      lappend names port${port}_lane${lane}_data\[$bit\]
    }
    foreach name $names {
      set driver [[[$block findBTerm $name] getNet] getFirstOutput]
      if { $driver eq "NULL" || ![string match INV* [[[$driver getInst] getMaster] getName]] } {
        utl::error FLW 952 "lane pin $name is not driven by an inverter"
      }
      lappend cells [$driver getInst]
    }

    set best [lane_report $port $lane before]
    set worst_before [expr { min($worst_before, $best) }]
    set swaps 0
    for { set step 0 } { $step < $::env(LANE_TRIM_STEPS) } { incr step } {
      set move {}
      set move_worst $best
      foreach cell $cells {
        set current [[$cell getMaster] getName]
        foreach name [flavours $current] {
          if { $name eq $current } {
            continue
          }
          swap_flavour $cell $name
          set worst [lane_worst $port $lane]
          # a gain under 0.1 ps is within the timer's rounding
          if { $worst > $move_worst + 0.1 } {
            set move [list $cell $name]
            set move_worst $worst
          }
        }
        swap_flavour $cell $current
      }
      if { $move eq {} } {
        break
      }
      lassign $move cell name
      utl::report [format "lane %d.%d: %s from %s to %s, worst margin %.1f to %.1f ps" $port $lane \
        [$cell getName] [[$cell getMaster] getName] $name $best $move_worst]
      swap_flavour $cell $name
      set best $move_worst
      incr swaps
    }
    set best [lane_report $port $lane "after $swaps swaps"]
    set worst_after [expr { min($worst_after, $best) }]
    incr total_swaps $swaps
  }
}
utl::report [format "lane trim: %d swaps, worst lane margin %.1f ps before and %.1f ps after" \
  $total_swaps $worst_before $worst_after]
write_db $::env(RESULTS_DIR)/$::env(LANE_TRIM_OUTPUT)
