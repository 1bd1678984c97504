include = "signoff/mtu_bank.limits.toml"
design  = "designs/mtu_bank.json"

[files]
synth = "build/mtu_bank/1_synth.v"
odb   = "build/mtu_bank/final.odb"
gds   = "build/mtu_bank/final.gds"

[[mode]]
name = "func"
sdc  = ["flow/sdc/mtu_bank.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/mtu_bank.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

# Partition port budgets, derived from the top floorplan in the specification
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0
