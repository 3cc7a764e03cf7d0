include = "signoff/opstage.limits.toml"
design = "designs/opstage.json"

[files]
synth = "build/opstage/synth.v"
def = "build/opstage/final.def"
gds = "build/opstage/final.gds"

# SRAM macros inside the slices, with the project's own simulation models
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# Hardened slice, from its own layout
[[macro]]
name = "opstage_slice"
lef = "build/opstage_slice/opstage_slice.lef"
gds = "build/opstage_slice/final.gds"
lib = { slow = "build/opstage_slice/opstage_slice_slow.lib", typical = "build/opstage_slice/opstage_slice_typical.lib", fast = "build/opstage_slice/opstage_slice_fast.lib" }

# Modes, one constraint file that reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/opstage.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/opstage.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/opstage.sdc"]

# Scan data in shift, 3 ns of the 10 ns period outside the unit
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Functional pins keep their budgets in shift
[[timing.port]]
name = "op_in_*"
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "acc_out_*"
modes = ["shift"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name = ["el_out_*", "acc_in_*"]
modes = ["shift"]
input_ns = [0.0, 0.260]
output_ns = [0.0, 0.260]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Drivers and loads of every pin
[[timing.port]]
name = "acc_out_*"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Resets
# In shift the synchronizer flops are chain links and the tester holds both reset pins inactive.
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous reset pins, each entering only two-flop reset synchronizers (rst_n on clk, reg_rst_n on reg_clk and on clk)"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "the tester holds both reset pins inactive while the chains shift through the synchronizer flops"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_valid"]
reason = "register port request, from reg_clk into clk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.response_ack"]
reason = "register port acknowledge, from clk into reg_clk through a two-flop synchronizer"

# Register port data, held while it crosses
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_addr", "u_reg_port.request_wdata"]
reason = "the access is captured on reg_clk before the request rises and held until the acknowledge has crossed back; the core uses it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.response_data"]
reason = "read data is written once before the acknowledge rises and held until the request falls; the port takes it only on the synchronized acknowledge"

# In functional modes the scan pins are bounded like asynchronous pins, because scan_en is low
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func", "mbist"]
reason = "scan data is held by the tester and only shifted in while scan_en is high, which func and mbist hold low"

# Scan flops and chains are added by the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after the first placement; the top's own chains exist only in the layout"

# Drop analysis
# Bumps stand on a 43.2 um array on M9, VDD and VSS alternating across the width. Each feed point
# is the centre line of the nearest M9 strap of its net (VDD at 5.0 + 21.6k um, VSS at 8.2 + 21.6k um)
# at the bump's row. The VSS straps end at the last M8 VSS strap, 21 um short of the north
# edge, so the northmost VSS row has no feed point.
[power]
mode = "func"
sources.VDD = [
  ["M9", 26.6, 21.6], ["M9", 69.8, 21.6], ["M9", 113.0, 21.6], ["M9", 156.2, 21.6], ["M9", 199.4, 21.6],
  ["M9", 26.6, 64.8], ["M9", 69.8, 64.8], ["M9", 113.0, 64.8], ["M9", 156.2, 64.8], ["M9", 199.4, 64.8],
  ["M9", 26.6, 108.0], ["M9", 69.8, 108.0], ["M9", 113.0, 108.0], ["M9", 156.2, 108.0], ["M9", 199.4, 108.0],
  ["M9", 26.6, 151.2], ["M9", 69.8, 151.2], ["M9", 113.0, 151.2], ["M9", 156.2, 151.2], ["M9", 199.4, 151.2],
  ["M9", 26.6, 194.4], ["M9", 69.8, 194.4], ["M9", 113.0, 194.4], ["M9", 156.2, 194.4], ["M9", 199.4, 194.4],
  ["M9", 26.6, 237.6], ["M9", 69.8, 237.6], ["M9", 113.0, 237.6], ["M9", 156.2, 237.6], ["M9", 199.4, 237.6],
  ["M9", 26.6, 280.8], ["M9", 69.8, 280.8], ["M9", 113.0, 280.8], ["M9", 156.2, 280.8], ["M9", 199.4, 280.8],
  ["M9", 26.6, 324.0], ["M9", 69.8, 324.0], ["M9", 113.0, 324.0], ["M9", 156.2, 324.0], ["M9", 199.4, 324.0],
  ["M9", 26.6, 367.2], ["M9", 69.8, 367.2], ["M9", 113.0, 367.2], ["M9", 156.2, 367.2], ["M9", 199.4, 367.2],
  ["M9", 26.6, 410.4], ["M9", 69.8, 410.4], ["M9", 113.0, 410.4], ["M9", 156.2, 410.4], ["M9", 199.4, 410.4],
  ["M9", 26.6, 453.6], ["M9", 69.8, 453.6], ["M9", 113.0, 453.6], ["M9", 156.2, 453.6], ["M9", 199.4, 453.6],
  ["M9", 26.6, 496.8], ["M9", 69.8, 496.8], ["M9", 113.0, 496.8], ["M9", 156.2, 496.8], ["M9", 199.4, 496.8],
  ["M9", 26.6, 540.0], ["M9", 69.8, 540.0], ["M9", 113.0, 540.0], ["M9", 156.2, 540.0], ["M9", 199.4, 540.0],
  ["M9", 26.6, 583.2], ["M9", 69.8, 583.2], ["M9", 113.0, 583.2], ["M9", 156.2, 583.2], ["M9", 199.4, 583.2],
  ["M9", 26.6, 626.4], ["M9", 69.8, 626.4], ["M9", 113.0, 626.4], ["M9", 156.2, 626.4], ["M9", 199.4, 626.4],
  ["M9", 26.6, 669.6], ["M9", 69.8, 669.6], ["M9", 113.0, 669.6], ["M9", 156.2, 669.6], ["M9", 199.4, 669.6],
  ["M9", 26.6, 712.8], ["M9", 69.8, 712.8], ["M9", 113.0, 712.8], ["M9", 156.2, 712.8], ["M9", 199.4, 712.8],
  ["M9", 26.6, 756.0], ["M9", 69.8, 756.0], ["M9", 113.0, 756.0], ["M9", 156.2, 756.0], ["M9", 199.4, 756.0],
  ["M9", 26.6, 799.2], ["M9", 69.8, 799.2], ["M9", 113.0, 799.2], ["M9", 156.2, 799.2], ["M9", 199.4, 799.2],
  ["M9", 26.6, 842.4], ["M9", 69.8, 842.4], ["M9", 113.0, 842.4], ["M9", 156.2, 842.4], ["M9", 199.4, 842.4],
  ["M9", 26.6, 885.6], ["M9", 69.8, 885.6], ["M9", 113.0, 885.6], ["M9", 156.2, 885.6], ["M9", 199.4, 885.6],
]
sources.VSS = [
  ["M9", 51.4, 21.6], ["M9", 94.6, 21.6], ["M9", 137.8, 21.6], ["M9", 181.0, 21.6], ["M9", 224.2, 21.6],
  ["M9", 51.4, 64.8], ["M9", 94.6, 64.8], ["M9", 137.8, 64.8], ["M9", 181.0, 64.8], ["M9", 224.2, 64.8],
  ["M9", 51.4, 108.0], ["M9", 94.6, 108.0], ["M9", 137.8, 108.0], ["M9", 181.0, 108.0], ["M9", 224.2, 108.0],
  ["M9", 51.4, 151.2], ["M9", 94.6, 151.2], ["M9", 137.8, 151.2], ["M9", 181.0, 151.2], ["M9", 224.2, 151.2],
  ["M9", 51.4, 194.4], ["M9", 94.6, 194.4], ["M9", 137.8, 194.4], ["M9", 181.0, 194.4], ["M9", 224.2, 194.4],
  ["M9", 51.4, 237.6], ["M9", 94.6, 237.6], ["M9", 137.8, 237.6], ["M9", 181.0, 237.6], ["M9", 224.2, 237.6],
  ["M9", 51.4, 280.8], ["M9", 94.6, 280.8], ["M9", 137.8, 280.8], ["M9", 181.0, 280.8], ["M9", 224.2, 280.8],
  ["M9", 51.4, 324.0], ["M9", 94.6, 324.0], ["M9", 137.8, 324.0], ["M9", 181.0, 324.0], ["M9", 224.2, 324.0],
  ["M9", 51.4, 367.2], ["M9", 94.6, 367.2], ["M9", 137.8, 367.2], ["M9", 181.0, 367.2], ["M9", 224.2, 367.2],
  ["M9", 51.4, 410.4], ["M9", 94.6, 410.4], ["M9", 137.8, 410.4], ["M9", 181.0, 410.4], ["M9", 224.2, 410.4],
  ["M9", 51.4, 453.6], ["M9", 94.6, 453.6], ["M9", 137.8, 453.6], ["M9", 181.0, 453.6], ["M9", 224.2, 453.6],
  ["M9", 51.4, 496.8], ["M9", 94.6, 496.8], ["M9", 137.8, 496.8], ["M9", 181.0, 496.8], ["M9", 224.2, 496.8],
  ["M9", 51.4, 540.0], ["M9", 94.6, 540.0], ["M9", 137.8, 540.0], ["M9", 181.0, 540.0], ["M9", 224.2, 540.0],
  ["M9", 51.4, 583.2], ["M9", 94.6, 583.2], ["M9", 137.8, 583.2], ["M9", 181.0, 583.2], ["M9", 224.2, 583.2],
  ["M9", 51.4, 626.4], ["M9", 94.6, 626.4], ["M9", 137.8, 626.4], ["M9", 181.0, 626.4], ["M9", 224.2, 626.4],
  ["M9", 51.4, 669.6], ["M9", 94.6, 669.6], ["M9", 137.8, 669.6], ["M9", 181.0, 669.6], ["M9", 224.2, 669.6],
  ["M9", 51.4, 712.8], ["M9", 94.6, 712.8], ["M9", 137.8, 712.8], ["M9", 181.0, 712.8], ["M9", 224.2, 712.8],
  ["M9", 51.4, 756.0], ["M9", 94.6, 756.0], ["M9", 137.8, 756.0], ["M9", 181.0, 756.0], ["M9", 224.2, 756.0],
  ["M9", 51.4, 799.2], ["M9", 94.6, 799.2], ["M9", 137.8, 799.2], ["M9", 181.0, 799.2], ["M9", 224.2, 799.2],
  ["M9", 51.4, 842.4], ["M9", 94.6, 842.4], ["M9", 137.8, 842.4], ["M9", 181.0, 842.4], ["M9", 224.2, 842.4],
]
