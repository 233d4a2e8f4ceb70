# The top at the 1.5 GHz grade of release 1.2: the same layout, constraints and locked limits as
# signoff/whitby_bf.toml, timed with clk at 666.667 ps and axi_aclk at exactly twice it, which the SDC takes
# from CLK_PERIOD_PS.
include = "signoff/whitby_bf.limits.toml"
design = "designs/whitby_bf_grade.json"
patience = 3
related_clocks = [["clk", "axi_aclk"]]

[files]
synth = "build/whitby_bf/synth/synth.v"
def = "build/whitby_bf/final/final.def"
gds = "build/whitby_bf/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/whitby_bf.func.sdc"]
vars = { CLK_PERIOD_PS = "666.667" }

[[mode]]
name = "shift"
sdc = ["constraints/whitby_bf.shift.sdc"]
vars = { CLK_PERIOD_PS = "666.667" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each into a two-flop synchroniser of its own clock that clocks assertion and release"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_aresetn"]
modes = ["shift"]
reason = "test_mode bypasses the synchronisers, and the tester drives both resets on the shift clock"

# SCAN PORT BUDGETS
# Functional mode only, which the locked limits leave out. Chain 8 starts and ends on axi_aclk registers
# and gets all but 0.7 ps of a clk period, as in the SDC. It comes first, because the first entry that matches binds.
[[timing.port]]
name = ["scan_in[8]"]
modes = ["func"]
input_ns = [0.0, 0.665]

[[timing.port]]
name = ["scan_out[8]"]
modes = ["func"]
output_ns = [0.0, 0.665]

# Chains 0 to 7 start in u_part0 and end in the top's clk registers by the west edge.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.100]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.100]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan and stitched after placement"

# The hardened partition, by its abstract and its timing views, each corner written in a session of its own.
# levels and the partitions' power come from the partition's run at the same clock.
[[macro]]
name = "bf_partition"
lef = "build/bf_partition/abstract/bf_partition.lef"
gds = "build/bf_partition/final/final.gds"
report = "build/signoff/bf_partition_grade/report.json"
lib = { slow = "build/bf_partition/abstract/bf_partition_SS.lib", typical = "build/bf_partition/abstract/bf_partition_TT.lib", fast = "build/bf_partition/abstract/bf_partition_FF.lib" }

# GRADE
# The grade's clocks, as goals on the periods that the SDC gives: axi_aclk is exactly twice clk.
[[goal]]
figure = "period_clk_ns"
max = 0.666667

[[goal]]
figure = "period_axi_aclk_ns"
max = 1.333334

# AREA AND POWER
# Release 1.3 keeps cell area and power at or below release 1.2's figures for this configuration (runs so16 to so19).
[[goal]]
figure = "cell_area_um2"
max = 2973.1

[[goal]]
figure = "power_mw"
max = 410.54
