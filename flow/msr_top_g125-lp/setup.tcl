# msr_top, release 1.4: the low-power base of release 1.3 at the 125 MHz grade's clock

set sdc(func) constraints/msr_top_g125.func.sdc
set sdc(shift) constraints/msr_top_g125.shift.sdc
set core_period 8.0

# Floorplan
# The pins of release 1.1, so that the release drops into its place
set pin_source views/eco/msr_top.lef

# The registers of each of the merge unit's 16 pending places lie both north and south of the merge macro,
# and release 1.3 put each place behind a clock gate of its own, so every place's gated clock crosses the
# macro's height in the channel east of it. The channel is 20 um wider than the block's for them.
set merge_east_channel 40.0

# Power grid
# The rail stacks of release 1.1, from the start
set rail_stacks 1

# Clock tree
# The clock schedule of the 125 MHz grade. The history macros' clock-to-output leaves their read data
# short of the capture registers at 8 ns, so the macros lead those registers and the registers are
# clocked a little late. The core reset is built as a tree, since the repair chain misses recovery at 8 ns.
set capture_clock_delay 0.1
set macro_clock_lead {RM_IHPSG13_1P_1024x32_c2_bm_bist 0.5}
set reset_tree 1

# Routing
# The track reserves of release 1.3. With the wider merge channel, global routing ends without overflow, so
# the block's limit of none holds again.
set route_adjustment {Metal2 0.3 Metal3 0.3 Metal4 0.10 Metal5 0.15}
set route_overflow_limit 0

# Spare cells
# The groups, cells and spare clock gates of release 1.3
set spare_pitch {132.5 132.5}
set spare_groups 162
set spare_cells {
    nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_1 buf sg13g2_buf_2
    mux2 sg13g2_mux2_1 a21oi sg13g2_a21oi_1 flop sg13g2_sdfrbpq_1
}
set spare_gate_regions {4 2}
set tie_low_cell sg13g2_tielo
set tie_high_cell sg13g2_tiehi
