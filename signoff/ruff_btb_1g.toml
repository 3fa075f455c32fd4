# The 1 GHz speed grade: the same RTL, outline, floorplan, macro places and pins as ruff_btb, with core_clk
# at 1.000 ns, laid out from its own synthesis into its own build folder
include = ["signoff/ruff_btb_1g.limits.toml", "signoff/ruff_btb.power.toml"]
name = "ruff_btb_1g"
design = "design_1g.json"

[files]
synth = "build/ruff_btb_1g/synth/ruff_btb.v"
def = "build/ruff_btb_1g/final.def"
gds = "build/ruff_btb_1g/final.gds"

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
sdc = ["constraints/ruff_btb_1g_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ruff_btb_1g_shift.sdc"]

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
reason = "scan flops are swapped in and the chains stitched during layout, by location after placement and along the clock tree after it is built"

# scan ports, 40% of their chain clock's period outside
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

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

# register-port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.core_ack"]
reason = "four-phase request into core_clk and acknowledge back into cfg_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_address", "u_regs.request_write", "u_regs.request_data"]
reason = "held by the cfg_clk side from the request's rise until the acknowledge falls, and read only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_hold"]
to = ["u_regs.cfg_rdata"]
reason = "held by the core side while the acknowledge is high, and captured on the synchronized acknowledge"

# asynchronous resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.meta"]
modes = ["func"]
reason = "asynchronous at the pin; the synchronizer's output resets the core synchronously"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.meta"]
modes = ["func"]
reason = "asynchronous at the pin; the synchronizer's output resets the register port's side synchronously"

# inputs that the function leaves unread
[[allow]]
what = "unread_input"
names = ["fetch_addr[0]", "fetch_addr[1]", "fetch_addr[2]", "fetch_addr[3]", "fetch_addr[4]", "icm_addr[0]", "icm_addr[1]", "icm_addr[2]", "icm_addr[3]", "icm_addr[4]", "icm_addr[5]", "icm_addr[6]", "icm_addr[7]", "icm_addr[8]", "icm_addr[9]", "icm_addr[10]", "icm_addr[11]"]
reason = "a lookup reads both ways of a 32-byte fetch block, so fetch_addr[4:0] selects nothing; a miss matters only by its 4 KB region, so icm_addr[11:0] is not used"

# hand-off views: the LEF and pin order are release 1.1's, which both grades share; the timing models are the grade's own
[[rebuilt]]
committed = "views/ruff_btb.pins"
built = "build/ruff_btb_1g/views/ruff_btb.pins"

[[rebuilt]]
committed = "views/ruff_btb.lef"
built = "build/ruff_btb_1g/views/ruff_btb.lef"

[[rebuilt]]
committed = "views/ruff_btb_1g_ss.lib"
built = "build/ruff_btb_1g/views/ruff_btb_1g_ss.lib"

[[rebuilt]]
committed = "views/ruff_btb_1g_tt.lib"
built = "build/ruff_btb_1g/views/ruff_btb_1g_tt.lib"

[[rebuilt]]
committed = "views/ruff_btb_1g_ff.lib"
built = "build/ruff_btb_1g/views/ruff_btb_1g_ff.lib"
