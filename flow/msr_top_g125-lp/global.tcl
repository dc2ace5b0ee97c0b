# msr_top global placement, then the spare cells of release 1.3, as in that release

source flow/msr_top/setup.tcl
source flow/lib.tcl

open_stage scan
read_constraints func
set_wire_parasitics
set_dont_use $flow_dont_use

# Routability-driven: without it, the base's placements left 1 to 17 tracks of overflow in single gcells
# beside the merge macro and at the east edge
global_placement -timing_driven -routability_driven -density $place_density

source flow/msr_top_lp/spares.tcl

save_stage global
