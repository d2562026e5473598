include = "signoff/rdc_slice.limits.toml"
design = "designs/rdc_slice.json"
patience = 4

[files]
synth = "build/rdc_slice/synth.v"
odb = "build/rdc_slice/final.odb"
gds = "build/rdc_slice/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/rdc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rdc_slice.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after global placement"

# PORT BUDGETS
# Every slice port faces a top register across up to 750 um of channel wire, about 700 ps at SS
# with repeaters, so the slice keeps the rest of the period on each side.
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
