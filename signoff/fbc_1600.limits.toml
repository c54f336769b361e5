# hamartia-fbc, 1.6 GHz grade: the specification's limits for the flat block at 625 ps, a drop-in for the 680 ps grade

kind = "block"
kit = "asap7"

# ceiling, twice the 58,400 cells that six candidate steps synthesize to
cells = 117000

[limits]
ir_drop_pct = 3.0

# macro power for static drop, the requirements' estimates
[power.macro_mw]
fakeregfile_64x64 = 1.2
fakeregfile_32x46 = 0.8
fakeregfile_128x64 = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# crossings between ring_clk and core_clk, and the asynchronous resets
max_delay_ns = 0.625

# clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["core_clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# port budgets in ns as at 680 ps: the neighbours' wires and flops are no faster at 625 ps

# pixel interface, 270 ps outside the block each way
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

# compressed interface, 340 ps outside the block each way
[[timing.port]]
name = ["cmp_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

# register ring, 2.2 ns each way
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]

# scan ports in both modes, and every port in scan shift
[[timing.port]]
name = ["*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained throughput and empty-buffer latency from the workload run
[[goal]]
figure = "bench_cycles_per_tile"
max = 80.0

[[goal]]
figure = "bench_latency_cycles"
max = 26.0

# the 680 ps grade's outline, so either grade fits the same slot
[[goal]]
figure = "die_area_um2"
min = 25250.0
max = 25300.0

# block power on the workload run at 625 ps, at the 680 ps grade's energy per tile: of its 67.0 mW, the 35.2 mW of
# fixed register file estimates stay and 31.8 mW scale by 680/625
[[goal]]
figure = "power_mw"
max = 69.8
