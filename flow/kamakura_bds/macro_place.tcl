# partitions along the south edge, memory clusters above them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { double([$core xMin]) / $dbu }]
set core_top [expr { double([$core yMax]) / $dbu }]
set die_width [expr { double([[$block getDieArea] xMax]) / $dbu }]

proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size { master_name } {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { double([$master getWidth]) / $dbu }] [expr { double([$master getHeight]) / $dbu }]]
}

# the halo goes to the macro placer in the macro's own frame, whose left edge holds the pins, and it turns
# it into a soft blockage; the instance keeps it in the die's frame for the floorplan check
proc place_with_halo { name x y orientation pin_side other_sides } {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set_macro_halo -macro_name $name -halo [list $pin_side $other_sides $other_sides $other_sides]

  set block [ord::get_db_block]
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set dbu [$block getDbUnitsPerMicron]
  set left [expr { round(($orientation eq "R0" ? $pin_side : $other_sides) * $dbu) }]
  set right [expr { round(($orientation eq "R0" ? $other_sides : $pin_side) * $dbu) }]
  set side [expr { round($other_sides * $dbu) }]
  odb::dbBox_create $inst $left $side $right $side
}

# partitions in port order, 3 um above the south edge with 8 um channels
set partition_channel 8.0
set partition_lift 3.0
set partitions [instances_of bds_port]
if { [llength $partitions] != 4 } {
  utl::error FLW 910 "expected four partitions, found [llength $partitions]"
}
lassign [master_size bds_port] partition_width partition_height
set row_width [expr { 4 * $partition_width + 3 * $partition_channel }]
set partition_left [expr { ($die_width - $row_width) / 2 }]
set port 0
foreach name $partitions {
  set x($port) [expr { $partition_left + $port * ($partition_width + $partition_channel) }]
  place_macro -macro_name $name -location [list $x($port) $partition_lift] -orientation R0
  [$block findInst $name] setPlacementStatus FIRM
  incr port
}

# a 2 x 2 cluster: two mirrored pairs stacked, pin edges facing the central channel
# halos are 1 um on the channel side and 2 um elsewhere
proc place_cluster { names master_name centre bottom channel } {
  lassign [master_size $master_name] width height
  set left_x [expr { $centre - $channel / 2 - $width }]
  set right_x [expr { $centre + $channel / 2 }]
  set top_y [expr { $bottom + $height + 2.0 }]
  lassign $names lower_left lower_right upper_left upper_right
  place_with_halo $lower_left $left_x $bottom MY 1 2
  place_with_halo $lower_right $right_x $bottom R0 1 2
  place_with_halo $upper_left $left_x $top_y MY 1 2
  place_with_halo $upper_right $right_x $top_y R0 1 2
}

# the crossbar's port registers sit between a partition and its cluster
set cluster_lift $::env(CROSSBAR_ROWS)
set cluster_bottom [expr { $partition_lift + $partition_height + $cluster_lift }]
lassign [master_size fakeram_256x64] bank_width bank_height
set cluster_top [expr { $cluster_bottom + 2 * $bank_height + 2.0 + 2.0 }]
if { $cluster_top > $core_top } {
  utl::error FLW 911 [format "memory clusters reach %.1f um, above the core's top at %.1f um" $cluster_top $core_top]
}

# descriptor memories: a narrower cluster in the die's centre, between groups 1 and 2
lassign [master_size fakeram7_256x32] descriptor_width descriptor_height
set descriptor_channel 8.0
set descriptor_half [expr { $descriptor_width + $descriptor_channel / 2 }]
set descriptors [instances_of fakeram7_256x32]
place_cluster $descriptors fakeram7_256x32 [expr { $die_width / 2 }] $cluster_bottom $descriptor_channel

# interleave groups: cluster g centred above partition g, its four ways in name order;
# the middle two move outwards where they would meet the descriptor cluster, halos of both sides apart
set banks [instances_of fakeram_256x64]
set groups {}
foreach name $banks {
  dict lappend groups [lindex [split $name .] 0] $name
}
if { [dict size $groups] != 4 } {
  utl::error FLW 912 "expected four bank groups, found [dict size $groups]"
}
set bank_half [expr { $bank_width + 14.0 / 2 }]
set clearance [expr { $descriptor_half + 2.0 + 2.0 + $bank_half }]
set group 0
foreach key [lsort -dictionary [dict keys $groups]] {
  set centre [expr { $x($group) + $partition_width / 2 }]
  set offset [expr { $centre - $die_width / 2 }]
  if { abs($offset) < $clearance } {
    set centre [expr { $die_width / 2 + ($offset < 0 ? -$clearance : $clearance) }]
  }
  if { $centre - $bank_half < $x($group) || $centre + $bank_half > $x($group) + $partition_width } {
    utl::error FLW 913 "bank group $key no longer fits above its partition"
  }
  place_cluster [dict get $groups $key] fakeram_256x64 $centre $cluster_bottom 14.0
  incr group
}

# schedule memory at the west end beside the register pins, pins towards the sequencer
set schedule [instances_of fakeram7_64x28]
lassign [master_size fakeram7_64x28] schedule_width schedule_height
set schedule_y [expr { $cluster_bottom + $bank_height - $schedule_height / 2 }]
place_with_halo [lindex $schedule 0] [expr { $core_left + 2.0 }] $schedule_y MY 2 2

utl::report [format "macros: partitions %.1f x %.1f um from x %.1f, clusters from y %.1f to %.1f um" \
  $partition_width $partition_height $partition_left $cluster_bottom $cluster_top]
