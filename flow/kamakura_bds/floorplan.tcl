# the die follows from the partition row: four partitions, three 8 um channels and 18 um at each end
# for the schedule memory and register logic in the west and the scan pins in the east
set partition [[ord::get_db] findMaster bds_port]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set partition_width [expr { double([$partition getWidth]) / $dbu }]
set width [expr { 4 * $partition_width + 3 * 8.0 + 2 * 18.0 }]

# about twice as wide as tall, and at least as tall as the partition, the crossbar rows, two memories
# with their halos and the stream rows stacked
set memory [[ord::get_db] findMaster fakeram_256x64]
set partition_height [expr { double([$partition getHeight]) / $dbu }]
set memory_height [expr { double([$memory getHeight]) / $dbu }]
set stack [expr { 3.0 + $partition_height + $::env(CROSSBAR_ROWS) + 2 * $memory_height + 4.0 + $::env(STREAM_ROWS) }]
set width [expr { ceil($width / 0.216) * 0.216 }]
set height [expr { ceil(max($width / 2, $stack) / 0.54) * 0.54 }]
set margin 0.54
set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [expr { $width - $margin }] [expr { $height - $margin }]]
utl::report [format "top: partition %.1f x %.1f um, die %.2f x %.2f um" $partition_width $partition_height $width $height]

# the flow repairs timing in this step too, and must keep to the barred cells
set_dont_use $::env(DONT_USE_CELLS)

# the forwarding cell of each lane clock stays as the RTL places it, so that the lane's clock leaves
# through its own cell beside the lane registers
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^u_lane_out[0-3]\.u_fwd[0-3]\.u_fwd$} [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
