# each lane's data and marker are timed against their own forwarded clock at the
# pins, so the window is [-40, +40] ps around the clock edge
foreach port {0 1 2 3} {
  foreach lane {0 1 2 3} {
    set lane_clock port${port}_lane${lane}_clk
    set lane_ports [get_ports "port${port}_lane${lane}_data* port${port}_lane${lane}_marker"]
    set_output_delay -clock $lane_clock -max -40 $lane_ports
    set_output_delay -clock $lane_clock -min 40 $lane_ports
    # data and its forwarded clock leave on the same port_clk edge, so setup and
    # hold are both checked against that edge at the pins
    set_multicycle_path 0 -setup -to $lane_ports
    set_multicycle_path -1 -hold -to $lane_ports
  }
}
