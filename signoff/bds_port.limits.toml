# kamakura-bds port partition, limits of the specification
# its port budgets are derived from the top level and kept with the implementation
kind = "block"
kit = "asap7"
cells = 24000                      # ceiling: twice the 12,000 cells of the first synthesis at PREFETCH_DEPTH 24, which corrected the planned 24,000

[limits]
ir_drop_pct = 1.0                  # 3% per rail, shared as 2% in the top and 1% in each port partition

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# scan shift: every clock at 100 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["port_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# functional
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8889                 # 1.125 GHz
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["port_clk"]
modes = ["func"]
period_ns = 1.28                   # 781.25 MHz
uncertainty_ns = [0.010, 0.035]

# outline fixed at RTL freeze: 66.36 x 66.36 um
[[goal]]
figure = "die_area_um2"
max = 4404
