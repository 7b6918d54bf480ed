source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# register clock
source [file join [file dirname [info script]] kamakura_bds_clock_mux.sdc]

# scan_mode selects core_clk at the divider's clock mux, so cfg_clk is core_clk
# passed through the mux and defined on its output
create_generated_clock -name cfg_clk -source [get_ports core_clk] -combinational $cfg_clock_pin
create_generated_clock -name cfg_clk_out -source $cfg_clock_pin -master_clock cfg_clk -combinational [get_ports cfg_clk_out]
set_clock_uncertainty -setup 50 [get_clocks {cfg_clk cfg_clk_out}]
set_clock_uncertainty -hold 10 [get_clocks {cfg_clk cfg_clk_out}]

# the timer gives a generated clock no period until it times, so the constraints
# that need cfg_clk's period take it from core_clk
set cfg_period [get_property [get_clocks core_clk] period]

# port clocks and forwarded lane clocks
foreach port {0 1 2 3} {
  create_clock -name port_clk$port -period 10000 [get_ports port_clk$port]
  foreach lane {0 1 2 3} {
    create_generated_clock -name port${port}_lane${lane}_clk -source [get_ports port_clk$port] -master_clock port_clk$port -combinational [get_ports port${port}_lane${lane}_clk]
  }
}
set_clock_uncertainty -setup 35 [get_clocks {port_clk* port*_lane*_clk}]
set_clock_uncertainty -hold 10 [get_clocks {port_clk* port*_lane*_clk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the memories have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_64x28}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_64x28}]

# shift mode: the divider and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports scan_mode]
# shift mode: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

set_load 5 [all_outputs]

# tester ports, 40% of the period outside
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 4000 [get_ports -filter "direction == input" {s_axis_* slot_start}]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" {s_axis_* slot_start}]
set_output_delay {*}$outside -max 4000 [get_ports -filter "direction == output" s_axis_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" s_axis_*]

set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max 4000 [get_ports -filter "direction == input" s_axil_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" s_axil_*]
set_output_delay {*}$outside -max 4000 [get_ports -filter "direction == output" s_axil_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" s_axil_*]

# scan
source [file join [file dirname [info script]] kamakura_bds_scan.sdc]

# lanes, against the port clock that launches them since the lane window
# matters only in function mode
foreach port {0 1 2 3} {
  set outside [at_mean_arrival port_clk$port]
  set lane_ports [get_ports "port${port}_lane*_data* port${port}_lane*_marker"]
  set_output_delay {*}$outside -max 4000 $lane_ports
  set_output_delay {*}$outside -min 0 $lane_ports
}

# resets
source [file join [file dirname [info script]] kamakura_bds_resets.sdc]

source [file join [file dirname [info script]] kamakura_bds_drivers.sdc]
