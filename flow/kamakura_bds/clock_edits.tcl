# clock edits after the tree, ahead of timing repair
set block [ord::get_db_block]
set db [ord::get_db]

# a clock buffer whose net drives nothing now goes, and so on up the tree
proc drop_idle_branch { net } {
  while { $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set cell [$driver getInst]
    if { ![regexp {^(BUF|INV)} [[$cell getMaster] getName]] } {
      break
    }
    set above [[$cell findITerm A] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    set net $above
  }
}

proc place_at { inst x y } {
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
}

# cfg_clk leaves the divider's register through an inverter, the scan clock mux and a small tree, about
# 210 ps in all at SS. Hung on a leaf, the register put cfg_clk some 200 ps behind core_clk at the
# other flops; on the root of the core_clk tree it brings the two domains together
set divider {}
foreach inst [$block getInsts] {
  if { [string match {u_clk_div.divided*} [$inst getName]] } {
    lappend divider $inst
  }
}
if { [llength $divider] != 1 } {
  utl::error FLW 940 "expected one divider register u_clk_div.divided, found [llength $divider]"
}
set root [[lindex [[[$block findBTerm core_clk] getNet] getITerms] 0] getInst]
if { ![string match BUF* [[$root getMaster] getName]] } {
  utl::error FLW 941 "core_clk drives [$root getName], not a tree buffer"
}
set clock_pin [[lindex $divider 0] findITerm CLK]
set leaf [$clock_pin getNet]
$clock_pin disconnect
drop_idle_branch $leaf

# a buffer beside the register takes the root net, whose edge is slow that far from its driver
# (121 ps at the register's pin, against a limit of 60 ps)
set divider_buffer [odb::dbInst_create $block [$db findMaster $::env(DIVIDER_CLOCK_BUFFER)] divider_clock_buffer]
set divider_net [odb::dbNet_create $block divider_clock]
[$divider_buffer findITerm A] connect [[$root findITerm Y] getNet]
[$divider_buffer findITerm Y] connect $divider_net
$clock_pin connect $divider_net
set box [[lindex $divider 0] getBBox]
$divider_buffer setLocation [$box xMin] [$box yMin]
$divider_buffer setPlacementStatus PLACED
utl::report "cfg_clk: the divider register is clocked from [$root getName] through [$divider_buffer getName]"

# lanes: each lane's sixteen data registers, its marker copy and its forwarding cell on one leaf of
# its own, with delay cells ahead of the forwarding cell so that the clock leaves just behind the data
foreach inst [$block getInsts] {
  if { [regexp {^u_lane_out([0-3])\.data\\?\[([0-9]+)\\?\]} [$inst getName] -> port bit] } {
    lappend lane_registers($port,[expr { $bit / 16 }]) $inst
  } elseif { [regexp {^u_lane_out([0-3])\.marker\\?\[([0-3])\\?\]} [$inst getName] -> port lane] } {
    lappend lane_registers($port,$lane) $inst
  }
}

set leaf_master [$db findMaster $::env(LANE_LEAF_BUFFER)]
set register_master [$db findMaster $::env(LANE_REGISTER)]
foreach port { 0 1 2 3 } {
  foreach lane { 0 1 2 3 } {
    set registers $lane_registers($port,$lane)
    set forward [$block findInst u_lane_out$port.u_fwd$lane.u_fwd]
    if { [llength $registers] != 17 || $forward eq "NULL" } {
      utl::error FLW 942 "lane $port.$lane: [llength $registers] registers and forwarding cell $forward"
    }
    # kept since the floorplan, and kept again below once rewired
    $forward setDoNotTouch 0

    # the leaf's input is the net above the leaf that the tree gave the first register
    set first_leaf [[[lindex $registers 0] findITerm CLK] getNet]
    set driver [$first_leaf getFirstOutput]
    set parent $first_leaf
    if { $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
      set parent [[[$driver getInst] findITerm A] getNet]
    }

    set lane_net [odb::dbNet_create $block lane_clock_${port}_$lane]
    set leaf [odb::dbInst_create $block $leaf_master lane_leaf_${port}_$lane]
    [$leaf findITerm A] connect $parent
    [$leaf findITerm Y] connect $lane_net
    set sum_x 0
    set sum_y 0
    set old_leaves {}
    foreach register $registers {
      $register swapMaster $register_master
      set pin [$register findITerm CLK]
      lappend old_leaves [$pin getNet]
      $pin disconnect
      $pin connect $lane_net
      set box [$register getBBox]
      set sum_x [expr { $sum_x + [$box xMin] }]
      set sum_y [expr { $sum_y + [$box yMin] }]
    }
    place_at $leaf [expr { $sum_x / 17 }] [expr { $sum_y / 17 }]
    set pin [$forward findITerm A]
    lappend old_leaves [$pin getNet]
    $pin disconnect
    $pin connect $lane_net
    foreach net [lsort -unique $old_leaves] {
      drop_idle_branch $net
    }
    set lane_leaf($port,$lane) $leaf
  }
}

# lane margins at the pins: edge_arrival, lane_margins and lane_worst
source $::env(FLOW_DIR)/kamakura_bds/lane_timing.tcl

# a delay cell goes in, or the last one comes out, just ahead of the forwarding cell
proc insert_delay { forward port lane index master } {
  set block [ord::get_db_block]
  set pin [$forward findITerm A]
  set feed [$pin getNet]
  set cell [odb::dbInst_create $block $master lane_delay_${port}_${lane}_$index]
  set net [odb::dbNet_create $block lane_delay_net_${port}_${lane}_$index]
  [$cell findITerm A] connect $feed
  [$cell findITerm Y] connect $net
  $pin disconnect
  $pin connect $net
  set box [$forward getBBox]
  place_at $cell [$box xMin] [expr { [$box yMin] + ($index + 1) * [$box dy] }]
  detailed_placement
}

proc remove_delay { forward port lane index } {
  set block [ord::get_db_block]
  set cell [$block findInst lane_delay_${port}_${lane}_$index]
  set net [[$cell findITerm Y] getNet]
  set feed [[$cell findITerm A] getNet]
  set pin [$forward findITerm A]
  $pin disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
  $pin connect $feed
  detailed_placement
}

# every data path of a lane the same: register and inverter, which drives the pin. The path that
# repairs left between the register and the pin, such as the output buffer and hold buffers against
# the ideal lane clock, goes, and a new inverter takes the register's output to the pin
set inverter_master [$db findMaster $::env(LANE_DATA_INVERTER)]
set scan_master [$db findMaster $::env(LANE_SCAN_BUFFER)]
foreach key [array names lane_registers] {
  lassign [split $key ,] port lane
  foreach register $lane_registers($key) {
    if { [regexp {data\\?\[([0-9]+)\\?\]} [$register getName] -> bit] } {
      set name port${port}_lane${lane}_data\[[expr { $bit % 16 }]\]
    } else {
      set name port${port}_lane${lane}_marker
    }
    set port_net [[$block findBTerm $name] getNet]
    set output [[$port_net getFirstOutput] getInst]
    if { ![string match BUF* [[$output getMaster] getName]] } {
      utl::error FLW 944 "lane pin $name is driven by [$output getName], not an output buffer"
    }

    # the old path must lead back from the output buffer to this register
    set old [[$output findITerm A] getNet]
    set net $old
    set inverters 0
    for { set depth 0 } { $depth < 12 && $net ne [[$register findITerm QN] getNet] } { incr depth } {
      set cell [[$net getFirstOutput] getInst]
      if { ![regexp {^(BUF|INV)} [[$cell getMaster] getName]] } {
        break
      }
      if { [string match INV* [[$cell getMaster] getName]] } {
        incr inverters
      }
      set net [[$cell findITerm A] getNet]
    }
    if { $net ne [[$register findITerm QN] getNet] || $inverters % 2 != 1 } {
      utl::error FLW 945 "lane pin $name is not driven from [$register getName] through an odd count of inverters"
    }

    # the register's scan path leaves through a buffer of its own, so that every register of a lane
    # drives the same load whatever its scan neighbour's distance
    set output_net [[$register findITerm QN] getNet]
    set scan_loads [lmap iterm [$output_net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
    if { [llength $scan_loads] } {
      set scan_buffer [odb::dbInst_create $block $scan_master lane_scan_${port}_${lane}_[$register getId]]
      set scan_net [odb::dbNet_create $block lane_scan_net_${port}_${lane}_[$register getId]]
      foreach iterm $scan_loads {
        $iterm disconnect
        $iterm connect $scan_net
      }
      [$scan_buffer findITerm A] connect $output_net
      [$scan_buffer findITerm Y] connect $scan_net
      set box [$register getBBox]
      place_at $scan_buffer [$box xMin] [$box yMin]
    }

    # the output buffer goes, and the inverter drives the pin
    foreach iterm [$output getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $output
    drop_idle_branch $old
    set inverter [odb::dbInst_create $block $inverter_master lane_inverter_${port}_${lane}_[$register getId]]
    [$inverter findITerm A] connect [[$register findITerm QN] getNet]
    [$inverter findITerm Y] connect $port_net
    set box [$register getBBox]
    place_at $inverter [$box xMin] [$box yMin]
  }
}

source $::env(FLOW_DIR)/common/lane_slots.tcl

# each lane path stacked in the rows under its pin: the inverter in the lowest row, the register in
# the second or third row by its pin's slot (a register is wider than the slot pitch) and its scan
# buffer above; the forwarding cell under the clock pin and the leaf above the lane's middle.
# Detailed placement legalizes them beside these places
proc pin_x { name } {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  return [expr { ([$box xMin] + [$box xMax]) / 2 }]
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set bottom [[$block getCoreArea] yMin]
foreach key [array names lane_registers] {
  lassign [split $key ,] port lane
  foreach register $lane_registers($key) {
    if { [regexp {data\\?\[([0-9]+)\\?\]} [$register getName] -> bit] } {
      set name port${port}_lane${lane}_data\[[expr { $bit % 16 }]\]
      set parity [expr { [lane_slot data $lane [expr { $bit % 16 }]] % 2 }]
    } else {
      set name port${port}_lane${lane}_marker
      set parity [expr { [lane_slot marker $lane] % 2 }]
    }
    set inverter [[[[$block findBTerm $name] getNet] getFirstOutput] getInst]
    set x [pin_x $name]
    place_at $inverter [expr { $x - [[$inverter getMaster] getWidth] / 2 }] $bottom
    place_at $register [expr { $x - [[$register getMaster] getWidth] / 2 }] [expr { $bottom + (1 + $parity) * $row_height }]
    set scan_buffer [$block findInst lane_scan_${port}_${lane}_[$register getId]]
    if { $scan_buffer ne "NULL" } {
      place_at $scan_buffer [expr { $x - [[$scan_buffer getMaster] getWidth] / 2 }] [expr { $bottom + 3 * $row_height }]
    }
  }
}
foreach port { 0 1 2 3 } {
  foreach lane { 0 1 2 3 } {
    set forward [$block findInst u_lane_out$port.u_fwd$lane.u_fwd]
    set x [pin_x port${port}_lane${lane}_clk]
    place_at $forward [expr { $x - [[$forward getMaster] getWidth] / 2 }] $bottom
    set sum 0
    foreach register $lane_registers($port,$lane) {
      set sum [expr { $sum + [[$register getBBox] xMin] }]
    }
    place_at $lane_leaf($port,$lane) [expr { $sum / 17 }] [expr { $bottom + 4 * $row_height }]
  }
}

# the lane cells are legalized before they are measured, since legalizing moved some of them far from
# their pins where the rows under a partition were full
detailed_placement

set delay_master [$db findMaster $::env(LANE_DELAY_CELL)]
estimate_parasitics -placement
foreach port { 0 1 2 3 } {
  foreach lane { 0 1 2 3 } {
    set forward [$block findInst u_lane_out$port.u_fwd$lane.u_fwd]

    # delay cells go in one at a time while the data is later than the window's middle at SS
    set count 0
    while { $count < $::env(LANE_DELAY_MAX) } {
      lassign [lane_margins $port $lane slow] setup hold
      if { $setup >= $hold } {
        break
      }
      insert_delay $forward $port $lane $count $delay_master
      incr count
      estimate_parasitics -placement
    }

    # the balance lies between one cell fewer and the count reached, so that last cell goes out and
    # the one before it is tried in slower sizes and flavours, against the count reached as it stands
    if { $count > 0 } {
      set kept_worst [lane_worst $port $lane]
      remove_delay $forward $port $lane [incr count -1]
      estimate_parasitics -placement
      set trim_master ""
      set trim_worst [lane_worst $port $lane]
      if { $count > 0 } {
        set cell [$block findInst lane_delay_${port}_${lane}_[expr { $count - 1 }]]
        set plain [[$cell getMaster] getName]
        set trim_master $plain
        foreach name $::env(LANE_DELAY_TRIMS) {
          $cell swapMaster [$db findMaster $name]
          set worst [lane_worst $port $lane]
          if { $worst > $trim_worst } {
            set trim_worst $worst
            set trim_master $name
          }
        }
        $cell swapMaster [$db findMaster $trim_master]
      }
      if { $kept_worst > $trim_worst } {
        if { $trim_master ne "" } {
          $cell swapMaster [$db findMaster $plain]
        }
        insert_delay $forward $port $lane $count $delay_master
        incr count
        estimate_parasitics -placement
      }
    }

    lassign [lane_margins $port $lane slow] slow_setup slow_hold
    lassign [lane_margins $port $lane fast] fast_setup fast_hold
    utl::report [format "lane %d.%d: %d delay cells, margins setup %.1f hold %.1f ps at SS, %.1f and %.1f ps at FF" \
      $port $lane $count $slow_setup $slow_hold $fast_setup $fast_hold]
  }
}

# the lane's cells and nets stay as built here: timing repair judges a forwarded clock with both
# corners loaded, which mixes their delays
foreach port { 0 1 2 3 } {
  foreach lane { 0 1 2 3 } {
    set cells [list $lane_leaf($port,$lane) [$block findInst u_lane_out$port.u_fwd$lane.u_fwd]]
    set nets [list [[$lane_leaf($port,$lane) findITerm Y] getNet]]
    for { set count 0 } { [$block findInst lane_delay_${port}_${lane}_$count] ne "NULL" } { incr count } {
      set cell [$block findInst lane_delay_${port}_${lane}_$count]
      lappend cells $cell
      lappend nets [[$cell findITerm Y] getNet]
    }
    foreach register $lane_registers($port,$lane) {
      lappend cells $register
      set scan_buffer [$block findInst lane_scan_${port}_${lane}_[$register getId]]
      if { $scan_buffer ne "NULL" } {
        lappend cells $scan_buffer
      }
      set net [[$register findITerm QN] getNet]
      for { set depth 0 } { $depth < 8 && $net ne "NULL" && [llength [$net getBTerms]] == 0 } { incr depth } {
        lappend nets $net
        set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
        if { $depth == 0 } {
          set loads [lmap iterm $loads { expr { [string match INV* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue] } }]
        }
        if { [llength $loads] != 1 } {
          break
        }
        set cell [[lindex $loads 0] getInst]
        lappend cells $cell
        set output [lindex [lmap iterm [$cell getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }] 0]
        set net [$output getNet]
      }
      if { $net ne "NULL" } {
        lappend nets $net
      }
    }
    # and they stay where they were measured
    foreach cell $cells {
      $cell setDoNotTouch 1
      $cell setPlacementStatus FIRM
    }
    foreach net $nets {
      $net setDoNotTouch 1
    }
  }
}
