kind = "block"
kit = "asap7"
cells = 64000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Macro power assumed for IR analysis
[power]
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeram7_64x256 = 3.0

# Core clock: 1.35 GHz in functional and MBIST modes, 100 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Slice outline, fixed at RTL freeze: 217.62 x 108.81 um from the synthesized cell area at 62% utilization
[[goal]]
figure = "die_area_um2"
max = 23680
