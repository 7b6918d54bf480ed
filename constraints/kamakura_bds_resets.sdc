# the resets are asynchronous and enter reset synchronizers in the domains they
# reset, in the top and again in each partition (port_rst_n also a two-stage
# synchronizer on core_clk there), so each is bounded to one period of the
# fastest clock it reaches in the mode and has no hold check
# in shift the bypass takes the raw resets straight to registers across the whole
# die, and the tester holds them while the chains shift, so there the bound is the
# shift period
# the input delay only gives the timer an arrival at each pin, and every path
# from it keeps the set_max_delay as its bound
set core_period [get_property [get_clocks core_clk] period]
set_input_delay 0 -clock core_clk [get_ports {core_rst_n cfg_rst_n port_rst_n*}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports port_rst_n*]
set_false_path -hold -from [get_ports port_rst_n*]
