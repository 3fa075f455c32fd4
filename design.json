{
 "top": "ruff_btb",
 "files": [
  "rtl/btb_sync.sv",
  "rtl/btb_clock_gate.sv",
  "rtl/btb_sram_256x128.sv",
  "rtl/btb_sram_256x64.sv",
  "rtl/btb_sram_64x256.sv",
  "rtl/btb_sram_256x32.sv",
  "rtl/btb_init.sv",
  "rtl/btb_regs.sv",
  "rtl/btb_lookup.sv",
  "rtl/btb_bank.sv",
  "rtl/btb_victim_lanes.sv",
  "rtl/btb_pack_queue.sv",
  "rtl/btb_pack_cam.sv",
  "rtl/btb_pack_engine.sv",
  "rtl/btb_pack_outgoing.sv",
  "rtl/btb_pack_merge.sv",
  "rtl/btb_pack.sv",
  "rtl/btb_filter.sv",
  "rtl/btb_llc.sv",
  "rtl/btb_unpack_half.sv",
  "rtl/btb_unpack_issue.sv",
  "rtl/btb_unpack.sv",
  "rtl/ruff_btb.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "cfg_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "cfg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ruff_btb_tb",
  "files": [
   "tb/btb_ref_pkg.sv",
   "tb/ruff_btb_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=regions32",
   "+test=installs",
   "+test=fetchloop",
   "+test=core_reset",
   "+test=cfg_reset",
   "+test=collisions",
   "+test=limits",
   "+test=model_cases",
   "+test=credits",
   "+test=random +seed=1",
   "+test=random +seed=2"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "tb/btb_ref_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeram7_64x256",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/ruff_btb_flow.sdc",
   "constraints/ruff_btb_func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Hardware Identification of Cache Conflict Misses (Collins and Tullsen), section 3"
  ]
 }
}