include = "signoff/wgs_top.limits.toml"
design = "designs/wgs_top.json"

[files]
synth = "build/wgs_top/synth.v"
odb = "build/wgs_top/final.odb"
gds = "build/wgs_top/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]
