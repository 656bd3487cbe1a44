include = "signoff/porlock_ha.limits.toml"
design = "designs/porlock_ha.json"

[files]
synth = "build/porlock_ha/synth.v"
odb = "build/porlock_ha/final.odb"
gds = "build/porlock_ha/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/porlock_ha.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/porlock_ha.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "asynchronous reset pin, synchronized by sync_2ff in reset_ctl"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

# the hardened partition; its views are added once the bank is routed
[[macro]]
name = "ha_bank"
