include = "signoff/cabac_array.limits.toml"
design = "designs/cabac_array.json"
patience = 4

[files]
synth = "build/cabac_array/results/asap7/cabac_array/base/1_2_yosys.v"
odb = "build/cabac_array/results/asap7/cabac_array/base/6_final.odb"
gds = "build/cabac_array/results/asap7/cabac_array/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cabac_array_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/cabac_array_scan_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "cabac_row"
lef = "build/cabac_row/views/cabac_row.lef"
gds = "build/cabac_row/results/asap7/cabac_row/base/6_final.gds"
lib = { slow = "build/cabac_row/views/cabac_row_slow.lib", fast = "build/cabac_row/views/cabac_row_fast.lib", typical = "build/cabac_row/views/cabac_row_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by our own script after synthesis"

# PORTS THE LOCKED LIMITS LEAVE OUT
# In func the scan ports keep the AXI budget, and in scan_shift the functional
# ports keep their func budgets; every port has the locked driver and load.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.444]
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "axi_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["scan_shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ref_in_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.611]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ref_out_*"
modes = ["scan_shift"]
output_ns = [0.0, 0.556]
load_ff = 5

[[timing.port]]
name = "*"
modes = ["scan_shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
