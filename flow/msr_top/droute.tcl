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
set file [open $out/violations.rpt]
set violations [regexp -all {violation type} [read $file]]
close $file
puts "detailed route: $violations violations"
check_antennas -report_file $out/antennas.rpt

save_stage droute
