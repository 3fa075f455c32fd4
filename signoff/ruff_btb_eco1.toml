# ECO 1 of the 900 MHz grade: the event counters LEARNS_LOST and REGIONS_REPLACED, added on the grade's
# released routed database with the RTL and bench as eco/ patches them
include = ["signoff/ruff_btb_eco1.limits.toml", "signoff/ruff_btb.power.toml"]
name = "ruff_btb_eco1"
design = "design_eco1.json"

[files]
synth = "build/ruff_btb_eco1/synth/ruff_btb.v"
def = "build/ruff_btb_eco1/final.def"
gds = "build/ruff_btb_eco1/final.gds"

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
reason = "scan flops are swapped in and the chains stitched during layout, by location after placement and along the clock tree after it is built"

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
built = "build/ruff_btb_eco1/views/ruff_btb.pins"

[[rebuilt]]
committed = "views/ruff_btb.lef"
built = "build/ruff_btb_eco1/views/ruff_btb.lef"

[[rebuilt]]
committed = "views/ruff_btb_eco1_ss.lib"
built = "build/ruff_btb_eco1/views/ruff_btb_eco1_ss.lib"

[[rebuilt]]
committed = "views/ruff_btb_eco1_tt.lib"
built = "build/ruff_btb_eco1/views/ruff_btb_eco1_tt.lib"

[[rebuilt]]
committed = "views/ruff_btb_eco1_ff.lib"
built = "build/ruff_btb_eco1/views/ruff_btb_eco1_ff.lib"

# the released routed database as the ECO's start
# Written by eco/frozen_except.py from the ECO stage's list of removed cells
[frozen]
start = "build/ruff_btb_eco1/start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_regs.g_learn_counter*",
    "u_regs.learn_event_hold*",
    "u_filter.event_learn_lost*",
    "u_filter.event_region_replaced*",
    "spare_*_flop_*",
    "u_regs._2815_",
    "u_regs._2822_",
    "u_regs._2829_",
    "u_regs._2836_",
    "u_regs._2843_",
    "u_regs._2850_",
    "u_regs._2857_",
    "u_regs._2864_",
    "u_regs._2871_",
    "u_regs._2878_",
    "u_regs._2885_",
    "u_regs._2897_",
    "u_regs._2904_",
    "u_regs._2911_",
    "u_regs._2918_",
    "u_regs._2925_",
    "u_regs._2932_",
    "u_regs._2939_",
    "u_regs._2946_",
    "u_regs._2953_",
    "u_regs._2960_",
    "u_regs._2967_",
    "u_regs._2985_",
    "u_regs._3019_",
    "u_regs._3026_",
    "u_regs._3038_",
    "u_regs._3045_",
    "u_regs._3052_",
    "u_regs._3307_",
    "u_regs._3317_",
    "u_regs._3328_",
    "u_regs._3332_",
    "u_regs._2814_",
    "u_regs._2821_",
    "u_regs._2828_",
    "u_regs._2835_",
    "u_regs._2842_",
    "u_regs._2849_",
    "u_regs._2856_",
    "u_regs._2863_",
    "u_regs._2870_",
    "u_regs._2877_",
    "u_regs._2884_",
    "u_regs._2896_",
    "u_regs._2903_",
    "u_regs._2910_",
    "u_regs._2917_",
    "u_regs._2924_",
    "u_regs._2931_",
    "u_regs._2938_",
    "u_regs._2945_",
    "u_regs._2952_",
    "u_regs._2959_",
    "u_regs._2966_",
    "u_regs._2984_",
    "u_regs._3018_",
    "u_regs._3025_",
    "u_regs._3037_",
    "u_regs._3044_",
    "u_regs._3051_",
    "u_regs._3306_",
    "u_regs._3316_",
    "u_regs._3327_",
    "u_regs._3331_",
    "u_regs._2807_",
    "u_regs._2808_",
    "u_regs._2809_",
    "u_regs._2810_",
    "u_regs._2811_",
    "u_regs._2812_",
    "u_regs._2813_",
    "u_regs._2816_",
    "u_regs._2817_",
    "u_regs._2818_",
    "u_regs._2819_",
    "u_regs._2820_",
    "u_regs._2823_",
    "u_regs._2824_",
    "u_regs._2825_",
    "u_regs._2826_",
    "u_regs._2827_",
    "u_regs._2830_",
    "u_regs._2831_",
    "u_regs._2832_",
    "u_regs._2833_",
    "u_regs._2834_",
    "u_regs._2837_",
    "u_regs._2838_",
    "u_regs._2839_",
    "u_regs._2840_",
    "u_regs._2841_",
    "u_regs._2844_",
    "u_regs._2845_",
    "u_regs._2846_",
    "u_regs._2847_",
    "u_regs._2848_",
    "u_regs._2851_",
    "u_regs._2852_",
    "u_regs._2853_",
    "u_regs._2854_",
    "u_regs._2855_",
    "u_regs._2858_",
    "u_regs._2859_",
    "u_regs._2860_",
    "u_regs._2861_",
    "u_regs._2862_",
    "u_regs._2865_",
    "u_regs._2866_",
    "u_regs._2867_",
    "u_regs._2868_",
    "u_regs._2869_",
    "u_regs._2872_",
    "u_regs._2873_",
    "u_regs._2874_",
    "u_regs._2875_",
    "u_regs._2876_",
    "u_regs._2879_",
    "u_regs._2880_",
    "u_regs._2881_",
    "u_regs._2882_",
    "u_regs._2883_",
    "u_regs._2886_",
    "u_regs._2887_",
    "u_regs._2888_",
    "u_regs._2889_",
    "u_regs._2890_",
    "u_regs._2891_",
    "u_regs._2892_",
    "u_regs._2893_",
    "u_regs._2894_",
    "u_regs._2895_",
    "u_regs._2898_",
    "u_regs._2899_",
    "u_regs._2900_",
    "u_regs._2901_",
    "u_regs._2902_",
    "u_regs._2905_",
    "u_regs._2906_",
    "u_regs._2907_",
    "u_regs._2908_",
    "u_regs._2909_",
    "u_regs._2912_",
    "u_regs._2913_",
    "u_regs._2914_",
    "u_regs._2915_",
    "u_regs._2916_",
    "u_regs._2919_",
    "u_regs._2920_",
    "u_regs._2921_",
    "u_regs._2922_",
    "u_regs._2923_",
    "u_regs._2926_",
    "u_regs._2927_",
    "u_regs._2928_",
    "u_regs._2929_",
    "u_regs._2930_",
    "u_regs._2933_",
    "u_regs._2934_",
    "u_regs._2935_",
    "u_regs._2936_",
    "u_regs._2937_",
    "u_regs._2940_",
    "u_regs._2941_",
    "u_regs._2942_",
    "u_regs._2943_",
    "u_regs._2944_",
    "u_regs._2947_",
    "u_regs._2948_",
    "u_regs._2949_",
    "u_regs._2950_",
    "u_regs._2951_",
    "u_regs._2954_",
    "u_regs._2955_",
    "u_regs._2956_",
    "u_regs._2957_",
    "u_regs._2958_",
    "u_regs._2961_",
    "u_regs._2962_",
    "u_regs._2963_",
    "u_regs._2964_",
    "u_regs._2965_",
    "u_regs._3008_",
    "u_regs._3009_",
    "u_regs._3011_",
    "u_regs._3012_",
    "u_regs._3013_",
    "u_regs._3014_",
    "u_regs._3015_",
    "u_regs._3016_",
    "u_regs._3017_",
    "u_regs._3020_",
    "u_regs._3021_",
    "u_regs._3022_",
    "u_regs._3023_",
    "u_regs._3024_",
    "u_regs._3027_",
    "u_regs._3028_",
    "u_regs._3029_",
    "u_regs._3030_",
    "u_regs._3031_",
    "u_regs._3032_",
    "u_regs._3033_",
    "u_regs._3034_",
    "u_regs._3035_",
    "u_regs._3036_",
    "u_regs._3039_",
    "u_regs._3040_",
    "u_regs._3041_",
    "u_regs._3042_",
    "u_regs._3043_",
    "u_regs._3046_",
    "u_regs._3047_",
    "u_regs._3048_",
    "u_regs._3049_",
    "u_regs._3050_",
    "u_regs._3053_",
    "u_regs._3054_",
    "u_regs._3055_",
    "u_regs._3326_",
    "u_regs._3330_",
    "u_regs._3325_",
    "u_regs._3329_",
    "rebuffer55153",
    "rebuffer55154",
    "u_regs._3005_",
    "u_regs._3007_",
    "u_regs._3088_",
    "u_regs._3323_",
    "u_regs._3324_",
    "u_regs._3004_",
    "u_regs._3010_",
    "u_regs._3087_",
    "u_regs._3319_",
    "u_regs._3320_",
    "u_regs._2628_",
    "u_regs._3003_",
    "u_regs._3006_",
    "load_slew50803",
]
reason = "ECO 1 adds two clock gates under ungated leaves of the tree (u_regs.g_learn_counter[*].u_counter_gate), one clock buffer under each and their 64 counter flops, four ungated event flops (u_regs.learn_event_hold, u_filter.event_learn_lost, u_filter.event_region_replaced) and the spare clusters' flops, whose clocks are tied low. The removed cells are the released read-data cones of u_regs, which the new read path replaced and which drive nothing once it is in."
