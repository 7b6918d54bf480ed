# core_clk and port_clk meet only at the port FIFO: Gray pointers into two-stage
# synchronizers, and FIFO words that are written before the pointer that
# publishes them crosses. Both directions are bounded to one core_clk period,
# the faster source, so a Gray pointer's bits skew by less than one of its
# updates, and they have no hold check
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks port_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks port_clk]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks port_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks port_clk] -to [get_clocks core_clk]
