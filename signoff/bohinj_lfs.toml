include = "signoff/bohinj_lfs.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/bohinj_lfs/base/1_2_yosys.v"
odb = "build/flow/results/asap7/bohinj_lfs/base/6_final.odb"
gds = "build/flow/results/asap7/bohinj_lfs/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/macros/fakeregfile_64x64.sv"]
