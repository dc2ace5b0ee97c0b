# msr_top, release 1.3: what the low-power base changes in the block's settings

# Floorplan
# The pins of release 1.1, so that the new base drops into its place
set pin_source views/eco/msr_top.lef

# Power grid
# The rail stacks of release 1.1, from the start
set rail_stacks 1

# Routing
# The base's placements left global routes 1 to 3 tracks over capacity on Metal2 and Metal4 in single
# gcells beside the merge macro and near the east edge, at 22% use over the die. Metal2 keeps 30% of its
# tracks back instead of 40%, and Metal4 10% instead of 15%.
set route_adjustment {Metal2 0.3 Metal3 0.3 Metal4 0.10 Metal5 0.15}
# Placements of later netlists still left a track too many in single gcells at the merge macro's north-west
# corner and along the 20 um channel east of it (up to 18 gcell edges, each one track over, and the
# router reports free tracks on every one of them). Detailed routing starts from such a global route, and
# its own limit of no violation stands.
set route_overflow_limit 20

# Spare cells
# One group of each spare on a grid of this pitch (um) over the core, outside the macros' keep-outs,
# which gives spare_groups groups on this floorplan. The spare flops take their clock through one
# gate for each of these regions (columns, rows).
set spare_pitch {132.5 132.5}
set spare_groups 162
set spare_cells {
    nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_1 buf sg13g2_buf_2
    mux2 sg13g2_mux2_1 a21oi sg13g2_a21oi_1 flop sg13g2_sdfrbpq_1
}
set spare_gate_regions {4 2}
set tie_low_cell sg13g2_tielo
set tie_high_cell sg13g2_tiehi
