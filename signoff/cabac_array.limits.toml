kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.5

[timing]
max_delay_ns = 1.111

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "core_clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "fabric_clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ref_in_*"
modes = ["func"]
input_ns = [0.0, 0.611]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ref_out_*"
modes = ["func"]
output_ns = [0.0, 0.556]
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["scan_shift"]
output_ns = [0.0, 4.0]
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram7_64x256 = 6.0

[[goal]]
figure = "bench_bins_per_cycle"
min = 3.2
