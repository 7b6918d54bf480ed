set slvt_limit 35.0
set flavours { R RVT L LVT SL SLVT }

proc input { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    error "$name is not set"
  }
  foreach file $::env($name) {
    if { ![file readable $file] } { error "$name names $file, which cannot be read" }
  }
  return $::env($name)
}

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# the instances of the level's own netlist, one level down from its top
proc count_cells {} {
  set counts { RVT 0 LVT 0 SLVT 0 other 0 memories 0 partitions 0 }
  set untimed {}
  set others {}
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if { [get_property $cell is_hierarchical] || $master eq "bds_port" } {
      dict incr counts partitions
    } elseif { [get_property $cell is_memory] } {
      dict incr counts memories
    } elseif { [regexp {_ASAP7_75t_(R|L|SL)$} $master -> ending] } {
      dict incr counts [dict get $::flavours $ending]
    } else {
      dict incr counts other
      dict incr others $master
    }
    if { [$cell liberty_cell] eq "NULL" && ![get_property $cell is_hierarchical] } {
      dict incr untimed $master
    }
  }
  return [list $counts $others $untimed]
}

if { [catch {
  suppress_msg 1212
  foreach lib [concat [input CELL_LIBS_SS] [input RAM_LIBS]] {
    read_liberty $lib
  }

  # the partition first; the top then links the same partition netlist below its own cells
  set results {}
  foreach level { bds_port kamakura_bds } prefix { PORT TOP } {
    read_verilog [input ${prefix}_NETLIST]
    link_design $level
    dict set results $level [count_cells]
  }
} message] } {
  puts "cell mix: $message"
  exit 1
}

set misses 0
set table [open $report_dir/cell_mix.txt w]
puts $table "Standard cells of each level's final netlist by threshold voltage, taken from the cell name's"
puts $table "ending (_R, _L, _SL). Every standard cell instance of the level's own netlist is counted. Memories"
puts $table "and partitions are listed apart and are not part of the share.\n"
puts $table [format "%-13s %7s %7s %7s %6s %8s %7s %6s  %-7s %s" \
  level RVT LVT SLVT other cells "SLVT %" limit result "memories, partitions"]
set notes {}
dict for {level result} $results {
  lassign $result counts others untimed
  set cells 0
  foreach kind { RVT LVT SLVT other } { incr cells [dict get $counts $kind] }
  if { $cells == 0 } {
    set share 100.0
  } else {
    set share [expr { 100.0 * [dict get $counts SLVT] / $cells }]
  }
  set verdict [expr { $cells > 0 && $share <= $slvt_limit ? "pass" : "miss" }]
  if { $verdict eq "miss" } { incr misses }
  puts $table [format "%-13s %7d %7d %7d %6d %8d %7.1f %6.1f  %-7s %d, %d" $level \
    [dict get $counts RVT] [dict get $counts LVT] [dict get $counts SLVT] [dict get $counts other] $cells \
    $share $slvt_limit $verdict [dict get $counts memories] [dict get $counts partitions]]
  if { [dict size $others] } {
    lappend notes "$level, cells of no known threshold voltage: [lsort -stride 2 $others]"
  }
  if { [dict size $untimed] } {
    lappend notes "$level, cells without a timing view, counted by name: [lsort -stride 2 $untimed]"
  }
}
if { [llength $notes] } {
  puts $table "\n[join $notes \n]"
}
close $table

puts [exec cat $report_dir/cell_mix.txt]
if { $misses } {
  puts "cell mix: SLVT share above $slvt_limit% in $misses of 2 levels, see $report_dir/cell_mix.txt"
  exit 1
}
puts "cell mix: SLVT share within $slvt_limit% at both levels"
exit 0
