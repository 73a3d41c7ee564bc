include = "signoff/pmon.limits.toml"
design = "design.json"

[files]
synth = "build/pmon/synth/pmon.v"
odb = "build/pmon/final/pmon.odb"
gds = "build/pmon/final/pmon.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]
