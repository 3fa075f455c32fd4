rtl/btb_sync.sv
rtl/btb_clock_gate.sv
rtl/btb_sram_256x128.sv
rtl/btb_sram_256x64.sv
rtl/btb_sram_64x256.sv
rtl/btb_sram_256x32.sv
rtl/btb_init.sv
rtl/btb_regs.sv
rtl/btb_lookup.sv
rtl/btb_bank.sv
rtl/btb_victim_lanes.sv
rtl/btb_pack_queue.sv
rtl/btb_pack_cam.sv
rtl/btb_pack_engine.sv
rtl/btb_pack_outgoing.sv
rtl/btb_pack_merge.sv
rtl/btb_pack.sv
rtl/btb_filter.sv
rtl/btb_llc.sv
rtl/btb_unpack_half.sv
rtl/btb_unpack_issue.sv
rtl/btb_unpack.sv
rtl/ruff_btb.sv
