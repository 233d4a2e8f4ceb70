kind = "block"
kit = "asap7"
cells = 130000                      # twice the estimate of 65,000 cells

[limits]
ir_drop_pct = 1.0                   # half of the 2% shared between the two levels

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_128x64 = 2.5      # each delay-line bank

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.7407                  # 1.35 GHz
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.025]

# Outline fixed at RTL freeze: 82.08 x 181.44 um, cells at 62% of the core at the start of placement
[[goal]]
figure = "die_area_um2"
min = 14878.0
max = 14908.0
