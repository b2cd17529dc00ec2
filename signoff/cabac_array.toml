include = "signoff/cabac_array.limits.toml"
design = "designs/cabac_array.json"
patience = 4

[files]
synth = "build/cabac_array/results/asap7/cabac_array/base/1_2_yosys.v"
odb = "build/cabac_array/results/asap7/cabac_array/power_eco/6_final.odb"
gds = "build/cabac_array/results/asap7/cabac_array/power_eco/6_final.gds"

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
gds = "build/cabac_row/results/asap7/cabac_row/rtl_eco/6_final.gds"
lib = { slow = "build/cabac_row/views/cabac_row_slow.lib", fast = "build/cabac_row/views/cabac_row_fast.lib", typical = "build/cabac_row/views/cabac_row_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by our own script after synthesis"

# CONSTANT AND UNREAD PORTS
# The AXI fields that the interface fixes are tied off in the netlist.
[[allow]]
what = "constant_output"
names = ["axi_rd_araddr[0]", "axi_rd_araddr[1]", "axi_rd_araddr[2]", "axi_rd_araddr[3]",
  "axi_wr_awaddr[0]", "axi_wr_awaddr[1]", "axi_wr_awaddr[2]", "axi_wr_awaddr[3]"]
reason = "every burst starts on a 16-byte beat boundary"

[[allow]]
what = "constant_output"
names = ["axi_rd_arid", "axi_wr_awid", "axi_rd_arsize", "axi_wr_awsize", "axi_rd_arburst", "axi_wr_awburst",
  "axi_rd_arcache", "axi_wr_awcache", "axi_rd_arprot", "axi_wr_awprot"]
reason = "one ID, 16-byte beats, INCR bursts, cache 0b0011 and protection 0, as the interface fixes them"

[[allow]]
what = "constant_output"
names = ["axi_rd_arlen[4]", "axi_rd_arlen[5]", "axi_rd_arlen[6]", "axi_rd_arlen[7]",
  "axi_wr_awlen[5]", "axi_wr_awlen[6]", "axi_wr_awlen[7]"]
reason = "bursts end at 256-byte boundaries, so no burst is longer than 16 beats"

[[allow]]
what = "constant_output"
names = ["axi_wr_wstrb[0]", "axi_wr_wstrb[1]", "axi_wr_wstrb[2]", "axi_wr_wstrb[3]",
  "axi_wr_wstrb[4]", "axi_wr_wstrb[5]", "axi_wr_wstrb[6]", "axi_wr_wstrb[7]"]
reason = "every beat writes its lower eight bytes; only a row's last odd record leaves the upper half out"

[[allow]]
what = "unread_input"
names = ["axi_rd_rid", "axi_wr_bid", "axi_rd_rresp[0]", "ahb_htrans[0]"]
reason = "reads come back in order under one AXI ID, OKAY and EXOKAY are taken alike, and so are SEQ and NONSEQ transfers"

# CLOCK-DOMAIN CROSSINGS
# The AHB registers reach the core through a request and acknowledge
# handshake. The request, its acknowledge, the core's reset flag and its
# return, and both interrupt levels each pass two flops.
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.request_seen", "u_bridge.reset_flag", "u_bridge.reset_seen",
  "u_core_registers.irq_error", "u_core_registers.irq_slice_done"]
reason = "request and acknowledge of the register handshake, the core reset flag and its return, and the two interrupt levels"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.reset_out_n", "u_core_reset.reset_stage1"]
reason = "core reset, asserted asynchronously and released through two core_clk flops"

# The fabric's hold registers are loaded at launch and stay still while the
# request is high; the core takes them on the synchronized request. The
# core's response is held from its access until the next one, and the
# fabric takes it on the synchronized acknowledge.
[[crossing]]
scheme = "qualified"
from = ["u_bridge.core_address", "u_bridge.core_write", "u_bridge.core_write_data",
  "u_bridge.core_entry_base", "u_bridge.core_first_row", "u_bridge.core_out_base", "u_bridge.core_out_stride",
  "u_bridge.core_params", "u_bridge.core_row_count", "u_bridge.core_sync_enabled", "u_bridge.core_tiles_enabled"]
reason = "register access and slice descriptor held in fabric flops for the length of the request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.read_data", "u_bridge.response_error"]
reason = "core response held in core flops from its access until the next request"

# PASS-THROUGH STAGE 1
# ref_in has no minimum input delay, so the stage 1 flops are clocked about
# 130 ps ahead of the top's mean arrival at the slow corner. They meet hold on their own, and
# the long wire to stage 2 at the east end gains the same time.
[[timing.offset]]
name = ["u_passthrough.stage1_*"]
reason = "pass-through stage 1 clocked ahead of the mean for hold on ref_in, which has no minimum input delay"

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

[power]
# Bumps of each rail stand 50 um apart, VSS offset from VDD by half the
# pitch both ways, each on one of the mesh's M9 straps. A bump is fed at
# three points 6 um apart along its strap, under its 16 um pad.
sources.VDD = [
  ["M9", 32.108, 19.0], ["M9", 32.108, 25.0], ["M9", 32.108, 31.0], ["M9", 82.108, 19.0],
  ["M9", 82.108, 25.0], ["M9", 82.108, 31.0], ["M9", 132.108, 19.0], ["M9", 132.108, 25.0],
  ["M9", 132.108, 31.0], ["M9", 182.108, 19.0], ["M9", 182.108, 25.0], ["M9", 182.108, 31.0],
  ["M9", 232.108, 19.0], ["M9", 232.108, 25.0], ["M9", 232.108, 31.0], ["M9", 32.108, 69.0],
  ["M9", 32.108, 75.0], ["M9", 32.108, 81.0], ["M9", 82.108, 69.0], ["M9", 82.108, 75.0],
  ["M9", 82.108, 81.0], ["M9", 132.108, 69.0], ["M9", 132.108, 75.0], ["M9", 132.108, 81.0],
  ["M9", 182.108, 69.0], ["M9", 182.108, 75.0], ["M9", 182.108, 81.0], ["M9", 232.108, 69.0],
  ["M9", 232.108, 75.0], ["M9", 232.108, 81.0], ["M9", 32.108, 119.0], ["M9", 32.108, 125.0],
  ["M9", 32.108, 131.0], ["M9", 82.108, 119.0], ["M9", 82.108, 125.0], ["M9", 82.108, 131.0],
  ["M9", 132.108, 119.0], ["M9", 132.108, 125.0], ["M9", 132.108, 131.0], ["M9", 182.108, 119.0],
  ["M9", 182.108, 125.0], ["M9", 182.108, 131.0], ["M9", 232.108, 119.0], ["M9", 232.108, 125.0],
  ["M9", 232.108, 131.0], ["M9", 32.108, 169.0], ["M9", 32.108, 175.0], ["M9", 32.108, 181.0],
  ["M9", 82.108, 169.0], ["M9", 82.108, 175.0], ["M9", 82.108, 181.0], ["M9", 132.108, 169.0],
  ["M9", 132.108, 175.0], ["M9", 132.108, 181.0], ["M9", 182.108, 169.0], ["M9", 182.108, 175.0],
  ["M9", 182.108, 181.0], ["M9", 232.108, 169.0], ["M9", 232.108, 175.0], ["M9", 232.108, 181.0],
  ["M9", 32.108, 219.0], ["M9", 32.108, 225.0], ["M9", 32.108, 231.0], ["M9", 82.108, 219.0],
  ["M9", 82.108, 225.0], ["M9", 82.108, 231.0], ["M9", 132.108, 219.0], ["M9", 132.108, 225.0],
  ["M9", 132.108, 231.0], ["M9", 182.108, 219.0], ["M9", 182.108, 225.0], ["M9", 182.108, 231.0],
  ["M9", 232.108, 219.0], ["M9", 232.108, 225.0], ["M9", 232.108, 231.0], ["M9", 32.108, 269.0],
  ["M9", 32.108, 275.0], ["M9", 32.108, 281.0], ["M9", 82.108, 269.0], ["M9", 82.108, 275.0],
  ["M9", 82.108, 281.0], ["M9", 132.108, 269.0], ["M9", 132.108, 275.0], ["M9", 132.108, 281.0],
  ["M9", 182.108, 269.0], ["M9", 182.108, 275.0], ["M9", 182.108, 281.0], ["M9", 232.108, 269.0],
  ["M9", 232.108, 275.0], ["M9", 232.108, 281.0],
]
sources.VSS = [
  ["M9", 55.108, 44.0], ["M9", 55.108, 50.0], ["M9", 55.108, 56.0], ["M9", 105.108, 44.0],
  ["M9", 105.108, 50.0], ["M9", 105.108, 56.0], ["M9", 155.108, 44.0], ["M9", 155.108, 50.0],
  ["M9", 155.108, 56.0], ["M9", 205.108, 44.0], ["M9", 205.108, 50.0], ["M9", 205.108, 56.0],
  ["M9", 255.108, 44.0], ["M9", 255.108, 50.0], ["M9", 255.108, 56.0], ["M9", 55.108, 94.0],
  ["M9", 55.108, 100.0], ["M9", 55.108, 106.0], ["M9", 105.108, 94.0], ["M9", 105.108, 100.0],
  ["M9", 105.108, 106.0], ["M9", 155.108, 94.0], ["M9", 155.108, 100.0], ["M9", 155.108, 106.0],
  ["M9", 205.108, 94.0], ["M9", 205.108, 100.0], ["M9", 205.108, 106.0], ["M9", 255.108, 94.0],
  ["M9", 255.108, 100.0], ["M9", 255.108, 106.0], ["M9", 55.108, 144.0], ["M9", 55.108, 150.0],
  ["M9", 55.108, 156.0], ["M9", 105.108, 144.0], ["M9", 105.108, 150.0], ["M9", 105.108, 156.0],
  ["M9", 155.108, 144.0], ["M9", 155.108, 150.0], ["M9", 155.108, 156.0], ["M9", 205.108, 144.0],
  ["M9", 205.108, 150.0], ["M9", 205.108, 156.0], ["M9", 255.108, 144.0], ["M9", 255.108, 150.0],
  ["M9", 255.108, 156.0], ["M9", 55.108, 194.0], ["M9", 55.108, 200.0], ["M9", 55.108, 206.0],
  ["M9", 105.108, 194.0], ["M9", 105.108, 200.0], ["M9", 105.108, 206.0], ["M9", 155.108, 194.0],
  ["M9", 155.108, 200.0], ["M9", 155.108, 206.0], ["M9", 205.108, 194.0], ["M9", 205.108, 200.0],
  ["M9", 205.108, 206.0], ["M9", 255.108, 194.0], ["M9", 255.108, 200.0], ["M9", 255.108, 206.0],
  ["M9", 55.108, 244.0], ["M9", 55.108, 250.0], ["M9", 55.108, 256.0], ["M9", 105.108, 244.0],
  ["M9", 105.108, 250.0], ["M9", 105.108, 256.0], ["M9", 155.108, 244.0], ["M9", 155.108, 250.0],
  ["M9", 155.108, 256.0], ["M9", 205.108, 244.0], ["M9", 205.108, 250.0], ["M9", 205.108, 256.0],
  ["M9", 255.108, 244.0], ["M9", 255.108, 250.0], ["M9", 255.108, 256.0],
]
