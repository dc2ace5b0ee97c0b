# msr_top global routing, antenna repair and timing repair on the global routes

source flow/msr_top/setup.tcl
source flow/lib.tcl

open_stage_corners clock
set ::clock_tree_built 1
read_constraints func
set_wire_parasitics
set_dont_use $flow_dont_use
set out $block_dir/groute

# Capacity
# Metal2 holds most pin access, so it keeps the largest reserve.
foreach {layer share} $route_adjustment { set_global_routing_layer_adjustment $layer $share }

# Global route
# Overflow is judged here, and a route with more than a trace of it stops before detailed routing.
# The router writes the report only when some gcell edge is over capacity, so no report means none is.
file delete -force $out/congestion.rpt
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
set overflow 0
if {[file exists $out/congestion.rpt]} {
    set file [open $out/congestion.rpt]
    foreach {match count} [regexp -all -inline {congestion:([0-9]+)} [read $file]] { incr overflow $count }
    close $file
}
puts "global route: overflow $overflow"
if {$overflow > $route_overflow_limit} { error "global route ends with an overflow of $overflow, see $out/congestion.rpt" }

# Antennas, then timing on the routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -cap_margin $route_repair_margin -slew_margin $route_repair_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt

# A net that runs from below the merge macro to above it goes round the macro's west end, a detour
# that only the routes show, so slew and load are repaired once more on the new routes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -cap_margin $route_repair_margin -slew_margin $route_repair_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt
check_placement
check_antennas

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

global_connect
save_stage groute
