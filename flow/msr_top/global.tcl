# msr_top global placement

source flow/msr_top/setup.tcl
source flow/lib.tcl

open_stage scan
read_constraints func
set_wire_parasitics
set_dont_use $flow_dont_use

# Cells are placed freely. Unit regions from the data flow, held through this step, more than
# doubled the wire length and left the middle of the core unroutable.
global_placement -timing_driven -density $place_density

save_stage global
