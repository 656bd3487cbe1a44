include = "signoff/porlock_ha.limits.toml"
design = "designs/porlock_ha.json"

[files]
synth = "build/porlock_ha/synth.v"
odb = "build/porlock_ha/final.odb"
gds = "build/porlock_ha/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]
