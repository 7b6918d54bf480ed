# the resets are asynchronous and enter reset synchronizers in the domains they
# reset, in the top and again in each partition (port_rst_n also a two-stage
# synchronizer on core_clk there), so each is bounded to one period of the
# fastest clock it reaches and has no hold check
set_max_delay 888.9 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 1777.8 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
set_max_delay 888.9 -ignore_clock_latency -from [get_ports port_rst_n*]
set_false_path -hold -from [get_ports port_rst_n*]
