# Ruff-BTB, ECO 1 of the 1 GHz grade: the limits of the 1 GHz grade, unchanged
# Same block, outline and pins as the 900 MHz grade; core_clk at 1.000 ns.
kind = "block"
kit = "asap7"

# planned 50,000 cells; ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

# signals on M1 to M7, M8 and M9 for power only
[routing]
top_layer = "M7"

# macro power at 1 GHz, every cycle active: the 900 MHz figures scaled by frequency
[power.macro_mw]
fakeram_256x128 = 3.334
fakeram_256x64 = 2.0
fakeram7_64x256 = 2.778
fakeram7_256x32 = 1.112

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.000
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

# port budgets, functional mode, in absolute time as the specification gives them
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

# outline as frozen for the 900 MHz grade: die 405.16 x 188.46 um, core 403.0 x 183.06 um
[[goal]]
figure = "die_area_um2"
min = 76356.0
max = 76358.0
