# scan chains, 40% of the period outside: chains 0 to 2 shift on core_clk, and
# chain 3 on port_clk continues through the lane registers in the top
set outside [at_mean_arrival core_clk]
set scan_delay [expr {0.4 * [get_property [get_clocks core_clk] period]}]
set_input_delay {*}$outside -max $scan_delay [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$outside -max $scan_delay [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]

set outside [at_mean_arrival port_clk]
set scan_delay [expr {0.4 * [get_property [get_clocks port_clk] period]}]
set_input_delay {*}$outside -max $scan_delay [get_ports {scan_in[3]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$outside -max $scan_delay [get_ports {scan_out[3]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[3]}]
