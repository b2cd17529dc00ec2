include = "signoff/cabac_row.limits.toml"
design = "designs/cabac_row.json"

[files]
synth = "build/cabac_row/results/asap7/cabac_row/rtl_eco/1_2_yosys.v"
odb = "build/cabac_row/results/asap7/cabac_row/rtl_eco/6_final.odb"
gds = "build/cabac_row/results/asap7/cabac_row/rtl_eco/6_final.gds"

# Engine port budgets are the project's own: each side of an engine boundary
# keeps 35% of the period, so 65% lies outside the engine. At least 30 ps
# lies outside on every input, the clock-to-output of the top's flop.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.030, 0.722]
output_ns = [0.0, 0.722]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.030, 6.5]
output_ns = [0.0, 6.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/cabac_row_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/cabac_row_scan_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# CtDepth is at most 3 with CTBs of 16 to 64 samples and 8x8 coding units,
# so bit 2 of each column's depth field in the above-row word is always
# zero. The word keeps the field's full width, and the parser reads two bits.
[[allow]]
what = "unread_input"
names = ["above_read_data[2]", "above_read_data[6]", "above_read_data[10]", "above_read_data[14]",
  "above_read_data[18]", "above_read_data[22]", "above_read_data[26]", "above_read_data[30]"]
reason = "bit 2 of each 3-bit CtDepth field of the above-row word is always zero and is not read"

# The reserved command bit rides along for the planned Rice adaptation
# change. The engine has no logic that test mode changes, because its clock
# gate takes scan_en as test enable and every flop resets synchronously, but
# it keeps the test port that both levels share.
[[allow]]
what = "unread_input"
names = ["command_reserved", "test_mode"]
reason = "command_reserved is reserved for the Rice adaptation change and test_mode has no load inside the engine"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by our own script after synthesis"

# The top's SRAMs, for the top-level bench that tests the engine where it stands
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]
