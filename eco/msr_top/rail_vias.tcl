# msr_top ECO of release 1.1: via stacks from the Metal1 rails under the Metal5 straps to the grid
#
# In release 1.0 every 14th rail lies under a Metal5 strap of its own net and reaches the grid only
# through one four-cut via to that strap at the core's centre. This ECO adds, at each crossing of such a
# rail with a TopMetal1 strap of its net, the Via1 to Via4 stack that every other rail has there, landing
# on the Metal5 strap, which meets the TopMetal1 strap at that point already. Signal nets whose wires lie
# in the way are routed again; no cell is added, removed, moved or resized.

source flow/msr_top/setup.tcl
source flow/lib.tcl

define_corners slow fast
read_liberty -corner slow $cell_lib
foreach lib $macro_libs { read_liberty -corner slow $lib }
read_liberty -corner fast $cell_lib_fast
foreach lib $macro_libs_fast { read_liberty -corner fast $lib }
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints func
set_wire_parasitics
set out $block_dir/final
file mkdir $out

# Stack of the other rails
# The vias of a rail's stack below TopVia1, by name, as the grid generator made them for the rails
# that cross a TopMetal1 strap without a Metal5 strap above them.
set stack_names {via1_2_4000_440_1_10_410_410 via2_3_4000_440_1_10_410_410 via3_4_4000_440_1_10_410_410
    via4_5_4000_440_1_10_410_410}
set stack {}
foreach name $stack_names {
    set via [[block] findVia $name]
    if {$via eq "NULL"} { error "the start database has no via $name" }
    lappend stack $via
}

# Rails, straps and the vias that join rails to the grid, by net
proc supply_shapes {net} {
    set rails {}
    set straps {}
    set joins {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                if {[[$via getBottomLayer] getName] eq "Metal1"} {
                    lappend joins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer eq "Metal1" && [$box getWireShapeType] eq "FOLLOWPIN"} {
                lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } elseif {$layer eq "TopMetal1" && [$box getWireShapeType] eq "STRIPE"} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    list $rails $straps $joins
}

# New stacks
# A crossing needs one where the rail has no via to the grid under the strap.
set added 0
set sites {}
foreach net_name {VDD VSS} {
    set net [[block] findNet $net_name]
    lassign [supply_shapes $net] rails straps joins
    set wire [odb::dbSWire_create $net ROUTED]
    set count 0
    foreach rail $rails {
        lassign $rail rail_x0 rail_y0 rail_x1 rail_y1
        set y [expr {($rail_y0 + $rail_y1) / 2}]
        foreach strap $straps {
            lassign $strap strap_x0 strap_y0 strap_x1 strap_y1
            if {$strap_x0 < $rail_x0 || $strap_x1 > $rail_x1 || $y < $strap_y0 || $y > $strap_y1} continue
            set joined 0
            foreach join $joins {
                lassign $join join_x join_y
                if {$join_y >= $rail_y0 && $join_y <= $rail_y1 && $join_x >= $strap_x0 && $join_x <= $strap_x1} { set joined 1; break }
            }
            if {$joined} continue
            set x [expr {($strap_x0 + $strap_x1) / 2}]
            foreach via $stack { odb::dbSBox_create $wire $via $x $y STRIPE }
            lappend sites [list $net_name $x $y]
            incr count
        }
    }
    puts "rail vias: $count stacks added on $net_name"
    incr added $count
}
if {!$added} { error "no rail lacks a stack: the start database is not the one this ECO was written for" }

# Signal nets in the way
# The router's check lists every spacing or short against the new stacks, with the nets involved.
check_routing $out/stacks_in_the_way.rpt
set file [open $out/stacks_in_the_way.rpt]
set report [read $file]
close $file
set moved {}
foreach {match names} [regexp -all -inline -line {^\s*srcs:\s*(.*)$} $report] {
    foreach {source name} [regexp -all -inline {net:(\S+)} $names] {
        if {$name ni {VDD VSS} && $name ni $moved} { lappend moved $name }
    }
}
puts "rail vias: [llength $moved] signal nets in the way of the stacks"

# Reroute
global_route -start_incremental
foreach name $moved {
    set net [[block] findNet $name]
    if {$net eq "NULL"} { set net [[block] findNet [string map {\\ ""} $name]] }
    if {$net eq "NULL"} { error "no net $name in the database" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# The router may also move a neighbouring wire by a track to make way, which sign-off counts as rerouted
detailed_route -output_drc $out/violations.rpt -verbose 1 {*}[metal_only_route_options] {*}[route_options $route_time_limit]
set file [open $out/violations.rpt]
set violations [regexp -all {violation type} [read $file]]
close $file
puts "detailed route: $violations violations"
check_antennas -report_file $out/antennas.rpt

set file [open $out/eco_summary.txt w]
puts $file "stacks added $added"
puts $file "signal nets rerouted [llength $moved]"
puts $file "router violations $violations"
foreach site $sites { puts $file "stack [lindex $site 0] [format %.3f [to_um [lindex $site 1]]] [format %.3f [to_um [lindex $site 2]]]" }
foreach name [lsort $moved] { puts $file "net $name" }
close $file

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

read_constraints shift
write_sdf -scene fast [stage_file final sdf]
close [open $out/final.done w]
