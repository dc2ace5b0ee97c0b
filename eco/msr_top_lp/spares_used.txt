# Spare cells that the ECO of release 1.5 uses, as eco/msr_top_lp/fixes.tcl picks them
spare_12_10_mux2
spare_12_8_a21oi
spare_12_8_inv
spare_12_8_mux2
spare_12_8_nand2
spare_12_8_nor2
spare_12_9_a21oi
spare_12_9_inv
spare_12_9_mux2
spare_12_9_nand2
spare_12_9_nor2
spare_13_10_a21oi
spare_13_10_inv
spare_13_10_mux2
spare_13_10_nand2
spare_13_10_nor2
spare_13_7_a21oi
spare_13_7_inv
spare_13_7_mux2
spare_13_7_nand2
spare_13_7_nor2
spare_13_8_a21oi
spare_13_8_inv
spare_13_8_mux2
spare_13_8_nand2
spare_13_8_nor2
spare_13_9_a21oi
spare_13_9_inv
spare_13_9_mux2
spare_13_9_nand2
spare_13_9_nor2
spare_14_7_mux2
spare_14_8_mux2
spare_14_9_a21oi
spare_14_9_inv
spare_14_9_mux2
spare_14_9_nand2
spare_14_9_nor2
spare_15_7_nand2
