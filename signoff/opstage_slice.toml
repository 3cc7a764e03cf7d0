include = "signoff/opstage_slice.limits.toml"
design = "designs/opstage_slice.json"

[files]
synth = "build/opstage_slice/synth.v"
def = "build/opstage_slice/final.def"
gds = "build/opstage_slice/final.gds"

# SRAM macros, with the project's own simulation models
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_faults.sv", "models/fakeram7_model.sv", "models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_faults.sv", "models/fakeram7_model.sv", "models/fakeram7_64x256.sv"]

# Modes, one constraint file that reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/opstage_slice.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/opstage_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/opstage_slice.sdc"]

# Slice port budgets
# Every port meets a register on both sides of the boundary. The top keeps 300 ps for
# clock-to-q and wire ahead of a slice input and 400 ps for wire, setup and station logic
# behind a slice output.
[[timing.port]]
name = ["op_*", "sc_word", "q_*", "el_*", "acc_*", "bist_*", "rst_n"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.400]

# Scan data in shift, half the 10 ns period on each side of the boundary
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads of every pin
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan flops and chains are added by the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after the first placement, so the synthesized netlist has none"

# Drop analysis
# The slice is fed over its M6 strap pins, which the top joins from M7.
[power]
mode = "func"
