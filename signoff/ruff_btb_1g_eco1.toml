# ECO 1 of the 1 GHz grade: the event counters LEARNS_LOST and REGIONS_REPLACED, added on the grade's
# released routed database with the RTL and bench as eco/ patches them
include = ["signoff/ruff_btb_1g_eco1.limits.toml", "signoff/ruff_btb.power.toml"]
name = "ruff_btb_1g_eco1"
design = "design_1g_eco1.json"

[files]
synth = "build/ruff_btb_1g_eco1/synth/ruff_btb.v"
def = "build/ruff_btb_1g_eco1/final.def"
gds = "build/ruff_btb_1g_eco1/final.gds"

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

# hand-off views: the LEF and pin order are release 1.1's, which both grades and their ECO parts share; the timing models are the part's own
[[rebuilt]]
committed = "views/ruff_btb.pins"
built = "build/ruff_btb_1g_eco1/views/ruff_btb.pins"

[[rebuilt]]
committed = "views/ruff_btb.lef"
built = "build/ruff_btb_1g_eco1/views/ruff_btb.lef"

[[rebuilt]]
committed = "views/ruff_btb_1g_eco1_ss.lib"
built = "build/ruff_btb_1g_eco1/views/ruff_btb_1g_eco1_ss.lib"

[[rebuilt]]
committed = "views/ruff_btb_1g_eco1_tt.lib"
built = "build/ruff_btb_1g_eco1/views/ruff_btb_1g_eco1_tt.lib"

[[rebuilt]]
committed = "views/ruff_btb_1g_eco1_ff.lib"
built = "build/ruff_btb_1g_eco1/views/ruff_btb_1g_eco1_ff.lib"

# the released routed database as the ECO's start
# Written by eco/frozen_except.py from the ECO stage's list of removed cells
[frozen]
start = "build/ruff_btb_1g_eco1/start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_regs.g_learn_counter*",
    "u_regs.learn_event_hold*",
    "u_filter.event_learn_lost*",
    "u_filter.event_region_replaced*",
    "spare_*_flop_*",
    "u_regs._3533_",
    "u_regs._3535_",
    "u_regs._3973_",
    "u_regs._3977_",
    "u_regs._3979_",
    "u_regs._3981_",
    "u_regs._3983_",
    "u_regs._3985_",
    "u_regs._3987_",
    "u_regs._3989_",
    "u_regs._3991_",
    "u_regs._3993_",
    "u_regs._3995_",
    "u_regs._3997_",
    "u_regs._3999_",
    "u_regs._4001_",
    "u_regs._4003_",
    "u_regs._4005_",
    "u_regs._4007_",
    "u_regs._4009_",
    "u_regs._4011_",
    "u_regs._4013_",
    "u_regs._4015_",
    "u_regs._4017_",
    "u_regs._4019_",
    "u_regs._4021_",
    "u_regs._4023_",
    "u_regs._4025_",
    "u_regs._4027_",
    "u_regs._4029_",
    "u_regs._4031_",
    "u_regs._4033_",
    "u_regs._3532_",
    "u_regs._3534_",
    "u_regs._3972_",
    "u_regs._3976_",
    "u_regs._3978_",
    "u_regs._3980_",
    "u_regs._3982_",
    "u_regs._3984_",
    "u_regs._3986_",
    "u_regs._3988_",
    "u_regs._3990_",
    "u_regs._3992_",
    "u_regs._3994_",
    "u_regs._3996_",
    "u_regs._3998_",
    "u_regs._4000_",
    "u_regs._4002_",
    "u_regs._4004_",
    "u_regs._4006_",
    "u_regs._4008_",
    "u_regs._4010_",
    "u_regs._4012_",
    "u_regs._4014_",
    "u_regs._4016_",
    "u_regs._4018_",
    "u_regs._4020_",
    "u_regs._4022_",
    "u_regs._4024_",
    "u_regs._4026_",
    "u_regs._4028_",
    "u_regs._4030_",
    "u_regs._4032_",
    "u_regs._3023_",
    "u_regs._3144_",
    "u_regs._3145_",
    "u_regs._3146_",
    "u_regs._3147_",
    "u_regs._3148_",
    "u_regs._3149_",
    "u_regs._3150_",
    "u_regs._3151_",
    "u_regs._3152_",
    "u_regs._3153_",
    "u_regs._3154_",
    "u_regs._3155_",
    "u_regs._3156_",
    "u_regs._3157_",
    "u_regs._3158_",
    "u_regs._3159_",
    "u_regs._3160_",
    "u_regs._3161_",
    "u_regs._3162_",
    "u_regs._3163_",
    "u_regs._3164_",
    "u_regs._3165_",
    "u_regs._3166_",
    "u_regs._3167_",
    "u_regs._3168_",
    "u_regs._3192_",
    "u_regs._3194_",
    "u_regs._3195_",
    "u_regs._3196_",
    "u_regs._3197_",
    "u_regs._3198_",
    "u_regs._3199_",
    "u_regs._3200_",
    "u_regs._3201_",
    "u_regs._3202_",
    "u_regs._3203_",
    "u_regs._3204_",
    "u_regs._3205_",
    "u_regs._3206_",
    "u_regs._3207_",
    "u_regs._3208_",
    "u_regs._3209_",
    "u_regs._3210_",
    "u_regs._3211_",
    "u_regs._3212_",
    "u_regs._3213_",
    "u_regs._3214_",
    "u_regs._3215_",
    "u_regs._3216_",
    "u_regs._3217_",
    "u_regs._3218_",
    "u_regs._3219_",
    "u_regs._3220_",
    "u_regs._3221_",
    "u_regs._3222_",
    "u_regs._3223_",
    "u_regs._3224_",
    "u_regs._3225_",
    "u_regs._3226_",
    "u_regs._3227_",
    "u_regs._3228_",
    "u_regs._3326_",
    "u_regs._3327_",
    "u_regs._3328_",
    "u_regs._3329_",
    "u_regs._3330_",
    "u_regs._3331_",
    "u_regs._3332_",
    "u_regs._3333_",
    "u_regs._3334_",
    "u_regs._3335_",
    "u_regs._3336_",
    "u_regs._3337_",
    "u_regs._3338_",
    "u_regs._3339_",
    "u_regs._3340_",
    "u_regs._3341_",
    "u_regs._3342_",
    "u_regs._3343_",
    "u_regs._3344_",
    "u_regs._3345_",
    "u_regs._3346_",
    "u_regs._3347_",
    "u_regs._3348_",
    "u_regs._3349_",
    "u_regs._3350_",
    "u_regs._3351_",
    "u_regs._3352_",
    "u_regs._3353_",
    "u_regs._3354_",
    "u_regs._3355_",
    "u_regs._3356_",
    "u_regs._3357_",
    "u_regs._3358_",
    "u_regs._3359_",
    "u_regs._3360_",
    "u_regs._3361_",
    "u_regs._3362_",
    "u_regs._3363_",
    "u_regs._3364_",
    "u_regs._3365_",
    "u_regs._3366_",
    "u_regs._3367_",
    "u_regs._3368_",
    "u_regs._3369_",
    "u_regs._3370_",
    "u_regs._3371_",
    "u_regs._3372_",
    "u_regs._3373_",
    "u_regs._3374_",
    "u_regs._3375_",
    "u_regs._3376_",
    "u_regs._3377_",
    "u_regs._3378_",
    "u_regs._3379_",
    "u_regs._3380_",
    "u_regs._3381_",
    "u_regs._3382_",
    "u_regs._3383_",
    "u_regs._3384_",
    "u_regs._3385_",
    "u_regs._3386_",
    "u_regs._3387_",
    "u_regs._3388_",
    "u_regs._3389_",
    "u_regs._3453_",
    "u_regs._3454_",
    "u_regs._3455_",
    "u_regs._3456_",
    "u_regs._3457_",
    "u_regs._3458_",
    "u_regs._3459_",
    "u_regs._3460_",
    "u_regs._3461_",
    "u_regs._3462_",
    "u_regs._3463_",
    "u_regs._3464_",
    "u_regs._3465_",
    "u_regs._3466_",
    "u_regs._3467_",
    "u_regs._3468_",
    "u_regs._3469_",
    "u_regs._3470_",
    "u_regs._3471_",
    "u_regs._3472_",
    "u_regs._3473_",
    "u_regs._3474_",
    "u_regs._3475_",
    "u_regs._3476_",
    "u_regs._3477_",
    "u_regs._3478_",
    "u_regs._3479_",
    "u_regs._3480_",
    "u_regs._3971_",
    "u_regs._3975_",
    "u_regs._3970_",
    "u_regs._3974_",
    "rebuffer49706",
    "rebuffer49708",
    "rebuffer49709",
    "u_regs._3022_",
    "u_regs._3193_",
    "u_regs._3325_",
    "u_regs._3450_",
    "u_regs._3452_",
    "u_regs._3530_",
    "u_regs._3191_",
    "u_regs._3324_",
    "u_regs._3451_",
    "u_regs._3529_",
    "u_regs._3021_",
    "u_regs._3323_",
]
reason = "ECO 1 adds two clock gates under ungated leaves of the tree (u_regs.g_learn_counter[*].u_counter_gate), one clock buffer under each and their 64 counter flops, four ungated event flops (u_regs.learn_event_hold, u_filter.event_learn_lost, u_filter.event_region_replaced) and the spare clusters' flops, whose clocks are tied low. The removed cells are the released read-data cones of u_regs, which the new read path replaced and which drive nothing once it is in."
