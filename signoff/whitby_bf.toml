include = "signoff/whitby_bf.limits.toml"
design = "designs/whitby_bf.json"
patience = 3
related_clocks = [["clk", "axi_aclk"]]

[files]
synth = "build/whitby_bf/synth/synth.v"
def = "build/whitby_bf/final/final.def"
gds = "build/whitby_bf/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/whitby_bf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/whitby_bf.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]
