# chains of the top, stitched by location on the global placement
# chain 4p+k enters partition p at its scan_in[k], wired in the RTL, and leaves it at its scan_out[k],
# which drives scan_out[4p+k]; chain 4p+3 runs on through port p's lane registers on port_clk<p>;
# chains 16 to 19 hold the top's own flops, the cfg_clk flops among them, as scan_mode gives those
# core_clk in shift
source $::env(FLOW_DIR)/common/scan_rules.tcl
source $::env(FLOW_DIR)/common/scan_chain.tcl
set block [ord::get_db_block]

# scan flops by the clock that shifts them
set core_flops {}
foreach port { 0 1 2 3 } {
  set lane_flops($port) {}
}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  if { [scan_is_synchronizer $inst] } {
    utl::error FLW 931 "scan flop [$inst getName] belongs to a synchronizer"
  }
  set clock [scan_clock_root $inst]
  if { $clock eq "core_clk" } {
    lappend core_flops $inst
  } elseif { [regexp {^port_clk([0-3])$} $clock -> port] } {
    lappend lane_flops($port) $inst
  } else {
    utl::error FLW 930 "scan flop [$inst getName] is clocked by '$clock', which no chain takes"
  }
}

proc iterm_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "chain clock length wire_um"

# chains through the partitions
foreach port { 0 1 2 3 } {
  set partition [$block findInst u_port$port]
  if { $partition eq "NULL" } {
    utl::error FLW 934 "no partition u_port$port"
  }
  for { set index 0 } { $index < 4 } { incr index } {
    set chain [expr { 4 * $port + $index }]
    set source [$partition findITerm scan_out\[$index\]]
    set output [$block findBTerm scan_out\[$chain\]]
    set net [$source getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block "scan_chain_${chain}_u_port$port"]
      $source connect $net
    }

    # the lane registers in order along the die, towards the scan_out port on the east edge
    set order {}
    set clock core_clk
    if { $index == 3 } {
      set clock port_clk$port
      set placed [lmap inst $lane_flops($port) { list $inst [[$inst getBBox] xMin] }]
      set order [lmap item [lsort -integer -index 1 $placed] { lindex $item 0 }]
      if { [llength $order] == 0 } {
        utl::error FLW 933 "scan chain $chain on $clock holds no lane registers"
      }
      set net [scan_link $chain $net $order]
    }
    scan_finish $chain $net $output

    set wire [scan_wire [iterm_center $source] $order [scan_pin_center $output]]
    utl::report [format "scan chain %d: u_port%d and %d flops on %s, about %.0f um of wire" \
      $chain $port [llength $order] $clock $wire]
    puts $report [format "%d %s %d %.0f" $chain $clock [llength $order] $wire]
  }
}

# the top's own chains, in stripes across the east edge in the order of their pins
set chains { 16 17 18 19 }
set placed {}
foreach inst $core_flops {
  set box [$inst getBBox]
  lappend placed [list $inst [lindex [scan_frame east [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }]] 0]]
}
set placed [lsort -integer -index 1 $placed]
set members [lmap chain $chains { list $chain [lindex [scan_pin_center [$block findBTerm scan_in\[$chain\]]] 1] }]
set members [lsort -integer -index 1 $members]
set count [llength $placed]
set start 0
set index 0
foreach member $members {
  incr index
  set chain [lindex $member 0]
  set end [expr { $count * $index / [llength $members] }]
  set stripe [lmap item [lrange $placed $start $end-1] { lindex $item 0 }]
  set start $end

  set input [$block findBTerm scan_in\[$chain\]]
  set output [$block findBTerm scan_out\[$chain\]]
  set order [scan_order $stripe $input $output]
  if { [llength $order] == 0 } {
    utl::error FLW 933 "scan chain $chain on core_clk holds no flops"
  }
  set net [$input getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block scan_in\[$chain\]]
    $input connect $net
  }
  set net [scan_link $chain $net $order]
  scan_finish $chain $net $output

  set wire [scan_wire [scan_pin_center $input] $order [scan_pin_center $output]]
  utl::report [format "scan chain %d: %d flops on core_clk, about %.0f um of wire" $chain [llength $order] $wire]
  puts $report [format "%d core_clk %d %.0f" $chain [llength $order] $wire]
}
close $report

# the new output buffers join the supply nets
global_connect
