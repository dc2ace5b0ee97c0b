rtl/msr_pkg.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/sram_hist.sv
rtl/sram_cand.sv
rtl/sram_merge.sv
rtl/smp_capture.sv
rtl/bcast_seq.sv
rtl/weight_bank.sv
rtl/beam_lane.sv
rtl/preamble_corr.sv
rtl/hist_writer.sv
rtl/cand_arb.sv
rtl/slicer.sv
rtl/cand_mgr.sv
rtl/crc_fix.sv
rtl/merge_out.sv
rtl/apb_bridge.sv
rtl/csr.sv
rtl/msr_top.sv
