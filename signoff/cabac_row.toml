include = "signoff/cabac_row.limits.toml"
design = "designs/cabac_row.json"

[files]
synth = "build/cabac_row/results/asap7/cabac_row/base/1_synth.v"
odb = "build/cabac_row/results/asap7/cabac_row/base/6_final.odb"
gds = "build/cabac_row/results/asap7/cabac_row/base/6_final.gds"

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by our own script after synthesis"
