# the layout is a database, or a DEF read with the flow's LEF files, as a deliberately faulty case is
set level $::env(DESIGN_NAME)
set layout $::env(CHECK_LAYOUT)
if { [file extension $layout] eq ".def" } {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults {}

proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc fault { text } {
  lappend ::faults $text
}

proc insts_of { master_name } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] { [ord::get_db_block] findInst $name }]
}

# edge of the die on which a port's pin lies
proc pin_side { bterm } {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box yMin] <= [$die yMin] } { return south }
      if { [$box yMax] >= [$die yMax] } { return north }
      if { [$box xMin] <= [$die xMin] } { return west }
      if { [$box xMax] >= [$die xMax] } { return east }
    }
  }
  return none
}

proc pin_x { bterm } {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr { ([$box xMin] + [$box xMax]) / 2 }]
}

proc expect_side { patterns side } {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [[$bterm getNet] getSigType] in { POWER GROUND } } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        set found [pin_side $bterm]
        if { $found ne $side } {
          fault "pin [$bterm getName] is on the $found edge, not the $side edge"
        }
        break
      }
    }
  }
}

# signal pins and supply shapes stay at or below the top routing layer
proc expect_top_layer { top_layer } {
  set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if { $layer ne "NULL" && [$layer getRoutingLevel] > $top_level } {
          fault "pin [$bterm getName] is on [$layer getName], above $top_layer"
        }
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if { $layer ne "NULL" && [$layer getRoutingLevel] > $top_level } {
          fault "supply net [$net getName] has shapes on [$layer getName], above $top_layer"
          return
        }
      }
    }
  }
  if { [info exists ::env(MAX_ROUTING_LAYER)] && $::env(MAX_ROUTING_LAYER) ne $top_layer } {
    fault "the flow routes up to $::env(MAX_ROUTING_LAYER), not $top_layer"
  }
}

# supply pins of the level on its top layer
proc expect_supply_pins { layer_name } {
  foreach net { VDD VSS } {
    set bterm [[ord::get_db_block] findBTerm $net]
    set on_layer 0
    if { $bterm ne "NULL" } {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if { [[$box getTechLayer] getName] eq $layer_name } {
            set on_layer 1
          }
        }
      }
    }
    if { !$on_layer } {
      fault "supply pin $net has no shape on $layer_name"
    }
  }
}

# cell area over the rows that the macros leave free, taps and end caps left out
proc utilization {} {
  set block [ord::get_db_block]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { double([$master getWidth]) * [$master getHeight] }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
    } elseif { [$master getType] ni { CORE_WELLTAP ENDCAP CORE_SPACER } } {
      set cell_area [expr { $cell_area + $area }]
    }
  }
  set core [$block getCoreArea]
  return [expr { 100.0 * $cell_area / (double([$core dx]) * [$core dy] - $macro_area) }]
}

# scan: every flop with a scan twin, synchronizers aside, is a scan flop on scan_en; once stitched, every
# scan flop is on exactly one chain, which runs from its scan_in to its scan_out on its own clock
proc check_scan { chain_clocks stitched } {
  set block [ord::get_db_block]
  if { [$block findBTerm scan_en] eq "NULL" } {
    fault "no port scan_en"
    return
  }
  set scan_enable [[$block findBTerm scan_en] getNet]
  set scan_flops {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if { [regexp {^DFFHQNx[123]_} $name] && ![synchronizer $inst] && ![excluded $inst] } {
      fault "flop [$inst getName] ($name) was not swapped for a scan flop"
    } elseif { [regexp {^SDFH} $name] } {
      lappend scan_flops $inst
      if { [buffered_from [[$inst findITerm SE] getNet]] ne $scan_enable } {
        fault "scan flop [$inst getName] has its SE off scan_en"
      }
    }
  }
  set chains [llength $chain_clocks]
  for { set chain 0 } { $chain < $chains } { incr chain } {
    foreach name [list scan_in\[$chain\] scan_out\[$chain\]] {
      if { [$block findBTerm $name] eq "NULL" } {
        fault "no port $name"
        return
      }
    }
  }
  set loaded 0
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    if { $net ne "NULL" && [llength [lindex [scan_sinks $net] 0]] } {
      incr loaded
    }
  }
  if { $loaded == 0 } {
    if { $stitched } {
      fault "[llength $scan_flops] scan flops, and no chain is stitched"
    } else {
      utl::report "scan: [llength $scan_flops] scan flops, chains not stitched yet"
    }
    return
  }

  for { set chain 0 } { $chain < $chains } { incr chain } {
    set clock [lindex $chain_clocks $chain]
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    set last "scan_in\[$chain\]"
    set foreign {}
    set synchronizers {}
    set passes 0
    while { 1 } {
      if { $net eq "NULL" } {
        fault "scan chain $chain breaks after $length flops, at $last"
        break
      }
      lassign [scan_sinks $net] flops ports blocks
      if { [llength $flops] + [llength $ports] + [llength $blocks] == 0 } {
        fault "scan chain $chain breaks after $length flops, at $last"
        break
      }
      if { [llength $flops] + [llength $ports] + [llength $blocks] > 1 } {
        fault "scan chain $chain forks after $length flops, at $last"
        break
      }
      # a hardened partition's chain runs from its scan_in to its scan_out of the same index
      if { [llength $blocks] } {
        set block_input [lindex $blocks 0]
        set partition [$block_input getInst]
        set name [string map {scan_in scan_out} [[$block_input getMTerm] getName]]
        if { [info exists through($partition,$name)] } {
          fault "scan chain $chain passes [$partition getName] $name twice"
          break
        }
        set through($partition,$name) $chain
        incr passes
        set last "[$partition getName]/$name"
        set net [[$partition findITerm $name] getNet]
        continue
      }
      if { [llength $ports] } {
        if { [lindex $ports 0] ne "scan_out\[$chain\]" } {
          fault "scan chain $chain ends on [lindex $ports 0]"
        }
        break
      }
      set inst [lindex $flops 0]
      if { [info exists on_chain($inst)] } {
        fault "scan flop [$inst getName] is reached twice, from chain $on_chain($inst) and chain $chain"
        break
      }
      set on_chain($inst) $chain
      incr length
      if { [clock_root $inst] ne $clock } {
        lappend foreign [$inst getName]
      }
      if { [synchronizer $inst] } {
        lappend synchronizers [$inst getName]
      }
      set last [$inst getName]
      set net [[$inst findITerm QN] getNet]
    }
    if { [llength $foreign] } {
      fault "scan chain $chain holds [llength $foreign] flops not clocked by $clock: [join [lrange $foreign 0 3] {, }]"
    }
    if { [llength $synchronizers] } {
      fault "scan chain $chain holds [llength $synchronizers] synchronizer flops: [join [lrange $synchronizers 0 3] {, }]"
    }
    if { $length == 0 && $passes == 0 } {
      fault "scan chain $chain holds no flops"
    }
    # chains that only pass through a partition have no flops of this level to balance
    if { $length > 0 } {
      lappend lengths($clock) $length
    }
    utl::report "scan: chain $chain on $clock holds $length flops of this level and passes $passes partitions"
  }
  set unchained [llength [lmap inst $scan_flops { expr { [info exists on_chain($inst)] ? [continue] : $inst } }]]
  if { $unchained } {
    fault "$unchained scan flops are on no chain"
  }

  # chains of one clock within 2% of each other's length
  foreach clock [array names lengths] {
    set longest [tcl::mathfunc::max {*}$lengths($clock)]
    set shortest [tcl::mathfunc::min {*}$lengths($clock)]
    if { $longest - $shortest > max(1, 0.02 * $longest) } {
      fault "scan chains on $clock hold $shortest to $longest flops, not balanced"
    }
  }
}

# clock port behind a register, through buffers, inverters and clock gates
proc clock_root { inst } {
  return [net_root [[$inst findITerm CLK] getNet] 0]
}

# the scan clock mux (AO22) passes its clock port input in shift, so the input that reaches a port other
# than its select, scan_mode, is followed
proc net_root { net depth } {
  for { } { $net ne "NULL" && $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if { [string match AO22* $master] } {
      foreach input { A1 A2 B1 B2 } {
        set root [net_root [[$cell findITerm $input] getNet] [expr { $depth + 1 }]]
        if { $root ni { "" scan_mode } } {
          return $root
        }
      }
      break
    }
    if { ![regexp {^(ICG|BUF|INV|HB)} $master] } {
      break
    }
    set pin [expr { [string match ICG* $master] ? "CLK" : "A" }]
    set net [[$cell findITerm $pin] getNet]
  }
  return ""
}

# a register named in SCAN_EXCLUDED, which drives a clock and stays off the chains
proc excluded { inst } {
  if { [info exists ::env(SCAN_EXCLUDED)] } {
    foreach pattern $::env(SCAN_EXCLUDED) {
      if { [string match $pattern [$inst getName]] } {
        return 1
      }
    }
  }
  return 0
}

# a flop of a listed synchronizer, or one whose D comes from another clock port's flop through buffers
proc synchronizer { inst } {
  if { [info exists ::env(SYNCHRONIZERS)] } {
    foreach pattern $::env(SYNCHRONIZERS) {
      if { [string match $pattern [$inst getName]] } {
        return 1
      }
    }
  }
  set net [[$inst findITerm D] getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 64 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if { [regexp {^(DFF|SDF|DHL|DLL)} $master] } {
      set source [clock_root $cell]
      set own [clock_root $inst]
      return [expr { $source ne "" && $own ne "" && $source ne $own }]
    }
    if { ![regexp {^(BUF|INV|HB)} $master] } {
      break
    }
    set net [[$cell findITerm A] getNet]
  }
  return 0
}

# the net that drives this one through buffers and pairs of inverters
proc buffered_from { net } {
  set inverted 0
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if { [string match INV* $master] } {
      set inverted [expr { !$inverted }]
    } elseif { ![string match BUF* $master] } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr { $inverted ? "NULL" : $net }]
}

# the scan flops whose SI a net reaches, and the scan_out ports, through buffers and inverters
proc scan_sinks { net { depth 0 } } {
  set flops {}
  set ports {}
  set blocks {}
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] eq "SI" } {
      lappend flops $inst
    } elseif { [[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]] } {
      lappend blocks $iterm
    } elseif { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && $depth < 64 } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lassign [scan_sinks [$output getNet] [expr { $depth + 1 }]] more_flops more_ports more_blocks
          lappend flops {*}$more_flops
          lappend ports {*}$more_ports
          lappend blocks {*}$more_blocks
        }
      }
    }
  }
  return [list $flops $ports $blocks]
}

if { $level eq "bds_port" } {
  # square, sized at 62% with scan flops and not overfull after placement
  if { abs([$die dx] - [$die dy]) > 0.1 * $dbu } {
    fault [format "partition is %.2f x %.2f um, not square" [um [$die dx]] [um [$die dy]]]
  }
  if { [utilization] > 75.0 } {
    fault [format "utilization %.1f%% is above 75%%" [utilization]]
  }
  if { [llength [insts_of fakeram_256x64]] || [llength [insts_of fakeram7_256x32]] } {
    fault "the partition holds a memory"
  }

  # lane word, port clock, port reset and the port_clk chain south, the top-facing interface north
  expect_side { lane_word* port_clk port_rst_n scan_in?3? scan_out?3? } south
  expect_side { core_clk core_rst_n port_id* cfg_* slot_go next_* voq_* desc_* word_* commit_* event_* } north

  expect_top_layer M6
  expect_supply_pins M6
  check_scan {core_clk core_clk core_clk port_clk} 1
} elseif { $level eq "kamakura_bds" } {
  set ratio [expr { double([$die dx]) / [$die dy] }]
  if { $ratio < 1.6 || $ratio > 2.2 } {
    fault [format "die is %.2f times as wide as tall, not about twice" $ratio]
  }
  if { [utilization] > 75.0 } {
    fault [format "utilization %.1f%% is above 75%%" [utilization]]
  }

  # partitions in port order along the south edge, about 3 um up, channels under 10 um
  set partitions [insts_of bds_port]
  if { [llength $partitions] != 4 } {
    fault "[llength $partitions] partitions, not four"
  }
  set previous ""
  foreach partition $partitions {
    set box [$partition getBBox]
    set lift [um [expr { [$box yMin] - [$die yMin] }]]
    if { $lift < 2.0 || $lift > 4.0 } {
      fault [format "partition %s stands %.2f um above the south edge" [$partition getName] $lift]
    }
    if { [$partition getOrient] ne "R0" } {
      fault "partition [$partition getName] is turned [$partition getOrient]"
    }
    if { $previous ne "" } {
      set channel [um [expr { [$box xMin] - [[$previous getBBox] xMax] }]]
      if { $channel <= 0 || $channel >= 10.0 } {
        fault [format "channel of %.2f um between %s and %s" $channel [$previous getName] [$partition getName]]
      }
    }
    set previous $partition
  }

  # memories: N or MY only, pin edges facing a channel of 12 to 16 um, halos 1 um there and 2 um elsewhere
  set memories [concat [insts_of fakeram_256x64] [insts_of fakeram7_256x32] [insts_of fakeram7_64x28]]
  foreach memory $memories {
    set name [$memory getName]
    set orient [$memory getOrient]
    if { $orient ni { R0 MY } } {
      fault "memory $name is turned $orient, not N or MY"
      continue
    }
    set halo [$memory getHalo]
    if { $halo eq "NULL" } {
      fault "memory $name has no halo"
      continue
    }
    # in the die's frame: the pins of N are on the left, those of MY on the right
    set pin_side [expr { $orient eq "R0" ? "left" : "right" }]
    foreach side { left bottom right top } value [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {
      set least [expr { $side eq $pin_side && [[$memory getMaster] getName] ne "fakeram7_64x28" ? 1.0 : 2.0 }]
      if { [um $value] < $least - 0.001 } {
        fault [format "memory %s has a %s halo of %.2f um, under %.1f um" $name $side [um $value] $least]
      }
    }
  }
  foreach master { fakeram_256x64 fakeram7_256x32 } least { 12.0 6.0 } {
    foreach memory [insts_of $master] {
      set box [$memory getBBox]
      set facing ""
      foreach other [insts_of $master] {
        set other_box [$other getBBox]
        if { [$other_box yMin] == [$box yMin] && [$memory getOrient] eq "MY" && [$other getOrient] eq "R0"
          && [$other_box xMin] > [$box xMax] && [$other_box xMin] - [$box xMax] <= 16.0 * $dbu } {
          set facing $other
          set channel [um [expr { [$other_box xMin] - [$box xMax] }]]
          if { $channel < $least } {
            fault [format "channel of %.2f um between %s and %s" $channel [$memory getName] [$other getName]]
          }
        }
      }
      if { [$memory getOrient] eq "MY" && $facing eq "" } {
        fault "memory [$memory getName] faces no memory across a channel"
      }
    }
  }

  # cluster g above partition g
  set group 0
  set banks [insts_of fakeram_256x64]
  foreach partition $partitions {
    set box [$partition getBBox]
    foreach bank [lrange $banks [expr { 4 * $group }] [expr { 4 * $group + 3 }]] {
      set x [expr { ([[$bank getBBox] xMin] + [[$bank getBBox] xMax]) / 2 }]
      if { $x < [$box xMin] || $x > [$box xMax] || [[$bank getBBox] yMin] < [$box yMax] } {
        fault "bank [$bank getName] is not above partition [$partition getName]"
      }
    }
    incr group
  }

  # pin sides
  expect_side { s_axis_* core_clk core_rst_n } north
  expect_side { s_axil_* slot_start cfg_rst_n cfg_clk_out } west
  expect_side { scan_* } east
  expect_side { port_clk* port_rst_n* port*_lane* } south

  # each port's pins beside its partition, lanes in PHY order from west to east, and in each lane the
  # clock between its data bits 0 and 15, the marker last (specification, section Placement, pin sides)
  set port 0
  foreach partition $partitions {
    set box [$partition getBBox]
    set last -1
    foreach lane { 0 1 2 3 } {
      foreach name [list port${port}_lane${lane}_data\[0\] port${port}_lane${lane}_clk port${port}_lane${lane}_data\[15\] \
        port${port}_lane${lane}_marker] {
        set bterm [$block findBTerm $name]
        if { $bterm eq "NULL" } {
          fault "no port $name"
          continue
        }
        set x [pin_x $bterm]
        if { $x < [$box xMin] || $x > [$box xMax] } {
          fault "pin $name is not beside partition [$partition getName]"
        }
        if { $x < $last } {
          fault "pin $name is out of PHY order"
        }
        set last $x
      }
    }
    incr port
  }

  # placement density in the memory clusters' central channels
  foreach master { fakeram_256x64 } {
    foreach memory [insts_of $master] {
      if { [$memory getOrient] ne "MY" } {
        continue
      }
      set box [$memory getBBox]
      set x1 [$box xMax]
      set x2 [expr { $x1 + round(14.0 * $dbu) }]
      set area 0.0
      foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        if { ![[$inst getMaster] isBlock] && [$cell xMin] >= $x1 && [$cell xMax] <= $x2
          && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax] } {
          set area [expr { $area + double([$cell dx]) * [$cell dy] }]
        }
      }
      set density [expr { 100.0 * $area / ((double($x2) - $x1) * [$box dy]) }]
      utl::report [format "channel beside %s: %.1f%% placed" [$memory getName] $density]
      if { $density > 85.0 } {
        fault [format "channel beside %s is %.1f%% full" [$memory getName] $density]
      }
    }
  }

  expect_top_layer M7
  expect_supply_pins M7
  # chain 4p+3 runs on through port p's lane registers, and chains 16 to 19 hold the top's core_clk flops
  set chain_clocks {}
  foreach port { 0 1 2 3 } {
    lappend chain_clocks core_clk core_clk core_clk port_clk$port
  }
  check_scan [concat $chain_clocks core_clk core_clk core_clk core_clk] 1
} else {
  fault "no targets for level $level"
}

utl::report [format "%s: die %.2f x %.2f um, utilization %.1f%%" $level [um [$die dx]] [um [$die dy]] [utilization]]
if { [llength $faults] } {
  foreach text $faults {
    utl::warn FLW 920 $text
  }
  utl::error FLW 921 "$level: [llength $faults] floorplan faults"
}
utl::report "$level: floorplan and scan targets met"
