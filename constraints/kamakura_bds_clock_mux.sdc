# the clock mux output of the divider, found from cfg_clk_out back through the
# forwarding cell and any tree buffers, since synthesis names the mux cell itself
set cfg_clock_pin [get_pins -of_objects [get_nets cfg_clk_out] -filter "direction == output"]
while {[llength [get_pins -of_objects [get_cells -of_objects $cfg_clock_pin] -filter "direction == input"]] == 1} {
  set buffer_input [get_pins -of_objects [get_cells -of_objects $cfg_clock_pin] -filter "direction == input"]
  set cfg_clock_pin [get_pins -of_objects [get_nets -of_objects $buffer_input] -filter "direction == output"]
}

# scan_mode, the mux's select, is held by case analysis in each mode, so the mux
# passes one clock and gates nothing, and no gating check is inferred between
# core_clk and the divider's output at its inputs
set_disable_inferred_clock_gating [get_cells -of_objects $cfg_clock_pin]
