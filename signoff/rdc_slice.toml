include = "signoff/rdc_slice.limits.toml"
design = "designs/rdc_slice.json"
patience = 4

# The workload run takes two more orders of the hits after a clk reset each, and power reads the
# bench's own order alone, as before those orders were added
[power]
workload = "test=workload +workload_seed=5"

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

# UNUSED FLIT FIELDS
[[allow]]
what = "constant_output"
names = [
  "out_flit[7]", "out_flit[12]", "out_flit[13]", "out_flit[66]", "out_flit[67]", "out_flit[68]",
  "out_flit[69]", "out_flit[70]", "out_flit[71]", "out_flit[72]", "out_flit[73]", "out_flit[74]",
  "out_flit[75]", "out_flit[76]", "out_flit[77]", "out_flit[78]", "out_flit[79]", "out_flit[80]",
  "out_flit[81]", "out_flit[82]", "out_flit[83]", "out_flit[84]", "out_flit[85]", "out_flit[86]",
  "out_flit[87]", "out_flit[88]", "out_flit[89]", "out_flit[90]", "out_flit[91]", "out_flit[92]",
  "out_flit[93]", "out_flit[94]", "out_flit[95]"
]
reason = "the reserved bits 7 and 95:66 and the source socket 13:12 of every slice flit are sent as zero, as the flit format of the interface specification gives them"

[[allow]]
what = "unread_input"
names = [
  "in_ls_flit[6]", "in_ls_flit[7]", "in_ls_flit[14]", "in_ls_flit[15]", "in_ls_flit[16]",
  "in_ls_flit[17]", "in_ls_flit[18]", "in_ls_flit[19]", "in_ls_flit[24]", "in_ls_flit[25]",
  "in_ls_flit[26]", "in_ls_flit[27]", "in_ls_flit[28]", "in_ls_flit[66]", "in_ls_flit[67]",
  "in_ls_flit[68]", "in_ls_flit[69]", "in_ls_flit[70]", "in_ls_flit[71]", "in_ls_flit[72]",
  "in_ls_flit[73]", "in_ls_flit[74]", "in_ls_flit[75]", "in_ls_flit[76]", "in_ls_flit[77]",
  "in_ls_flit[78]", "in_ls_flit[79]", "in_ls_flit[80]", "in_ls_flit[81]", "in_ls_flit[82]",
  "in_ls_flit[83]", "in_ls_flit[84]", "in_ls_flit[85]", "in_ls_flit[86]", "in_ls_flit[87]",
  "in_ls_flit[88]", "in_ls_flit[89]", "in_ls_flit[90]", "in_ls_flit[91]", "in_ls_flit[92]",
  "in_ls_flit[93]", "in_ls_flit[94]", "in_ls_flit[95]", "in_rf_flit[6]", "in_rf_flit[7]",
  "in_rf_flit[14]", "in_rf_flit[15]", "in_rf_flit[16]", "in_rf_flit[17]", "in_rf_flit[18]",
  "in_rf_flit[19]", "in_rf_flit[24]", "in_rf_flit[25]", "in_rf_flit[26]", "in_rf_flit[27]",
  "in_rf_flit[28]", "in_rf_flit[66]", "in_rf_flit[67]", "in_rf_flit[68]", "in_rf_flit[69]",
  "in_rf_flit[70]", "in_rf_flit[71]", "in_rf_flit[72]", "in_rf_flit[73]", "in_rf_flit[74]",
  "in_rf_flit[75]", "in_rf_flit[76]", "in_rf_flit[77]", "in_rf_flit[78]", "in_rf_flit[79]",
  "in_rf_flit[80]", "in_rf_flit[81]", "in_rf_flit[82]", "in_rf_flit[83]", "in_rf_flit[84]",
  "in_rf_flit[85]", "in_rf_flit[86]", "in_rf_flit[87]", "in_rf_flit[88]", "in_rf_flit[89]",
  "in_rf_flit[90]", "in_rf_flit[91]", "in_rf_flit[92]", "in_rf_flit[93]", "in_rf_flit[94]",
  "in_rf_flit[95]"
]
reason = "a slice does not read the beat bit 6 or the line bits 28:26, which serve only the top's slice decode (the steer register does not even drive them), the reserved bits 7 and 95:66, the destination node and socket 19:14, which the top has already used to steer the flit, or the requester socket 25:24"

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
