# every partition pin meets a register inside the partition and one in the top
# beside the partition's edge, so each path through a pin is split between the
# two levels: the partition keeps 60% of the clock period and the top 40%, which
# is the delay outside each pin

# core_clk pins, port_id among them since it is tied differently for each copy
set core_period [get_property [get_clocks core_clk] period]
set core_inputs [get_ports {port_id* cfg_port_enable slot_go next_* voq_rsp_* desc_rsp_* word_rsp_*}]
set core_outputs [get_ports {voq_req_* desc_req_* word_req_* commit_* event_*}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max [expr {0.4 * $core_period}] $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max [expr {0.4 * $core_period}] $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# port_clk pins
set port_period [get_property [get_clocks port_clk] period]
set outside [at_mean_arrival port_clk]
set_output_delay {*}$outside -max [expr {0.4 * $port_period}] [get_ports lane_word*]
set_output_delay {*}$outside -min 0 [get_ports lane_word*]

# resets
# the raw resets are asynchronous and enter reset synchronizers (port_rst_n also
# a two-stage synchronizer on core_clk), so each is bounded to one core_clk period
# of the mode and has no hold check
# in shift the bypass takes the resets straight to the registers, and the tester
# holds them while the chains shift, so there the bound is the shift period
# the input delay only gives the timer an arrival at each pin, and every path
# from it keeps the set_max_delay as its bound
set reset_ports [get_ports {core_rst_n port_rst_n}]
set_input_delay 0 -clock core_clk $reset_ports
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
