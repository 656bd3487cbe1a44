include = "signoff/ha_bank.limits.toml"
design = "designs/ha_bank.json"

[files]
synth = "build/ha_bank/results/asap7/ha_bank/base/1_2_yosys.v"
odb = "build/ha_bank/results/asap7/ha_bank/eco/6_final.odb"
gds = "build/ha_bank/results/asap7/ha_bank/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ha_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ha_bank.sdc"]

# the spine's crossbar answers a bank's own output within the cycle
[[timing.port]]
name = "xdout_ready"
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every other port meets a spine register one tile away
[[timing.port]]
name = "*"
input_ns = [0.0, 0.35]
output_ns = [-0.035, 0.761]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# the flow swaps flops for scan flops and stitches the chains after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement, so the synthesized netlist has none"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]
