include = "signoff/ha_bank.limits.toml"
design = "designs/ha_bank.json"

[files]
synth = "build/ha_bank/synth.v"
odb = "build/ha_bank/final.odb"
gds = "build/ha_bank/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]
