set design kamakura_bds
set corners { slow SS typical TT fast FF }
set interfaces {
  stream {s_axis_*}
  axil {s_axil_*}
  slot_start {slot_start}
}

proc view { name } {
  set path [file join $::env(HANDOFF_DIR) $name]
  if { ![file readable $path] } { error "no readable $path" }
  return $path
}

proc sdc_text { path } {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc sdc_lines { text pattern } {
  return [lsearch -all -inline -regexp [split $text \n] $pattern]
}

# an input that drives nothing, or an output that nothing drives, has no path
proc connected { port } {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set edges [expr { [get_property $port direction] eq "input" ? [$vertex out_edge_iterator] : [$vertex in_edge_iterator] }]
  set found [$edges has_next]
  $edges finish
  return $found
}

# worst setup and hold slack at each compared port, in ps, or "-" where no path is timed
proc record { out side corner label ports } {
  foreach port $ports {
    set direction [get_property $port direction]
    set figures {}
    foreach property { slack_max slack_min } {
      set slack [get_property $port $property]
      lappend figures [expr { $slack eq "INF" || abs($slack) > 1e20 || ![connected $port] ? "-" : [format %.2f $slack] }]
    }
    puts $out [join [list $side $corner $label [get_full_name $port] $direction {*}$figures] \t]
  }
}

# One session: the netlist with its parasitics or the timing model alone, at one corner, with the
# shipped constraints (cfg) or with every compared port timed from core_clk's edge at its pin (arc). The
# constraints of each view are written out and read whole, because the timer can fail on port delays
# taken off after they were timed.
if { [info exists ::env(COMPARE_SIDE)] } {
  set side $::env(COMPARE_SIDE)
  set corner $::env(COMPARE_CORNER)
  set label $::env(COMPARE_VIEW)
  set name [dict get $corners $corner]
  set report_dir $::env(REPORT_DIR)
  if { [catch {
    suppress_msg 1212
    foreach library $::env(CELL_LIBS_$name) {
      read_liberty $library
    }
    set netlist_sdc [sdc_text [view ${design}_func.sdc]]
    set model_sdc [sdc_text [view ${design}_func_model.sdc]]
    if { $side eq "netlist" } {
      foreach library [concat $::env(RAM_LIBS) [view bds_port_$corner.lib]] {
        read_liberty $library
      }
      read_verilog [view $design.v]
      link_design $design
      read_spef [view $design.spef]
      set text $netlist_sdc
    } else {
      set library [view ${design}_$corner.lib]
      read_liberty $library
      if { [get_lib_cells -quiet $design/$design] eq "" } { error "$library holds no cell $design" }
      set ports {}
      foreach pin [get_lib_pins $design/$design/*] {
        set port [regsub {\[\d+\]$} [get_name $pin] ""]
        if { [regexp {\[(\d+)\]$} [get_name $pin] -> index] } {
          dict lappend ports $port $index
        } elseif { ![dict exists $ports $port] } {
          dict set ports $port {}
        }
        dict set directions $port [get_property $pin direction]
      }
      set top [file join $report_dir model_top.v]
      set file [open $top w]
      puts $file "module model_top ([join [dict keys $ports] {, }]);"
      dict for {port indices} $ports {
        set range [expr { [llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : "" }]
        puts $file "  [dict get $directions $port] $range$port;"
      }
      puts $file "  $design u_block ([join [lmap port [dict keys $ports] { string cat . $port ( $port ) }] {, }]);"
      puts $file "endmodule"
      close $file
      read_verilog $top
      link_design model_top

      # the netlist's drivers, so that both sides see the same input edges
      set text "$model_sdc\n[join [sdc_lines $netlist_sdc {^set_driving_cell }] \n]"
    }

    set compared [get_ports [join [dict values $interfaces]]]
    if { $label eq "cfg" } {
      # AXI4-Lite on the netlist against cfg_clk_out at its pin, as on the model
      if { $side eq "netlist" } {
        set moved [sdc_lines $model_sdc {^set_(input|output)_delay .*-clock \[get_clocks \{cfg_clk_out\}\]}]
        if { ![llength $moved] } { error "the model's constraints hold no budget against cfg_clk_out" }
        set lines [lsearch -all -inline -not -regexp [split $text \n] {^set_(input|output)_delay .*\[get_ports \{s_axil_}]
        set text "[join $lines \n]\n[join $moved \n]"
      }
    } else {
      set names [lmap port $compared { regsub -all {[][]} [get_full_name $port] {\\&} }]
      set pattern "^set_(input|output)_delay .*\\\[get_ports \\{([join $names |])\\}\\\]\$|^set_clock_uncertainty "
      set lines [lsearch -all -inline -not -regexp [split $text \n] $pattern]
      foreach port $compared {
        lappend lines "set_[get_property $port direction]_delay 0 -clock \[get_clocks {core_clk}\] \[get_ports {[get_full_name $port]}\]"
      }
      set text [join $lines \n]
    }
    set constraints [file join $report_dir ${side}_${name}_$label.sdc]
    set file [open $constraints w]
    puts $file $text
    close $file
    sta::redirect_string_begin
    read_sdc $constraints
    set messages [sta::redirect_string_end]
    # the model's wrapper is the top, so the file's current_design is set aside
    foreach line [split $messages \n] {
      if { [regexp {^(Warning|Error)} $line] && ![string match "*current_design for other than top cell*" $line] } {
        error "$constraints: $line"
      }
    }

    set out [open [file join $report_dir ${side}_${name}_$label.tsv] w]
    if { $label eq "cfg" } {
      record $out $side $name cfg [get_ports s_axil_*]
    } else {
      record $out $side $name arc $compared
      set_timing_derate -early 1.0
      set_timing_derate -late 1.0
      if { $side eq "netlist" } {
        set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_64x28}]
        set_timing_derate -cell_delay -early 1.0 $memories
        set_timing_derate -cell_delay -late 1.0 $memories
      }
      record $out $side $name flat $compared
    }
    close $out
  } message] } {
    puts "compare, $side $name $label: $message"
    exit 1
  }
  exit 0
}

# sessions
set report_dir $::env(REPORT_DIR)
# the margin is read before the sessions, so that a run without it fails at once
set margin $::env(MODEL_MARGIN)
if { ![string is double -strict $margin] || $margin < 0 } {
  puts "compare: the model's margin '$margin' is no number of ps"
  exit 1
}
file mkdir $report_dir
foreach path [glob -nocomplain -directory $report_dir *.tsv *.log] {
  file delete $path
}
# the netlist's sessions of one view run side by side, one a corner
set failed {}
foreach label { cfg arc } {
  foreach side { netlist model } {
    set running {}
    dict for {corner name} $corners {
      set log [file join $report_dir ${side}_${name}_$label.log]
      lappend running "$side $name $label" $log [open "|[list env COMPARE_SIDE=$side COMPARE_CORNER=$corner \
        COMPARE_VIEW=$label [info nameofexecutable] -no_init -no_splash -threads 1 -exit [info script] >& $log]" w]
      if { $side eq "model" } {
        lassign [lrange $running end-2 end] session log channel
        set running [lrange $running 0 end-3]
        if { [catch { close $channel }] } {
          lappend failed $session
          puts "compare: the $session session failed, see $log"
        }
      }
    }
    foreach {session log channel} $running {
      if { [catch { close $channel }] } {
        lappend failed $session
        puts "compare: the $session session failed, see $log"
      }
    }
  }
}
foreach session $failed {
  catch { puts [exec tail -3 [file join $report_dir "[join $session _].log"]] }
}

# figures of both sides, port by port
set misses [llength $failed]
set figures {}
foreach path [lsort [glob -nocomplain -directory $report_dir *.tsv]] {
  set file [open $path]
  while { [gets $file line] >= 0 } {
    set fields [split $line \t]
    if { [llength $fields] != 7 } {
      puts "compare: unparsed line in $path: $line"
      incr misses
      continue
    }
    lassign $fields side corner label port direction setup hold
    dict set figures $corner $label $port $side [list $direction $setup $hold]
  }
  close $file
}

proc extremes { values } {
  if { ![llength $values] } { return {- -} }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set worst {}
set out [open [file join $report_dir compare.txt] w]
puts $out "Worst slack at the ports of each interface, in ps, on the netlist with its parasitics and on the timing"
puts $out "model, and the difference model minus netlist port by port. cfg: the shipped constraints, AXI4-Lite"
puts $out "against cfg_clk_out; arc: every port from core_clk's edge at its pin, no uncertainty; flat: arc with"
puts $out "no derate. Positive differences are optimistic on the model, which may be so by no more than"
puts $out "the margin of $margin ps in cfg and arc.\n"
puts $out [format "%-6s %-5s %-11s %-4s %5s  %8s %8s  %8s %8s  %15s  %15s" corner view interface dir ports \
  "netlist" "" "model" "" "model - netlist" ""]
puts $out [format "%-6s %-5s %-11s %-4s %5s  %8s %8s  %8s %8s  %15s  %15s" "" "" "" "" "" \
  setup hold setup hold "setup" "hold"]
foreach name [dict values $corners] {
  foreach label { cfg arc flat } {
    if { ![dict exists $figures $name $label] } {
      puts $out "$name $label: no figure"
      incr misses
      continue
    }
    foreach {interface pattern} $interfaces {
      if { $label eq "cfg" && $interface ne "axil" } continue
      foreach direction { input output } {
        set rows {}
        dict for {port sides} [dict get $figures $name $label] {
          if { ![string match $pattern $port] } continue
          if { ![dict exists $sides netlist] || ![dict exists $sides model] } {
            puts $out "$name $label $port: no figure on the [expr { [dict exists $sides netlist] ? "model" : "netlist" }]"
            incr misses
            continue
          }
          lassign [dict get $sides netlist] netlist_direction netlist_setup netlist_hold
          lassign [dict get $sides model] model_direction model_setup model_hold
          if { $netlist_direction ne $direction } continue
          if { ($netlist_setup eq "-") != ($model_setup eq "-") || ($netlist_hold eq "-") != ($model_hold eq "-") } {
            puts $out "$name $label $port: timed on one side only (netlist $netlist_setup $netlist_hold, model $model_setup $model_hold)"
            incr misses
            continue
          }
          if { $netlist_setup eq "-" } continue
          lappend rows [list $netlist_setup $netlist_hold $model_setup $model_hold $port]
        }
        if { ![llength $rows] } continue
        foreach index { 0 1 2 3 } { set column($index) [lmap row $rows { lindex $row $index }] }
        set setup_diff [extremes [lmap row $rows { expr { [lindex $row 2] - [lindex $row 0] } }]]
        set hold_diff [extremes [lmap row $rows { expr { [lindex $row 3] - [lindex $row 1] } }]]
        puts $out [format "%-6s %-5s %-11s %-4s %5d  %+8.1f %+8.1f  %+8.1f %+8.1f  %+6.1f to %+6.1f  %+6.1f to %+6.1f" \
          $name $label $interface [string range $direction 0 2] [llength $rows] \
          [lindex [extremes $column(0)] 0] [lindex [extremes $column(1)] 0] \
          [lindex [extremes $column(2)] 0] [lindex [extremes $column(3)] 0] {*}$setup_diff {*}$hold_diff]
        if { $label eq "cfg" && min([lindex [extremes $column(0)] 0], [lindex [extremes $column(1)] 0],
                                     [lindex [extremes $column(2)] 0], [lindex [extremes $column(3)] 0]) < 0 } {
          puts $out "$name cfg $interface $direction: AXI4-Lite against cfg_clk_out fails its budget"
          incr misses
        }

        # With the derates of the constraints the model may be optimistic by no more than the margin that
        # the chip adds. With none it is pessimistic, since its check arcs hold the derates they were
        # written with.
        if { $label eq "flat" } continue
        foreach row $rows {
          foreach {check netlist_column model_column} { setup 0 2 hold 1 3 } {
            set difference [expr { [lindex $row $model_column] - [lindex $row $netlist_column] }]
            if { ![llength $worst] || $difference > [lindex $worst 0] } {
              set worst [list $difference "$name $label $interface $direction $check, [lindex $row 4]"]
            }
          }
        }
        set most [expr { max([lindex $setup_diff 1], [lindex $hold_diff 1]) }]
        if { $most > $margin } {
          puts $out [format "%s %s %s %s: the model is %+.2f ps optimistic, over the margin of %s ps" \
            $name $label $interface $direction $most $margin]
          incr misses
        }
      }
    }
  }
}
if { [llength $worst] } {
  puts $out [format "\nmost optimistic: %+.2f ps at %s, against the margin of %s ps" {*}$worst $margin]
}
close $out
puts [exec cat [file join $report_dir compare.txt]]
if { $misses } {
  puts "compare: $misses misses, see $report_dir"
  exit 1
}
puts "compare: stream, AXI4-Lite and slot_start timed on the model and the netlist at SS, TT and FF,\
  the model within its margin of $margin ps"
exit 0
