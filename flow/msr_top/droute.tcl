# msr_top detailed routing

source flow/msr_top/setup.tcl
source flow/lib.tcl

open_stage_corners groute
set ::clock_tree_built 1
read_constraints func
set_wire_parasitics
set_dont_use $flow_dont_use
set out $block_dir/droute

# The router stops at its time limit with the violations it has left, so a run that does not
# converge ends here and its markers can be read.
detailed_route -output_drc $out/violations.rpt -verbose 1 {*}[route_options $route_time_limit]

# Slew and load once more on the extracted routes, with the margin that sign-off's slow RC of 1.12
# times the nominal needs. A few nets that go round the merge macro come out heavier than their global
# routes, and the changes are routed again.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/routed.spef
read_spef $out/routed.spef
global_route -start_incremental
repair_design -cap_margin $route_repair_margin -slew_margin $route_repair_margin

# Hold as well: the SRAMs' data pins kept only 0.025 ns at the fast corner once extracted
# (run merge-channel), against the 0.1 ns that repair on the global routes had left.
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $out/violations.rpt -verbose 1 {*}[route_options $route_time_limit]
set file [open $out/violations.rpt]
set violations [regexp -all {violation type} [read $file]]
close $file
puts "detailed route: $violations violations"
check_antennas -report_file $out/antennas.rpt

save_stage droute
