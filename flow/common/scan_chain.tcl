# place of a point seen from an edge of the die: along the edge, and depth into the die
proc scan_frame { edge x y } {
  set die [[ord::get_db_block] getDieArea]
  switch $edge {
    south { return [list $x [expr { $y - [$die yMin] }]] }
    north { return [list $x [expr { [$die yMax] - $y }]] }
    west { return [list $y [expr { $x - [$die xMin] }]] }
    east { return [list $y [expr { [$die xMax] - $x }]] }
  }
}

proc scan_pin_center { bterm } {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc scan_pin_edge { bterm } {
  set die [[ord::get_db_block] getDieArea]
  lassign [scan_pin_center $bterm] x y
  set distances [list south [expr { $y - [$die yMin] }] north [expr { [$die yMax] - $y }] \
    west [expr { $x - [$die xMin] }] east [expr { [$die xMax] - $x }]]
  return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
}

# one pass of a serpentine through the flops, in bands parallel to the edge, deepest band last or first
proc scan_serpentine { placed inward } {
  if { [llength $placed] == 0 } {
    return {}
  }
  set alongs [lmap item $placed { lindex $item 1 }]
  set depths [lmap item $placed { lindex $item 2 }]
  set width [expr { max(1, [tcl::mathfunc::max {*}$alongs] - [tcl::mathfunc::min {*}$alongs]) }]
  set height [expr { max(1, [tcl::mathfunc::max {*}$depths] - [tcl::mathfunc::min {*}$depths]) }]
  set top [tcl::mathfunc::min {*}$depths]
  # a band this high keeps the hops within a band about as long as the turns between bands
  set band [expr { max(270, int(sqrt(2.0 * $width * $height / [llength $placed]))) }]
  set keyed {}
  foreach item $placed {
    lassign $item inst along depth
    set row [expr { ($depth - $top) / $band }]
    if { !$inward } {
      set row [expr { -$row }]
    }
    lappend keyed [list $inst [expr { $row % 2 ? -$along : $along }] $row]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 2 $keyed]
  return [lmap item $keyed { lindex $item 0 }]
}

# order of a chain: in from its input pin to the far side of its stripe and back out to its output
# pin, each way through one half of the stripe
proc scan_order { flops input output } {
  set edge [scan_pin_edge $input]
  set input_along [lindex [scan_frame $edge {*}[scan_pin_center $input]] 0]
  set output_along [lindex [scan_frame $edge {*}[scan_pin_center $output]] 0]
  set placed {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend placed [list $inst {*}[scan_frame $edge [expr { ([$box xMin] + [$box xMax]) / 2 }] \
      [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
  }
  set placed [lsort -integer -index 1 $placed]
  if { $input_along > $output_along } {
    set placed [lreverse $placed]
  }
  set half [expr { [llength $placed] / 2 }]
  return [concat [scan_serpentine [lrange $placed 0 $half-1] 1] [scan_serpentine [lrange $placed $half end] 0]]
}

# each flop's SI from the previous flop's QN, the first from the net given; returns the last QN's net
proc scan_link { chain net order } {
  set block [ord::get_db_block]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
      [$inst findITerm QN] connect $net
    }
  }
  return $net
}

# length of a chain's hops, from its start point through the flops to its end point, in microns
proc scan_wire { start order end } {
  lassign $start x y
  set wire 0
  foreach inst $order {
    set box [$inst getBBox]
    set wire [expr { $wire + abs([$box xMin] - $x) + abs([$box yMin] - $y) }]
    set x [$box xMin]
    set y [$box yMin]
  }
  lassign $end end_x end_y
  set wire [expr { $wire + abs($end_x - $x) + abs($end_y - $y) }]
  return [expr { double($wire) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# the chain's last net drives its scan_out port through a buffer beside the port, in place of the tie
# that held the port low; the tie, and any buffer between it and the port, then drive nothing
proc scan_finish { chain net output } {
  set block [ord::get_db_block]
  set tie [$output getNet]
  $output disconnect
  while { $tie ne "NULL" && [llength [$tie getBTerms]] == 0
    && [llength [lmap iterm [$tie getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]] == 0 } {
    set driver [$tie getFirstOutput]
    odb::dbNet_destroy $tie
    set tie "NULL"
    if { $driver ne "NULL" } {
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if { [string match BUF* $master] } {
        set tie [[$cell findITerm A] getNet]
      }
      if { [regexp {^(TIE|BUF)} $master] } {
        odb::dbInst_destroy $cell
      }
    }
  }

  set master [[ord::get_db] findMaster $::env(SCAN_OUTPUT_BUFFER)]
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
  set port_net [odb::dbNet_create $block "scan_out_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $output connect $port_net

  # placed a little inside the die from the port, and legalized with the rest
  set die [$block getDieArea]
  set core [$block getCoreArea]
  lassign [scan_pin_center $output] x y
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
