# the core reset term's gate made 200 ps slow, so that its paths outlast the cfg_clk paths at the
# handshake outputs; the model's steps must stop the session before a view is written
set term [get_cells axil_last_edge_core_up]
set term_output [get_pins -of_objects $term -filter "direction == output"]
foreach pin [get_pins -of_objects $term -filter "direction == input"] {
  set_assigned_delay -cell -from $pin -to $term_output 200
}
source $::env(MODEL_FAULT_STEPS)
utl::error FLW 908 "the model's steps passed with the core reset term 200 ps slow"
