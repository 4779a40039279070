include = "signoff/pcie_rxtl.limits.toml"
design = "design.json"

[files]
synth = "build/pcie_rxtl/synth/1_2_yosys.v"
odb = "build/pcie_rxtl/final/6_final.odb"
gds = "build/pcie_rxtl/final/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
