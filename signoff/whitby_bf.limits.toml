kind = "block"
kit = "asap7"
cells = 60000                       # twice the estimate of 30,000 cells at the top

[limits]
ir_drop_pct = 1.0                   # half of the 2% shared between the two levels

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0      # each focus table

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.7407                  # 1.35 GHz
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["axi_aclk"]
modes = ["func"]
period_ns = 1.4814                  # 675 MHz, half rate, same source as clk
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.025]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.300]             # the channelizer abuts

[[timing.port]]
name = ["beam_*"]
modes = ["func"]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_beam_cycles_per_sample"
max = 8.0                           # one sample per beam every 8 cycles

# Outline fixed at RTL freeze: 434.592 x 213.84 um, about twice as wide as tall
[[goal]]
figure = "die_area_um2"
min = 92840.0
max = 93030.0
