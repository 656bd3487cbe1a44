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

# the flow swaps flops for scan flops and stitches the chains after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement, so the synthesized netlist has none"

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

# the hardened partition, with the views that its flow writes (make bank-views)
[[macro]]
name = "ha_bank"
lef = "build/ha_bank/views/ha_bank.lef"
gds = "build/ha_bank/views/6_final.gds"
lib = { slow = "build/ha_bank/views/ha_bank_slow.lib", typical = "build/ha_bank/views/ha_bank_typ.lib", fast = "build/ha_bank/views/ha_bank_fast.lib" }
netlist = "build/ha_bank/views/6_final.v"
report = "build/signoff/ha_bank/report.json"
