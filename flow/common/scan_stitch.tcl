# scan chains stitched by location on the global placement; chain n takes the n-th clock of
# SCAN_CHAIN_CLOCKS, and chains of one clock split its flops into stripes of equal count
source $::env(FLOW_DIR)/common/scan_rules.tcl
set block [ord::get_db_block]
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)

source $::env(FLOW_DIR)/common/scan_chain.tcl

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

# each flop's SI from the previous flop's QN, the first from scan_in, the last to scan_out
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
  set net [scan_link $chain $net $order]
  scan_finish $chain $net $output

  set wire [scan_wire [scan_pin_center $input] $order [scan_pin_center $output]]
  utl::report [format "scan chain %d: %d flops on %s, about %.0f um of wire" $chain [llength $order] $clock $wire]
  puts $report [format "%d %s %d %.0f" $chain $clock [llength $order] $wire]
}
close $report

# the new output buffers join the supply nets
global_connect
