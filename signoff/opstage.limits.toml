kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# Register port clock: 200 MHz, asynchronous to the core; 100 MHz in scan shift
[[timing.clock]]
name = "reg_clk"
modes = ["func", "mbist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# West operand and scale in, from shared memory (the ready output takes the same budget)
[[timing.port]]
name = "op_in_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# West accumulator out, to the register file across the SM
[[timing.port]]
name = "acc_out_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

# East element and scale out, to the abutting tensor array
[[timing.port]]
name = "el_out_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.260]
output_ns = [0.0, 0.260]

# East accumulator in, from the tensor array
[[timing.port]]
name = "acc_in_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.260]
output_ns = [0.0, 0.260]

# Register port, timed to reg_clk
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func", "mbist"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Throughput, latency and MBIST targets, from the testbench's FIGURE lines
[[goal]]
figure = "bench_tile_cycles"
max = 128

# B tiles back to back, with every set free and the east ready: each stages in 128 cycles too
[[goal]]
figure = "bench_bbb_tile_cycles"
max = 128

[[goal]]
figure = "bench_acc_tile_cycles"
max = 256

[[goal]]
figure = "bench_operand_latency"
max = 14

[[goal]]
figure = "bench_mbist_cycles"
max = 20000

# Top outline, fixed at RTL freeze: 249.64 x 980.64 um, eight slices with 10 um channels
[[goal]]
figure = "die_area_um2"
max = 244810
