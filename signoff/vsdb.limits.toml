# vsdb: limits from the specification
kind = "block"
kit = "asap7"

# planned size 48,000 placed cells; the ceiling is twice that
cells = 96000

[limits]
# 3% at 1.25 times full-load power; static drop is linear in current
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 2.5
macro_mw.fakeregfile_32x46 = 1.5

# clocks, first match binds
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 1.0

[[timing.clock]]
name = ["axi_clk"]
modes = ["func", "bist"]
period_ns = 2.0

[[timing.clock]]
name = ["jtag_tck"]
modes = ["func", "bist"]
period_ns = 20.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# ports by interface, first match binds
[[timing.port]]
name = ["cmt_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["vrf_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["fl_*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["drn_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["lrb_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# axi_aclken is timed on core_clk, the rest of the AXI port on axi_clk
[[timing.port]]
name = ["axi_*"]
modes = ["func", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# throughput and latency from the testbench
[[goal]]
figure = "bench_aligned_lmul8_cycles"
max = 8.0

[[goal]]
figure = "bench_unaligned_lmul8_cycles"
max = 9.0

[[goal]]
figure = "bench_commit_to_drain_cycles"
max = 13.0

# outline fixed at the RTL freeze: die 158.112 x 132.300 um
[[goal]]
figure = "die_area_um2"
min = 20918.1
max = 20918.3
