kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 0.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "core_clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[routing]
top_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_256x32 = 4.0
