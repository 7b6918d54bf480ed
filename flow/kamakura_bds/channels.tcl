# the channels between partitions take no cells: a cell there reaches the rest of the top only up
# through the channel's mouth, since the partitions leave it no horizontal layer, and the 427 cells
# that the placer had put between partitions 1 and 2 made that mouth the tightest place of the global
# route; the channels' rows go, with the tap and end cells on them
set block [ord::get_db_block]
set partitions [lsort -command { apply {{a b} { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } }} } \
  [lmap inst [$block getInsts] { expr { [[$inst getMaster] getName] eq "bds_port" ? $inst : [continue] } }]]
set channels {}
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  lappend channels [list [[$west getBBox] xMax] [[$east getBBox] xMin] [[$west getBBox] yMax]]
}

proc in_channel { box channels } {
  foreach channel $channels {
    lassign $channel left right top
    if { [$box xMin] >= $left && [$box xMax] <= $right && [$box yMax] <= $top } {
      return 1
    }
  }
  return 0
}

set removed_cells 0
foreach inst [$block getInsts] {
  if { [in_channel [$inst getBBox] $channels] } {
    if { ![string match "*TAP*" [[$inst getMaster] getName]] && ![string match "*ENDCAP*" [$inst getName]] \
      && ![string match "PHY_EDGE*" [$inst getName]] } {
      utl::error FLW 963 "[$inst getName] stands in a channel between partitions"
    }
    odb::dbInst_destroy $inst
    incr removed_cells
  }
}
set removed_rows 0
foreach row [$block getRows] {
  if { [in_channel [$row getBBox] $channels] } {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
utl::report "channels: $removed_rows rows and $removed_cells tap and end cells removed between the partitions"
