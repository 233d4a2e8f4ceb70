include = "signoff/bf_partition.limits.toml"
design = "designs/bf_partition.json"
patience = 3

[files]
synth = "build/bf_partition/synth/synth.v"
def = "build/bf_partition/final/final.def"
gds = "build/bf_partition/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bf_partition.func.sdc"]
vars = { CLK_PERIOD_PS = "740.7" }

[[mode]]
name = "shift"
sdc = ["constraints/bf_partition.shift.sdc"]
vars = { CLK_PERIOD_PS = "740.7" }

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

# The focus tables stand in the rest of the RTL that the bench builds around this partition.
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# PORT BUDGETS
# Each functional port is registered next to its pin, and the boundary period is split 60% outside and 40% inside.
[[timing.port]]
name = ["rst_n", "smp_*", "seed_*"]
modes = ["func"]
input_ns = [0.0, 0.4444]

[[timing.port]]
name = ["psum_*"]
modes = ["func"]
output_ns = [0.0, 0.4444]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.4444]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.4444]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan and stitched after placement"

# PARTITION BENCH
# Drives the partition pins directly: seeds anywhere in their window, partials and held outputs checked every cycle.
[[extra_bench]]
top = "bf_partition_tb"
files = ["tb/bf_partition_tb.sv"]
plusargs = ["+test=seeds", "+test=clamp", "+test=reset", "+test=wrap"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchroniser to bypass; test_mode reaches it as a static net for the chip's test controller and is read only at the top"

# AREA AND POWER
# Release 1.3 keeps cell area and power at or below release 1.2's figures for this configuration (runs so16 to so19).
[[goal]]
figure = "cell_area_um2"
max = 6755.4

[[goal]]
figure = "power_mw"
max = 84.01
