include = "signoff/porlock_ha.limits.toml"
design = "designs/porlock_ha.json"
# four banks and the spine, about 150,000 cells flat: every tool gets three times its time
patience = 3

[files]
synth = "build/porlock_ha/synth.v"
odb = "build/porlock_ha/results/asap7/porlock_ha/eco/6_final.odb"
gds = "build/porlock_ha/results/asap7/porlock_ha/eco/6_final.gds"

# the bumps as feed points on the M9 straps, each rail on a 50 um grid over its own straps
# (Porlock-HA integration notes, section Power), for the 255.528 x 248.94 um outline
[power]
sources.VSS = [["M9", 25.0, 25.0], ["M9", 25.0, 75.0], ["M9", 25.0, 125.0], ["M9", 25.0, 175.0], ["M9", 25.0, 225.0], ["M9", 75.0, 25.0], ["M9", 75.0, 75.0], ["M9", 75.0, 125.0], ["M9", 75.0, 175.0], ["M9", 75.0, 225.0], ["M9", 125.0, 25.0], ["M9", 125.0, 75.0], ["M9", 125.0, 125.0], ["M9", 125.0, 175.0], ["M9", 125.0, 225.0], ["M9", 175.0, 25.0], ["M9", 175.0, 75.0], ["M9", 175.0, 125.0], ["M9", 175.0, 175.0], ["M9", 175.0, 225.0], ["M9", 225.0, 25.0], ["M9", 225.0, 75.0], ["M9", 225.0, 125.0], ["M9", 225.0, 175.0], ["M9", 225.0, 225.0]]
sources.VDD = [["M9", 50.0, 50.0], ["M9", 50.0, 100.0], ["M9", 50.0, 150.0], ["M9", 50.0, 200.0], ["M9", 100.0, 50.0], ["M9", 100.0, 100.0], ["M9", 100.0, 150.0], ["M9", 100.0, 200.0], ["M9", 150.0, 50.0], ["M9", 150.0, 100.0], ["M9", 150.0, 150.0], ["M9", 150.0, 200.0], ["M9", 200.0, 50.0], ["M9", 200.0, 100.0], ["M9", 200.0, 150.0], ["M9", 200.0, 200.0], ["M9", 250.0, 50.0], ["M9", 250.0, 100.0], ["M9", 250.0, 150.0], ["M9", 250.0, 200.0]]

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

# the bench's allocation checks on both sides of the retire window: a late credit must be
# refused as a candidate passed with an entry free, an early one as an entry reused before its retire
[[fault]]
patch = "tests/cases/credit_late.patch"
fails = "bench:run/test=reach"

[[fault]]
patch = "tests/cases/credit_early.patch"
fails = "bench:run/test=workload"

# DR-32: the idle condition without the held response slots must fail the idle run
[[fault]]
patch = "tests/cases/idle_held_ignored.patch"
fails = "bench:run/test=idle"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized by sync_2ff in reset_ctl; in shift mode it is a timed south-edge input"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

# The hardened partition, with the views that its flow writes (make bank-views). It has no
# netlist key, which takes a SPICE netlist for LVS and would make it a plain macro: its own run's
# report stands for its DRC and LVS, and levels checks that run against the same GDS and RTL.
[[macro]]
name = "ha_bank"
lef = "build/ha_bank/views/ha_bank.lef"
gds = "build/ha_bank/views/6_final.gds"
lib = { slow = "build/ha_bank/views/ha_bank_slow.lib", typical = "build/ha_bank/views/ha_bank_typ.lib", fast = "build/ha_bank/views/ha_bank_fast.lib" }
report = "build/signoff/ha_bank/report.json"
