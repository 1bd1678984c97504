# mtu_bank: the cache bank partition, eight copies in mtu_top
kind = "block"
kit = "asap7"
cells = 42000                      # twice the planned 21,000

[limits]
ir_drop_pct = 0.7                  # share of the 2.5% static drop, the top holds 1.8%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x34 = 2.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]
