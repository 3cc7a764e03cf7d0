# Bump feed points for drop analysis come from the grid, in a generated file
include = ["signoff/opstage.limits.toml", "signoff/opstage.power.toml"]
design = "designs/opstage.json"
# The top is about 900,000 cells: its timing audit sessions take about an hour each at the slow corner
patience = 3

[files]
synth = "build/opstage/synth.v"
def = "build/opstage/final.def"
gds = "build/opstage/final.gds"

# SRAM macros inside the slices, with the project's own simulation models
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_faults.sv", "models/fakeram7_model.sv", "models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_faults.sv", "models/fakeram7_model.sv", "models/fakeram7_64x256.sv"]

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
from = ["u_reg_port.request_write", "u_reg_port.request_wdata"]
reason = "the access is captured on reg_clk before the request rises and held until the acknowledge has crossed back; the core uses it only after the synchronized request"

# The read side samples the held address every cycle, without an enable
[[crossing]]
scheme = "other"
from = ["u_reg_port.request_addr"]
reason = "the address is held from before the request rises until the acknowledge has crossed back; the read registers (u_regs.plain_word, group_entries, result_hit, result_entry) sample it every cycle and the port takes read data only two cycles after the synchronized request, when a sample taken as the address changed has been replaced"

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

# Register-port write data
# Every writable field of the register map is bit 0, so the netlist reads no other bit.
[[allow]]
what = "unread_input"
names = ["reg_wdata[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register map's only writable fields are bit 0 of CTRL and of CLEAR; writes ignore bits 31:1, as the interface specification's register map states"

# Scan flops and chains are added by the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after the first placement; the top's own chains exist only in the layout"
