source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 888.9 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# port clock
create_clock -name port_clk -period 1280 [get_ports port_clk]
set_clock_uncertainty -setup 35 [get_clocks port_clk]
set_clock_uncertainty -hold 10 [get_clocks port_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# function mode: the reset synchronizers are in use
set_case_analysis 0 [get_ports scan_mode]
# function mode: every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

set_load 5 [all_outputs]

# top-facing pins
source [file join [file dirname [info script]] bds_port_pins.sdc]

# scan
source [file join [file dirname [info script]] bds_port_scan.sdc]

# clock crossings
source [file join [file dirname [info script]] bds_port_crossings.sdc]

source [file join [file dirname [info script]] bds_port_drivers.sdc]
