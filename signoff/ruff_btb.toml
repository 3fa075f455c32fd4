include = ["signoff/ruff_btb.limits.toml", "signoff/ruff_btb.power.toml"]
design = "design.json"

[files]
synth = "build/ruff_btb/synth/ruff_btb.v"
def = "build/ruff_btb/final.def"
gds = "build/ruff_btb/final.gds"

# own plain-write models; the kit's OR a write into the old word
[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.sv"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/ruff_btb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ruff_btb_shift.sdc"]

# register-port clock, as the shift mode's clocks
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
uncertainty_ns = [0.010, 0.035]

# drivers and loads of the abutted neighbours
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.97

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location during layout"

# scan ports, 40% of their chain clock's period outside
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

# shift mode keeps the functional budgets, and gives scan the register port's share
[[timing.port]]
name = ["fetch_*", "pred_*", "evict_*", "icm_*", "llc_req_*", "llc_rsp_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["cfg_*", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
