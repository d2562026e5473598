include = "signoff/rdc_top.limits.toml"
design = "designs/rdc_top.json"
patience = 8

# The workload run takes two more orders of the hits after a clk reset each, and power reads the
# bench's own order alone, as before those orders were added
[power]
workload = "test=workload +workload_seed=5"

[files]
synth = "build/rdc_top/synth.v"
odb = "build/rdc_top/final.odb"
gds = "build/rdc_top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/rdc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rdc_top.shift.sdc"]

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

[[macro]]
name = "rdc_slice"
lef = "build/rdc_slice/views/rdc_slice.lef"
gds = "build/rdc_slice/final.gds"
lib = { slow = "build/rdc_slice/views/rdc_slice_SS.lib", typical = "build/rdc_slice/views/rdc_slice_TT.lib", fast = "build/rdc_slice/views/rdc_slice_FF.lib" }

# STRUCTURE
[[allow]]
what = "unread_input"
names = [
  "ls_in_flit[7]", "ls_in_flit[14]", "ls_in_flit[15]", "ls_in_flit[16]", "ls_in_flit[17]",
  "ls_in_flit[18]", "ls_in_flit[19]", "ls_in_flit[66]", "ls_in_flit[67]", "ls_in_flit[68]",
  "ls_in_flit[69]", "ls_in_flit[70]", "ls_in_flit[71]", "ls_in_flit[72]", "ls_in_flit[73]",
  "ls_in_flit[74]", "ls_in_flit[75]", "ls_in_flit[76]", "ls_in_flit[77]", "ls_in_flit[78]",
  "ls_in_flit[79]", "ls_in_flit[80]", "ls_in_flit[81]", "ls_in_flit[82]", "ls_in_flit[83]",
  "ls_in_flit[84]", "ls_in_flit[85]", "ls_in_flit[86]", "ls_in_flit[87]", "ls_in_flit[88]",
  "ls_in_flit[89]", "ls_in_flit[90]", "ls_in_flit[91]", "ls_in_flit[92]", "ls_in_flit[93]",
  "ls_in_flit[94]", "ls_in_flit[95]", "rf_in_flit[7]", "rf_in_flit[14]", "rf_in_flit[15]",
  "rf_in_flit[16]", "rf_in_flit[17]", "rf_in_flit[18]", "rf_in_flit[19]", "rf_in_flit[66]",
  "rf_in_flit[67]", "rf_in_flit[68]", "rf_in_flit[69]", "rf_in_flit[70]", "rf_in_flit[71]",
  "rf_in_flit[72]", "rf_in_flit[73]", "rf_in_flit[74]", "rf_in_flit[75]", "rf_in_flit[76]",
  "rf_in_flit[77]", "rf_in_flit[78]", "rf_in_flit[79]", "rf_in_flit[80]", "rf_in_flit[81]",
  "rf_in_flit[82]", "rf_in_flit[83]", "rf_in_flit[84]", "rf_in_flit[85]", "rf_in_flit[86]",
  "rf_in_flit[87]", "rf_in_flit[88]", "rf_in_flit[89]", "rf_in_flit[90]", "rf_in_flit[91]",
  "rf_in_flit[92]", "rf_in_flit[93]", "rf_in_flit[94]", "rf_in_flit[95]", "reg_wdata[10]",
  "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]",
  "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]",
  "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]",
  "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]",
  "reg_wdata[31]"
]
reason = "bit 7, the destination fields 19:14 and bits 95:66 of a link flit are read neither by the top nor by a slice, so the port registers do not store them (Irkutsk-RDC plan, section Top); only bits 9:0 of a register write reach a writable field, the node id in CONTROL and the error bits in ERROR (Irkutsk-RDC interface, section Register port)"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_sync.stage1"]
modes = ["func"]
reason = "the core reset pin is asynchronous and enters the clk domain only through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_register_port.u_reset_sync.u_sync.stage1"]
modes = ["func"]
reason = "the register port's reset pin is asynchronous and enters the reg_clk domain only through its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["acknowledge", "in_reset", "request"]
reason = "the register handshake: request crosses from reg_clk to clk, and acknowledge and in_reset from clk to reg_clk, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["request_write", "request_address", "request_data"]
to = ["u_register_block.write", "u_register_block.address", "u_register_block.write_data"]
reason = "the request fields are held stable while request is high, and the clk side captures them through a clock gate enabled by the synchronized request's rise"

[[crossing]]
scheme = "qualified"
from = ["response_data", "response_error"]
to = ["reg_rdata", "reg_error"]
reason = "the response is held stable while acknowledge is high, and the reg_clk side captures it only when the synchronized acknowledge is seen with request high"

[[crossing]]
scheme = "static"
from = [
  "u_slice*.out_flit[7]", "u_slice*.out_flit[12]", "u_slice*.out_flit[13]", "u_slice*.out_flit[66]",
  "u_slice*.out_flit[67]", "u_slice*.out_flit[68]", "u_slice*.out_flit[69]", "u_slice*.out_flit[70]",
  "u_slice*.out_flit[71]", "u_slice*.out_flit[72]", "u_slice*.out_flit[73]", "u_slice*.out_flit[74]",
  "u_slice*.out_flit[75]", "u_slice*.out_flit[76]", "u_slice*.out_flit[77]", "u_slice*.out_flit[78]",
  "u_slice*.out_flit[79]", "u_slice*.out_flit[80]", "u_slice*.out_flit[81]", "u_slice*.out_flit[82]",
  "u_slice*.out_flit[83]", "u_slice*.out_flit[84]", "u_slice*.out_flit[85]", "u_slice*.out_flit[86]",
  "u_slice*.out_flit[87]", "u_slice*.out_flit[88]", "u_slice*.out_flit[89]", "u_slice*.out_flit[90]",
  "u_slice*.out_flit[91]", "u_slice*.out_flit[92]", "u_slice*.out_flit[93]", "u_slice*.out_flit[94]",
  "u_slice*.out_flit[95]"
]
to = ["ls_out_flit", "rf_out_flit"]
reason = "a slice ties bits 7, 13:12 and 95:66 of its output flit to zero (the slice's constant outputs), so its timing view gives those pins no arc and they never change"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after global placement"

# PORT BUDGETS
# The link budgets of the specification hold in shift mode too
[[timing.port]]
name = ["ls_*"]
modes = ["shift"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["rf_*"]
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.540]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# A fifth of the 10 ns register clock on each side
[[timing.port]]
name = ["reg_*"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan ports take a fifth of the mode's period; in func mode scan_en is held at 0
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.227]
output_ns = [0.0, 0.227]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["clk", "rst_n", "reg_clk", "reg_rst_n"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# COVERAGE
[[coverage.exclude]]
module = "rdc_egress_scheduler"
text = ["if (ready_count[s][i] != 4'd15) begin"]
reason = "a slice keeps at most 15 packets announced and not yet granted in each egress queue, so a ready pulse never meets a full count"

[[coverage.exclude]]
module = "rdc_egress_scheduler"
text = ["credit_count[o][c] <= credit_sum[4] ? 4'd15 : credit_sum[3:0];"]
reason = "a link partner never returns more credits of a class than the 15 that the block counts, so the sum never passes 15"

[[coverage.exclude]]
module = "rdc_slice"
text = ["errors_due <= arrival_error ? errors_counted : errors_left;"]
reason = "rdc_top holds no credit for a flit of class 3 and drops it at the link ingress, so no slice of rdc_top receives one"
