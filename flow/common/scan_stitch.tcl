# scan chains stitched by location on the global placement; chain n takes the n-th clock of
# SCAN_CHAIN_CLOCKS, and chains of one clock split its flops into stripes of equal count
source $::env(FLOW_DIR)/common/scan_rules.tcl
set block [ord::get_db_block]
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)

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

# scan flops by the clock that shifts them
foreach clock $chain_clocks {
  set flops($clock) {}
}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [scan_clock_root $inst]
  if { ![info exists flops($clock)] } {
    utl::error FLW 930 "scan flop [$inst getName] is clocked by '$clock', which no chain takes"
  }
  if { [scan_is_synchronizer $inst] } {
    utl::error FLW 931 "scan flop [$inst getName] belongs to a synchronizer"
  }
  lappend flops($clock) $inst
}

# stripes along the edge of each clock's pins, handed to its chains in the order of their pins
foreach clock [array names flops] {
  set members {}
  for { set chain 0 } { $chain < [llength $chain_clocks] } { incr chain } {
    if { [lindex $chain_clocks $chain] eq $clock } {
      set input [$block findBTerm scan_in\[$chain\]]
      set output [$block findBTerm scan_out\[$chain\]]
      if { $input eq "NULL" || $output eq "NULL" } {
        utl::error FLW 932 "no port scan_in\[$chain\] or scan_out\[$chain\]"
      }
      set edge [scan_pin_edge $input]
      set along [expr { ([lindex [scan_frame $edge {*}[scan_pin_center $input]] 0] \
        + [lindex [scan_frame $edge {*}[scan_pin_center $output]] 0]) / 2 }]
      lappend members [list $chain $along]
    }
  }
  set members [lsort -integer -index 1 $members]
  set edge [scan_pin_edge [$block findBTerm scan_in\[[lindex $members 0 0]\]]]
  set placed {}
  foreach inst $flops($clock) {
    set box [$inst getBBox]
    lappend placed [list $inst [lindex [scan_frame $edge [expr { ([$box xMin] + [$box xMax]) / 2 }] \
      [expr { ([$box yMin] + [$box yMax]) / 2 }]] 0]]
  }
  set placed [lsort -integer -index 1 $placed]
  set count [llength $placed]
  set start 0
  set index 0
  foreach member $members {
    incr index
    set end [expr { $count * $index / [llength $members] }]
    set stripe($clock,[lindex $member 0]) [lmap item [lrange $placed $start $end-1] { lindex $item 0 }]
    set start $end
  }
}

# each flop's SI from the previous flop's QN, the first from scan_in, the last to scan_out in place of its tie
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "chain clock length wire_um"
for { set chain 0 } { $chain < [llength $chain_clocks] } { incr chain } {
  set clock [lindex $chain_clocks $chain]
  set input [$block findBTerm scan_in\[$chain\]]
  set output [$block findBTerm scan_out\[$chain\]]
  set order [scan_order $stripe($clock,$chain) $input $output]
  if { [llength $order] == 0 } {
    utl::error FLW 933 "scan chain $chain on $clock holds no flops"
  }

  set net [$input getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block scan_in\[$chain\]]
    $input connect $net
  }
  lassign [scan_pin_center $input] x y
  set wire 0
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set box [$inst getBBox]
    set wire [expr { $wire + abs([$box xMin] - $x) + abs([$box yMin] - $y) }]
    set x [$box xMin]
    set y [$box yMin]
    set net [[$inst findITerm QN] getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
      [$inst findITerm QN] connect $net
    }
  }

  set tie [$output getNet]
  $output disconnect
  $output connect $net
  lassign [scan_pin_center $output] out_x out_y
  set wire [expr { $wire + abs($out_x - $x) + abs($out_y - $y) }]

  # the tie, and any buffer between it and the port, drive nothing now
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

  set wire [expr { double($wire) / [$block getDbUnitsPerMicron] }]
  utl::report [format "scan chain %d: %d flops on %s, about %.0f um of wire" $chain [llength $order] $clock $wire]
  puts $report [format "%d %s %d %.0f" $chain $clock [llength $order] $wire]
}
close $report
