tb/cells/sg13g2_slgcp_1.v
rtl/msr_pkg.sv
rtl/lp/msr_lp_pkg.sv
rtl/clock_gate.sv
tb/cand_mgr_epoch_tb.sv
