set design kamakura_bds
set misses 0
set report [open $::env(REPORT) w]

proc note { line } {
  puts $line
  puts $::report $line
}

proc miss { message } {
  note "abstract: $message"
  incr ::misses
}

proc view { name } {
  set path [file join $::env(HANDOFF_DIR) $name]
  if { ![file readable $path] } {
    note "abstract: no readable $path"
    exit 1
  }
  return $path
}

# technology, cells and block
if { [catch {
  foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] {
    read_lef $lef
  }
  read_lef [view $design.lef]
} message] } {
  note "abstract: the LEF files did not read: $message"
  exit 1
}
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster $design]
if { $master eq "NULL" } {
  note "abstract: [view $design.lef] holds no macro $design"
  exit 1
}
set dbu [$tech getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
note [format "read [view $design.lef]: %s, class %s, %.3f x %.3f um, %d pins" $design [$master getType] \
  [expr { double($width) / $dbu }] [expr { double($height) / $dbu }] [llength [$master getMTerms]]]
if { [$master getType] ne "BLOCK" } {
  miss "class [$master getType], not BLOCK"
}

# pins against the timing model
read_liberty [view ${design}_slow.lib]
set model_pins [lsort [lmap pin [get_lib_pins -of_objects [get_lib_cells $design/$design]] {
  expr { [$pin is_bus] ? [continue] : [get_name $pin] }
}]]
set lef_pins [lsort [lmap mterm [$master getMTerms] {
  expr { [$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue] }
}]]
foreach pin $model_pins {
  if { $pin ni $lef_pins } { miss "$pin of the timing model has no pin in the LEF" }
}
foreach pin $lef_pins {
  if { $pin ni $model_pins } { miss "$pin of the LEF is not in the timing model" }
}
note "signal pins: [llength $lef_pins] in the LEF, [llength $model_pins] in the timing model"

# edge and layer of each pin
proc expected_edge { name } {
  switch -glob -- $name {
    port*_lane*_* - port_clk* - port_rst_n* { return south }
    s_axis_* - core_clk - core_rst_n { return north }
    s_axil_* - slot_start - cfg_rst_n - cfg_clk_out { return west }
    scan_* { return east }
  }
  return none
}
set edge_layers { south M5 north M5 west M4 east M4 }
set centres {}
set placed {}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] ne "SIGNAL" } continue
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if { [llength $boxes] != 1 } {
    miss "$name has [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set edge none
  if { [$box yMin] == 0 } { set edge south }
  if { [$box yMax] == $height } { set edge north }
  if { [$box xMin] == 0 } { set edge west }
  if { [$box xMax] == $width } { set edge east }
  set expected [expected_edge $name]
  if { $edge ne $expected || $layer ne [dict get $edge_layers $expected] } {
    miss "$name is on the $edge edge on $layer, where $expected on [dict get $edge_layers $expected] is specified"
  }
  dict set centres $name [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  dict lappend placed "$edge $layer" $name
}
dict for {key names} $placed {
  note "$key: [llength $names] pins"
}

# core_clk position
set offset [expr { [dict get $centres core_clk] - $width / 2.0 / $dbu }]
note [format "core_clk: %.3f um from the middle of the north edge" $offset]
if { abs($offset) > $::env(CORE_CLK_OFFSET) } {
  miss [format "core_clk lies %.3f um from the middle of the north edge" $offset]
}

# south pins in PHY order
set pitch $::env(LANE_SLOT_PITCH)
set previous_port_end -1
foreach port { 0 1 2 3 } {
  set order {}
  foreach lane { 0 1 2 3 } {
    if { $lane == 2 } {
      lappend order port_clk$port "port_rst_n\[$port\]"
    }
    for { set bit 0 } { $bit < 16 } { incr bit } {
      if { $bit == 8 } { lappend order port${port}_lane${lane}_clk }
      lappend order "port${port}_lane${lane}_data\[$bit\]"
    }
    lappend order port${port}_lane${lane}_marker
  }
  set found [lmap name $order { expr { [dict exists $centres $name] ? $name : [continue] } }]
  if { [llength $found] != [llength $order] } {
    miss "port $port has [llength $found] of its [llength $order] south pins"
    continue
  }
  set by_x [lsort -real -index 1 [lmap name $order { list $name [dict get $centres $name] }]]
  foreach pair $by_x name $order slot [lsearch -all $order *] {
    if { [lindex $pair 0] ne $name } {
      miss "port $port's south pins are out of PHY order: [lindex $pair 0] stands on slot $slot, which is $name's"
      break
    }
  }
  set xs [lmap name $order { dict get $centres $name }]
  set worst 0.0
  for { set index 1 } { $index < [llength $xs] } { incr index } {
    set step [expr { [lindex $xs $index] - [lindex $xs $index-1] }]
    set worst [expr { max($worst, abs($step - $pitch)) }]
  }
  if { $worst > 0.01 } {
    miss [format "port %d's south pins are up to %.3f um off the %.3f um slot pitch" $port $worst $pitch]
  }
  if { [lindex $xs 0] <= $previous_port_end } {
    miss "port $port's south pins overlap those of the port west of it"
  }
  set previous_port_end [lindex $xs end]
  note [format "port %d: %d south pins in PHY order from x = %.3f to %.3f um, %.3f um apart" $port \
    [llength $order] [lindex $xs 0] [lindex $xs end] $pitch]
}

# supply pins
foreach name { VDD VSS } {
  set mterm [$master findMTerm $name]
  if { $mterm eq "NULL" } {
    miss "no supply pin $name"
    continue
  }
  set layers {}
  set straps 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr layers [[$box getTechLayer] getName]
      incr straps
    }
  }
  set use [expr { $name eq "VDD" ? "POWER" : "GROUND" }]
  if { [$mterm getSigType] ne $use || [dict keys $layers] ne $::env(SUPPLY_LAYER) } {
    miss "$name is [$mterm getSigType] on [dict keys $layers], where $use on $::env(SUPPLY_LAYER) is specified"
  }
  note "$name: [$mterm getSigType], $straps shapes on [dict keys $layers]"
}

# obstructions
set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict lappend covered $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer $::env(BLOCKED_LAYERS) {
  set whole 0
  if { [dict exists $covered $layer] } {
    foreach rect [dict get $covered $layer] {
      lassign $rect x0 y0 x1 y1
      if { $x0 <= 0 && $y0 <= 0 && $x1 >= $width && $y1 >= $height } { set whole 1 }
    }
  }
  if { !$whole } {
    miss "no obstruction over the whole block on $layer"
  }
}
foreach layer $::env(FREE_LAYERS) {
  if { [dict exists $covered $layer] } {
    miss "an obstruction on $layer, which is left to the chip"
  }
}
note "obstructions over the whole block on $::env(BLOCKED_LAYERS), none on $::env(FREE_LAYERS)"

# pin access in a test top
# the margin is a whole number of every layer's track period, so the block's tracks line up with the top's
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip abstract_test]
set margin [expr { round($::env(TEST_MARGIN) * $dbu) }]
$block setDieArea [odb::new_Rect 0 0 [expr { $width + 2 * $margin }] [expr { $height + 2 * $margin }]]
set inst [odb::dbInst_create $block $master u_block]
$inst setLocation $margin $margin
$inst setPlacementStatus FIRM
foreach name $lef_pins {
  [$inst findITerm $name] connect [odb::dbNet_create $block net_$name]
}
source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(PIN_ACCESS_LAYERS)
pin_access
set without {}
foreach name $lef_pins {
  set points 0
  foreach mpin [[$master findMTerm $name] getMPins] {
    foreach pattern [$mpin getPinAccess] {
      incr points [llength $pattern]
    }
  }
  if { $points == 0 } { lappend without $name }
}
if { [llength $without] } {
  miss "[llength $without] pins without an access point for the router: [lrange $without 0 9]"
}
note "pin access: [expr { [llength $lef_pins] - [llength $without] }] of [llength $lef_pins] signal pins reached by the router"

if { $misses } {
  note "abstract: $misses misses"
  close $report
  exit 1
}
note "abstract: every pin on its specified edge and layer, obstructions in place, every pin accessible"
close $report
exit 0
