# kamakura-bds top level, limits of the specification
kind = "block"
kit = "asap7"
cells = 86000                      # ceiling: twice the 43,000 cells of the first synthesis, which corrected the planned 18,000

[limits]
ir_drop_pct = 2.0                  # 3% per rail, shared as 2% in the top and 1% in each port partition

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 4.0, fakeram7_256x32 = 2.5, fakeram7_64x28 = 1.0 }

# scan shift: every clock at 100 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["port_clk*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["cfg_clk", "cfg_clk_out"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.050]
optional = true                    # the divider is bypassed in shift

[[timing.clock]]
name = ["port*_lane*_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]
optional = true

# functional
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8889                 # 1.125 GHz
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["cfg_clk", "cfg_clk_out"]
modes = ["func"]
period_ns = 1.7778                 # core_clk divided by two
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = ["port_clk*"]
modes = ["func"]
period_ns = 1.28                   # 781.25 MHz
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["port*_lane*_clk"]
modes = ["func"]
period_ns = 1.28                   # forwarded from port_clk<p>
uncertainty_ns = [0.010, 0.035]

# functional port budgets
[[timing.port]]
name = ["port*_lane*_data*", "port*_lane*_marker"]
modes = ["func"]
output_ns = [0.040, -0.040]        # every bit within 40 ps of its lane clock's rising edge at the pins
against = "pin"

[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

[[timing.port]]
name = ["slot_start"]
modes = ["func"]
input_ns = [0.0, 0.490]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained workload: 16 destinations over four ports, 200-word slots, 8-word guard, 64-byte packets
[[goal]]
figure = "bench_line_gbps"
min = 189.9                        # 4 x 50 Gb/s x 190 payload words of 200; the margin is print rounding only

[[goal]]
figure = "bench_slot_latency_cycles"
max = 10                           # slot start to the burst's first word in the port FIFO

# outline fixed at RTL freeze: 325.51 x 192.78 um
[[goal]]
figure = "die_area_um2"
max = 62753
