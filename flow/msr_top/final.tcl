# msr_top fill cells, final views and extracted timing

source flow/msr_top/setup.tcl
source flow/lib.tcl

open_stage_corners droute
set ::clock_tree_built 1
read_constraints func
set_wire_parasitics
set out $block_dir/final

# Fill
# Plain fill only: decap cells break the kit's rule M1.b next to routed Metal1.
filler_placement $fill_cells
global_connect
check_placement

# The database and DEF go out before extraction, which drops the router's patches.
write_db [stage_file final odb]
write_def [stage_file final def]
write_verilog -remove_cells $fill_cells [stage_file final v]

# Extracted timing at the slow and fast corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [stage_file final spef]
read_spef [stage_file final spef]
report_checks -path_delay max -group_path_count 10 -format end -scene slow > $out/setup_endpoints.txt
report_checks -path_delay max -fields {fanout capacitance slew} -digits 3 -scene slow > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format end -scene fast > $out/hold_endpoints.txt
report_checks -path_delay min -fields {fanout capacitance slew} -digits 3 -scene fast > $out/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

set area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getName] ni $fill_cells} { set area [expr {$area + [$master getArea] / double([dbu] * [dbu])}] }
}
proc figure {command} {
    with_output_to_variable text { {*}$command -digits 3 }
    if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value]} { error "no figure in '$text'" }
    return $value
}
set summary [format "setup slack %.3f ns\ntotal negative slack %.3f ns\nhold slack %.3f ns\ncell area %.0f um2" \
    [figure {report_worst_slack -max}] [figure {report_tns -max}] [figure {report_worst_slack -min}] $area]
write_report $out/summary.txt $summary
puts $summary

# Delays for the scan shift simulation, at the fast corner where hold binds. The shift
# constraints go last, so that the arcs of the scan path are the live ones in the file.
read_constraints shift
write_sdf -scene fast [stage_file final sdf]
close [open $out/final.done w]
