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

[[mode]]
name = "shift"
sdc = ["constraints/bf_partition.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

# The focus tables stand in the rest of the RTL that the bench builds around this partition.
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]
