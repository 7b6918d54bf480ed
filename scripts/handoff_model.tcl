set corners { slow SS typical TT fast FF }
set compared { SS FF }
set ports { 0 1 2 3 }
set lanes { 0 1 2 3 }
set lane_bits 17

proc view { name } {
  set path [file join $::env(HANDOFF_DIR) $name]
  if { ![file readable $path] } { error "no readable $path" }
  return $path
}

proc ps { seconds } {
  return [expr { $seconds * 1e12 }]
}

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# lane offsets as the lane table takes them
proc lane_offsets { lane_ports } {
  set ends [find_timing_paths -to $lane_ports -path_delay min_max -unique_edges_to_endpoint \
    -endpoint_path_count 2 -group_path_count 1000]
  set earliest 1e9
  set latest -1e9
  foreach end $ends {
    if { [$end min_max] eq "max" } {
      set latest [expr { max($latest, [ps [expr { -[$end slack] - [$end margin] }]]) }]
    } else {
      set earliest [expr { min($earliest, [ps [expr { [$end slack] + [$end margin] }]]) }]
    }
  }
  return [list [llength $ends] $earliest $latest]
}

# one corner a session, the model alone in a small top
if { [info exists ::env(MODEL_CORNER)] } {
  set corner $::env(MODEL_CORNER)
  set name [dict get $corners $corner]
  if { [catch {
    set library [view kamakura_bds_$corner.lib]
    read_liberty $library
    set cell [get_lib_cells kamakura_bds/kamakura_bds]
    if { $cell eq "" } { error "$library holds no cell kamakura_bds" }
    puts "read $library"

    # lane arcs
    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
      if { [$arc_set from] eq "NULL" } continue
      dict lappend arcs "[[$arc_set from] name] [[$arc_set to] name]" [$arc_set role]
    }
    set missing {}
    foreach port $ports {
      foreach lane $lanes {
        set outputs [list port${port}_lane${lane}_marker]
        for { set bit 0 } { $bit < 16 } { incr bit } {
          lappend outputs "port${port}_lane${lane}_data\[$bit\]"
        }
        if { ![dict exists $arcs "port_clk$port port${port}_lane${lane}_clk"]
             || "combinational" ni [dict get $arcs "port_clk$port port${port}_lane${lane}_clk"] } {
          lappend missing "port_clk$port -> port${port}_lane${lane}_clk"
        }
        foreach output $outputs {
          if { ![dict exists $arcs "port_clk$port $output"] || "Reg Clk to Q" ni [dict get $arcs "port_clk$port $output"] } {
            lappend missing "port_clk$port -> $output"
          }
        }
      }
    }
    if { ![dict exists $arcs "core_clk cfg_clk_out"] } {
      lappend missing "core_clk -> cfg_clk_out"
      puts "$name: no arc from core_clk to cfg_clk_out, so the model holds no latency of the forwarded cfg_clk"
    }
    foreach arc $missing {
      if { [string match "port_clk*" $arc] } {
        puts "$name: lane arc $arc missing"
      }
    }
    if { ![llength $missing] } {
      puts "$name: every lane clock and lane bit has its arc from its port clock, and cfg_clk_out its arc from core_clk"
    }

    # top with the block's ports
    set widths {}
    foreach pin [get_lib_pins -of_objects $cell] {
      if { [regexp {^(.*)\[(\d+)\]$} [get_name $pin] -> bus index] } { dict lappend widths $bus $index }
    }
    set names {}
    set declarations {}
    set connections {}
    foreach pin [get_lib_pins -of_objects $cell] {
      set port [get_name $pin]
      if { [string match {*\[*} $port] } continue
      set range ""
      if { [dict exists $widths $port] } {
        set indices [dict get $widths $port]
        set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
      }
      lappend names $port
      lappend declarations "  [get_property $pin direction] $range$port;"
      lappend connections "    .$port\($port\)"
    }
    set top $report_dir/model_top.v
    set file [open $top w]
    puts $file "module model_top ([join $names {, }]);"
    puts $file [join $declarations \n]
    puts $file "  kamakura_bds u_block (\n[join $connections ",\n"]\n  );"
    puts $file "endmodule"
    close $file
    read_verilog $top
    link_design model_top

    # the model's constraints of both modes, shift in a session of its own; the wrapper is the top here,
    # so the files' current_design is set aside
    set mode [expr { [info exists ::env(MODEL_MODE)] ? $::env(MODEL_MODE) : "func" }]
    set constraints [view kamakura_bds_${mode}_model.sdc]
    sta::redirect_string_begin
    read_sdc $constraints
    set messages [sta::redirect_string_end]
    foreach line [split $messages \n] {
      if { [regexp {^(Warning|Error)} $line] && ![string match "*current_design for other than top cell*" $line] } {
        error "$constraints: $line"
      }
    }
    puts "read $constraints: [llength [all_clocks]] clocks"
    foreach port $ports {
      foreach lane $lanes {
        if { [get_clocks -quiet port${port}_lane${lane}_clk] eq "" } { error "no clock port${port}_lane${lane}_clk" }
      }
    }
    set worst [lmap side { max min } {
      set slack [ps [sta::worst_slack_cmd $side]]
      if { abs($slack) < 1e9 } { format "%+.1f ps" $slack } else { string cat "none" }
    }]
    puts "$name $mode: worst slack on the model with its constraints: setup [lindex $worst 0], hold [lindex $worst 1]"
    if { $mode eq "shift" } {
      exit 0
    }

    # forwarded cfg_clk at its pin, as the constraints derate it
    set arrival [sta::redirect_string_begin; report_arrival [get_ports cfg_clk_out]; sta::redirect_string_end]
    if { [regexp {\(cfg_clk_out \^\) r ([\d.-]+):([\d.-]+)} $arrival -> early late] && $late > 0 } {
      puts [format "$name: cfg_clk_out rises %.1f to %.1f ps after core_clk on the model, derated" $early $late]
    } else {
      lappend missing "cfg_clk_out latency"
      puts "$name: cfg_clk_out has no latency on the model"
    }

    # offsets are taken without uncertainty, as in the lane table, first with the constraints'
    # derates and then with none
    unset_clock_uncertainty -setup -hold [all_clocks]
    set rows [open $report_dir/model_lanes_$name.tsv w]
    foreach port $ports {
      foreach lane $lanes {
        set lane_ports [get_ports "port${port}_lane${lane}_data* port${port}_lane${lane}_marker"]
        dict set derated $port $lane [lane_offsets $lane_ports]
      }
    }
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    foreach port $ports {
      foreach lane $lanes {
        set lane_ports [get_ports "port${port}_lane${lane}_data* port${port}_lane${lane}_marker"]
        lassign [dict get $derated $port $lane] ends earliest latest
        lassign [lane_offsets $lane_ports] ends_flat earliest_flat latest_flat
        puts $rows [join [list $name $port $lane [llength $lane_ports] $ends $earliest $latest \
          $ends_flat $earliest_flat $latest_flat] \t]
      }
    }
    close $rows
    if { [llength $missing] } { error "arcs missing from $library: [llength $missing]" }
  } message] } {
    puts "timing model, $name: $message"
    exit 1
  }
  exit 0
}

# corner sessions
set failed {}
dict for {corner name} $corners {
  set ::env(MODEL_CORNER) $corner
  file delete $report_dir/model_lanes_$name.tsv
  set log $report_dir/model_$name.log
  set status [catch { exec [info nameofexecutable] -no_init -no_splash -threads 1 -exit [info script] >& $log }]
  puts [exec grep -E {^(read |SS|TT|FF|timing model)} $log]
  if { $status } {
    lappend failed $name
    puts "timing model: the $name session failed, see $log"
  }
}
set ::env(MODEL_CORNER) slow
set ::env(MODEL_MODE) shift
set log $report_dir/model_SS_shift.log
if { [catch { exec [info nameofexecutable] -no_init -no_splash -threads 1 -exit [info script] >& $log }] } {
  lappend failed "SS shift"
  puts "timing model: the shift session at SS failed, see $log"
}
puts [exec grep -E {^(read |SS shift|timing model)} $log]
unset ::env(MODEL_CORNER) ::env(MODEL_MODE)

# lane table of the extracted layout
set table_rows {}
set file [open [view kamakura_bds_lane_table.txt]]
while { [gets $file line] >= 0 } {
  if { [regexp {^(SS|FF) +(\d) +(\d) +(-?[\d.]+) +(-?[\d.]+) } $line -> corner port lane earliest latest] } {
    dict set table_rows "$corner $port $lane" [list $earliest $latest]
  }
}
close $file

# model against lane table
set misses 0
set out [open $report_dir/model_lanes.txt w]
puts $out "Offsets of each lane's data and marker bits from its lane clock at the pins, in ps: lane table of the"
puts $out "extracted layout against the timing model with the hand-off constraints (derated as they set, and"
puts $out "with no derate), each with the difference model minus table. Window -40 to +40 ps.\n"
puts $out [format "%-6s %-4s %-4s %8s %8s  %8s %8s %7s %7s  %8s %8s %7s %7s" corner port lane \
  "table" "" "model" "" "diff" "" "no OCV" "" "diff" ""]
puts $out [format "%-6s %-4s %-4s %8s %8s  %8s %8s %7s %7s  %8s %8s %7s %7s" "" "" "" \
  min max min max min max min max min max]
set worst {}
foreach corner $compared {
  set model_rows {}
  if { [file readable $report_dir/model_lanes_$corner.tsv] } {
    set file [open $report_dir/model_lanes_$corner.tsv]
    while { [gets $file line] >= 0 } {
      lassign [split $line \t] name port lane bits ends earliest latest ends_flat earliest_flat latest_flat
      dict set model_rows "$port $lane" [list $bits $ends $earliest $latest $ends_flat $earliest_flat $latest_flat]
    }
    close $file
  }
  foreach port $ports {
    foreach lane $lanes {
      if { ![dict exists $table_rows "$corner $port $lane"] || ![dict exists $model_rows "$port $lane"] } {
        puts $out "$corner $port $lane: no figure in the [expr { [dict exists $table_rows "$corner $port $lane"] ? "model" : "lane table" }]"
        incr misses
        continue
      }
      lassign [dict get $table_rows "$corner $port $lane"] table_early table_late
      lassign [dict get $model_rows "$port $lane"] bits ends early late ends_flat early_flat late_flat
      if { $bits != $lane_bits || $ends != 4 * $bits || $ends_flat != 4 * $bits } {
        puts $out "$corner $port $lane: [expr { min($ends, $ends_flat) }] of [expr { 4 * $lane_bits }] lane checks timed on the model"
        incr misses
        continue
      }
      set row [list [expr { $early - $table_early }] [expr { $late - $table_late }] \
        [expr { $early_flat - $table_early }] [expr { $late_flat - $table_late }]]
      puts $out [format "%-6s %-4s %-4s %8.1f %8.1f  %8.1f %8.1f %+7.1f %+7.1f  %8.1f %8.1f %+7.1f %+7.1f" \
        $corner $port $lane $table_early $table_late $early $late {*}[lrange $row 0 1] $early_flat $late_flat {*}[lrange $row 2 3]]
      dict lappend worst $corner [list $early $late $early_flat $late_flat {*}$row]
    }
  }
}
puts $out ""
dict for {corner rows} $worst {
  foreach index { 0 1 2 3 4 5 6 7 } {
    set values($index) [lmap row $rows { lindex $row $index }]
  }
  puts $out [format "%s: model %.1f to %+.1f ps, %.1f to %+.1f ps with no derate; model minus table %+.1f to %+.1f ps, %+.1f to %+.1f ps with no derate" \
    $corner [tcl::mathfunc::min {*}$values(0)] [tcl::mathfunc::max {*}$values(1)] \
    [tcl::mathfunc::min {*}$values(2)] [tcl::mathfunc::max {*}$values(3)] \
    [tcl::mathfunc::min {*}$values(4) {*}$values(5)] [tcl::mathfunc::max {*}$values(4) {*}$values(5)] \
    [tcl::mathfunc::min {*}$values(6) {*}$values(7)] [tcl::mathfunc::max {*}$values(6) {*}$values(7)]]
}
close $out
puts [exec cat $report_dir/model_lanes.txt]
if { $misses || [llength $failed] } {
  puts "timing model: $misses lanes without a figure, [llength $failed] sessions failed, see $report_dir"
  exit 1
}
puts "timing model: 16 lanes timed at SS and FF and compared with the lane table"
exit 0
