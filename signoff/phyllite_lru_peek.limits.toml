# Phyllite-LRU limits, from the specification, for the layout with the metal-only change of opcode 3

kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 instances

[timing]
max_delay_ns = 1.0             # crossings and asynchronous resets, one core period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.200, 0.200]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "evict_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.5]
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeram7_256x256 = 3.0
fakeram_256x128 = 2.0
fakeram_256x64 = 1.0
fakeram7_256x32 = 1.0

[[goal]]
figure = "bench_ops_per_cycle"
min = 0.95

[[goal]]
figure = "bench_lookup_latency_cycles"
max = 10

[[goal]]
figure = "bench_ops_per_cycle_three_shards"   # one shard disabled
min = 0.95

# Outline fixed at RTL freeze: die 315.198 x 252.18 um, 1.25:1, for 56% utilization
[[goal]]
figure = "die_area_um2"
min = 79480
max = 79490
