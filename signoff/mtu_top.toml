include = "signoff/mtu_top.limits.toml"
design = "design.json"

[files]
synth = "build/mtu_top/1_synth.v"
odb   = "build/mtu_top/final.odb"
gds   = "build/mtu_top/final.gds"

[[mode]]
name = "func"
sdc  = ["flow/sdc/mtu_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/mtu_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "mtu_bank"
lef  = "build/mtu_bank/views/mtu_bank.lef"
gds  = "build/mtu_bank/final.gds"
lib  = { slow = "build/mtu_bank/views/mtu_bank_ss.lib", typical = "build/mtu_bank/views/mtu_bank_tt.lib", fast = "build/mtu_bank/views/mtu_bank_ff.lib" }

# Port budgets the locked limits leave open: scan ports in func, every port in shift
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
