# Ruff-BTB, ECO 1 of the 900 MHz grade: the limits of the 900 MHz grade, unchanged
kind = "block"
kit = "asap7"

# planned 50,000 cells; ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

# signals on M1 to M7, M8 and M9 for power only
[routing]
top_layer = "M7"

# macro power at 900 MHz, every cycle active
[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 1.8
fakeram7_64x256 = 2.5
fakeram7_256x32 = 1.0

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# port budgets, functional mode
[[timing.port]]
name = "fetch_*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "pred_*"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "evict_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "icm_*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["llc_req_*", "llc_rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# sustained throughput and lookup latency, from the bench's workload run
[[goal]]
figure = "bench_lookups_per_cycle"
min = 1.0

[[goal]]
figure = "bench_evictions_per_cycle"
min = 0.5

[[goal]]
figure = "bench_lookup_latency_cycles"
max = 5

# outline fixed at RTL freeze: die 405.16 x 188.46 um, core 403.0 x 183.06 um at 48% utilization
[[goal]]
figure = "die_area_um2"
min = 76356.0
max = 76358.0
