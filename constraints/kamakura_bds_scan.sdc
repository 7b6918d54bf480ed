# scan chains, 40% of the period outside: chain 4p+3 shifts on port_clk<p> and
# runs on through that port's lane registers, the others shift on core_clk
set outside [at_mean_arrival core_clk]
set scan_delay [expr {0.4 * [get_property [get_clocks core_clk] period]}]
foreach chain {0 1 2 4 5 6 8 9 10 12 13 14 16 17 18 19} {
  set_input_delay {*}$outside -max $scan_delay [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $scan_delay [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

foreach port {0 1 2 3} {
  set chain [expr {4 * $port + 3}]
  set outside [at_mean_arrival port_clk$port]
  set scan_delay [expr {0.4 * [get_property [get_clocks port_clk$port] period]}]
  set_input_delay {*}$outside -max $scan_delay [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $scan_delay [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}
