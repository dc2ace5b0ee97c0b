tb/cells/sg13g2_slgcp_1.v
tb/msr_tb.sv
