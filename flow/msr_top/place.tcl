# msr_top repair and detailed placement

source flow/msr_top/setup.tcl
source flow/lib.tcl

open_stage stitch
read_constraints func
set_wire_parasitics
set_dont_use $flow_dont_use

# New scan cells first go into the rows, then every switching port gets a buffer of its own, then
# electrical and setup repair on placement wires
detailed_placement
buffer_ports

# buffer_ports passes over the scan outputs, which scan_mode holds at 0 in functional mode
foreach index {0 1 2 3 4 5 6 7} {
    insert_buffer -net [get_nets -of_objects [get_ports "scan_out\[$index\]"]] -buffer_cell $scan_buffer \
        -buffer_name scan_out_${index}_buffer -net_name scan_out_${index}_port
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

detailed_placement
check_placement

# New cells take their supplies from the rules of the power grid
global_connect

save_stage place
