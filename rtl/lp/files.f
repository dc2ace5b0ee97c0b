rtl/msr_pkg.sv
rtl/lp/msr_lp_pkg.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/sram_hist.sv
rtl/sram_cand.sv
rtl/sram_merge.sv
rtl/lp/smp_capture.sv
rtl/bcast_seq.sv
rtl/weight_bank.sv
rtl/lp/beam_lane.sv
rtl/lp/preamble_corr.sv
rtl/lp/hist_writer.sv
rtl/cand_arb.sv
rtl/lp/slicer.sv
rtl/lp/cand_mgr.sv
rtl/lp/crc_fix.sv
rtl/lp/merge_out.sv
rtl/apb_bridge.sv
rtl/csr.sv
rtl/lp/msr_top.sv
