source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 888.9 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# register clock
source [file join [file dirname [info script]] kamakura_bds_clock_mux.sdc]

# cfg_clk is defined on the clock mux after the divider's toggle register,
# because a generated clock on the register's own output stops the tree builder
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 $cfg_clock_pin
create_generated_clock -name cfg_clk_out -source $cfg_clock_pin -master_clock cfg_clk -combinational [get_ports cfg_clk_out]
set_clock_uncertainty -setup 50 [get_clocks {cfg_clk cfg_clk_out}]
set_clock_uncertainty -hold 10 [get_clocks {cfg_clk cfg_clk_out}]

# the timer gives a generated clock no period until it times, so the constraints
# that need cfg_clk's period take it from core_clk
set cfg_period [expr {2 * [get_property [get_clocks core_clk] period]}]

# port clocks and forwarded lane clocks
foreach port {0 1 2 3} {
  create_clock -name port_clk$port -period 1280 [get_ports port_clk$port]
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

# function mode: the divider drives cfg_clk and the reset synchronizers are in use
set_case_analysis 0 [get_ports scan_mode]
# function mode: every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

set_load 5 [all_outputs]

# stream
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 400 [get_ports -filter "direction == input" s_axis_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" s_axis_*]
set_output_delay {*}$outside -max 400 [get_ports -filter "direction == output" s_axis_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" s_axis_*]

# slot start
set_input_delay {*}$outside -max 490 [get_ports slot_start]
set_input_delay {*}$outside -min 0 [get_ports slot_start]

# register interface
set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max 890 [get_ports -filter "direction == input" s_axil_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" s_axil_*]
set_output_delay {*}$outside -max 890 [get_ports -filter "direction == output" s_axil_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" s_axil_*]

# lanes
source [file join [file dirname [info script]] kamakura_bds_lanes.sdc]

# resets
source [file join [file dirname [info script]] kamakura_bds_resets.sdc]

# scan
source [file join [file dirname [info script]] kamakura_bds_scan.sdc]

source [file join [file dirname [info script]] kamakura_bds_drivers.sdc]
